.. Made by scripts/cell_counts.py from the build folder of run r17 (commit e96c70f).

==============================================
r17: where the cells and the power went
==============================================

The tables count where the cells that run r17 (release 1.2) added between
synthesis and the final layout went, and where its power at SS on the
workload run went, as ``runs/r15_counts.rst`` does for release 1.1. They
come from the run's own databases, ECO log and sign-off reports (``openroad
-python -no_splash -threads 2 scripts/cell_counts.py BUILD_DIR``). The
script's last sentence about the tie cell was corrected to the plural after
this run; its figures are unchanged.

Hold cells in ``6_final.odb`` by the stage that inserted them and the kind of pin that ends their chains.

================== ====== ========== ============ ================= === =====
chain ends at      chains clock tree global route global route SRAM ECO cells
================== ====== ========== ============ ================= === =====
scan input         153    47         89           0                 0   136
flop D pin         38     29         9            0                 0   38
SRAM pin           107    4          0            103               0   107
other logic input  1,873  1,441      472          0                 0   1,913
output port        0      0          0            0                 0   0
more than one kind        7          10           0                 0   17
all chains         2,171  1,528      580          103               0   2,211
================== ====== ========== ============ ================= === =====

Of the 1,873 chains that end at other logic, 1,533 end at a buffer or inverter, 260 of them an input port buffer.

Cells of the ECO stage that changed flavour, from ``5_3_eco.log`` and against ``5_2_route.odb``.

============= ===== ===== ======= ====== ====== ==========
swap for      swaps cells to SLVT to LVT to RVT hold cells
============= ===== ===== ======= ====== ====== ==========
clock skew    215   187   0       173    42     0
setup         0     0     0       0      0      0
hold          76    76    0       0      76     0
other changes       0
cells changed       263
============= ===== ===== ======= ====== ====== ==========

Clock tree cells by role, cell and flavour in ``4_cts.odb`` and ``6_final.odb``. The slowed leaf drivers are counted in their own role too.

=================== ============ ========== ========= ========= ============ =========== ===========
role                cell         4_cts SLVT 4_cts LVT 4_cts RVT 6_final SLVT 6_final LVT 6_final RVT
=================== ============ ========== ========= ========= ============ =========== ===========
SRAM branch buffers BUFx12       15         1         0         15           1           0
split buffers       BUFx8        80         0         0         75           3           2
repeaters           BUFx8        34         0         0         34           0           0
delay buffers       BUFx2        258        0         0         258          0           0
delay buffers       BUFx8        108        12        0         87           27          6
delay buffers       HB1xp67      0          81        0         0            81          0
delay buffers       HB2xp67      0          79        0         0            79          0
delay buffers       HB3xp67      0          317       0         0            317         0
delay buffers       HB4xp67      0          319       0         0            319         0
builder buffers     BUFx8        659        33        0         518          140         34
builder buffers     BUFx12       262        0         0         256          6           0
builder dummy loads BUFx4        15         0         0         15           0           0
builder dummy loads BUFx8        24         0         0         24           0           0
builder dummy loads BUFx12       2          0         0         2            0           0
builder dummy loads CKINVDCx10   3          0         0         3            0           0
builder dummy loads CKINVDCx11   0          7         0         0            7           0
builder dummy loads CKINVDCx12   0          5         0         0            5           0
builder dummy loads CKINVDCx14   1          0         0         1            0           0
builder dummy loads CKINVDCx5p33 8          7         0         8            7           0
builder dummy loads CKINVDCx6p67 0          7         0         0            7           0
builder dummy loads INVx2        0          11        0         0            11          0
builder dummy loads INVx3        16         14        0         16           14          0
builder dummy loads INVx4        17         8         0         17           8           0
builder dummy loads INVx5        3          18        0         3            18          0
builder dummy loads INVx6        5          16        0         5            16          0
builder dummy loads INVx8        7          0         0         7            0           0
builder dummy loads INVx11       0          2         0         0            2           0
clock gates         ICGx1        0          22        0         0            22          0
leaf drivers slowed BUFx8        0          45        0         0            170         42
leaf drivers slowed BUFx12       0          1         0         0            7           0
=================== ============ ========== ========= ========= ============ =========== ===========

0 of the 219 slowed buffers in ``6_final.odb`` drive no register or SRAM clock pin.

Cells by kind and stage. Synthesis gave 93,156 cells (``synth_stat.txt``), 8 SRAMs and 93,148 standard cells, 6,465 of them buffers.

============================= ======= ======= ======= =======
kind                          3_place 4_cts   5_1_grt 6_final
============================= ======= ======= ======= =======
synthesized cells kept        86,683  86,687  86,687  86,687
load slew buffers             3,938   3,935   4,283   4,283
wire buffers                  2,919   2,918   3,259   3,259
rebuffers                     2,324   2,500   2,769   2,769
split buffers                 278     283     287     287
gate clones                   1       1       2       2
input port buffers            310     310     310     310
output port buffers           166     166     166     166
scan input buffers            8       8       8       8
scan output buffers and gates 16      16      16      16
hold buffers                  0       1,528   2,108   2,108
SRAM hold cells               0       0       103     103
ECO hold buffers              0       0       0       0
clock SRAM branch buffers     0       16      16      16
clock split buffers           0       80      80      80
clock repeaters               0       34      34      34
clock delay buffers           0       1,174   1,174   1,174
clock builder buffers         0       954     954     954
clock builder dummy loads     0       196     196     196
placed cells                  96,643  100,806 102,452 102,452
added by the flow             9,960   14,119  15,765  15,765
synthesized cells removed     6,465   6,461   6,461   6,461
change from synthesis         3,495   7,658   9,304   9,304
tap cells                     5,962   5,962   5,962   5,962
fill cells                    0       0       0       58,150
decap cells                   0       0       0       76,501
SRAMs                         8       8       8       8
all instances                 102,613 106,776 108,422 243,073
============================= ======= ======= ======= =======

Sign-off counts 102,452 placed cells: every cell in the rows with a signal pin, so tap, fill and decap cells and the SRAMs are left out, and tie cells are counted.

Power at SS on the workload run by group, in mW, from ``instances.tsv`` of sign-off's power check.

======================= ======= ======== ========= ======= ======
group                   cells   internal switching leakage total
======================= ======= ======== ========= ======= ======
SRAMs                   8       24.236   0.194     1.031   25.461
registers               14,201  9.775    0.752     0.341   10.868
clock gates             22      0.011    0.002     0.001   0.013
clock tree cells        2,454   3.433    3.315     0.314   7.063
hold cells              2,211   0.007    0.008     0.005   0.020
repair and port buffers 11,100  0.677    1.057     0.412   2.146
other logic             72,464  3.289    2.229     1.019   6.537
tap cells               5,962   0.000    0.000     0.000   0.000
fill cells              58,150  0.000    0.000     0.000   0.000
decap cells             76,501  0.000    0.000     0.000   0.000
sum of the rows         243,073 41.429   7.557     3.123   52.109
SRAM estimate           8                                  12.800
sign-off total                  41.429   7.557     3.123   64.909
======================= ======= ======== ========= ======= ======

The SRAM estimate is the limits' ``macro_mw``, 4 x 2.0 mW (fakeram_256x128) and 4 x 1.2 mW (fakeram_256x64), which sign-off adds to the total only.

cell_counts: placed cells and power agree with sign-off
