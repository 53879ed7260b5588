.. Made by scripts/cell_counts.py from the build folder of run r20 (commit ed3da41).

==============================================
r20: where the cells and the power went
==============================================

The tables count where the cells that run r20 (release 1.3) added between
synthesis and the final layout went, and where its power at SS on the
workload run went, as ``runs/r17_counts.rst`` does for release 1.2. They
come from the run's own databases, ECO log and sign-off reports (``openroad
-python -no_splash -threads 2 scripts/cell_counts.py BUILD_DIR``), and are
the script's output as printed; run r19's build gave the same output. The
ECO table reads the ECO stage's log and database only, so the 64 cells that
the port hold stage slowed to RVT after it are not in that table.

Hold cells in ``6_final.odb`` by the stage that inserted them and the kind of pin that ends their chains.

================== ====== ========== ============ ================= === =====
chain ends at      chains clock tree global route global route SRAM ECO cells
================== ====== ========== ============ ================= === =====
scan input         129    19         86           0                 0   105
flop D pin         47     32         14           0                 0   46
SRAM pin           100    7          0            90                0   97
other logic input  2,286  1,758      456          0                 0   2,214
output port        0      0          0            0                 0   0
more than one kind        21         6            0                 0   27
all chains         2,562  1,837      562          90                0   2,489
================== ====== ========== ============ ================= === =====

Of the 2,286 chains that end at other logic, 1,833 end at a buffer or inverter, 262 of them an input port buffer.

Cells of the ECO stage that changed flavour, from ``5_3_eco.log`` and against ``5_2_route.odb``.

============= ===== ===== ======= ====== ====== ==========
swap for      swaps cells to SLVT to LVT to RVT hold cells
============= ===== ===== ======= ====== ====== ==========
clock skew    138   128   0       33     105    0
setup         8     8     8       0      0      0
hold          58    58    0       1      57     6
other changes       0
cells changed       194
============= ===== ===== ======= ====== ====== ==========

Clock tree cells by role, cell and flavour in ``4_cts.odb`` and ``6_final.odb``. The slowed leaf drivers are counted in their own role too.

=================== ============ ========== ========= ========= ============ =========== ===========
role                cell         4_cts SLVT 4_cts LVT 4_cts RVT 6_final SLVT 6_final LVT 6_final RVT
=================== ============ ========== ========= ========= ============ =========== ===========
SRAM branch buffers BUFx12       15         1         0         15           1           0
split buffers       BUFx8        67         1         0         67           1           0
repeaters           BUFx8        28         0         0         28           0           0
delay buffers       BUFx2        64         0         0         64           0           0
delay buffers       BUFx8        121        6         0         118          7           2
delay buffers       HB1xp67      0          193       0         0            166         27
delay buffers       HB2xp67      0          211       0         0            211         0
delay buffers       HB3xp67      0          171       0         0            171         0
delay buffers       HB4xp67      0          205       0         0            205         0
builder buffers     BUFx8        482        213       0         453          166         76
builder buffers     BUFx12       267        4         0         266          5           0
builder dummy loads BUFx4        12         0         0         12           0           0
builder dummy loads BUFx8        21         0         0         21           0           0
builder dummy loads BUFx12       2          0         0         2            0           0
builder dummy loads CKINVDCx11   0          3         0         0            3           0
builder dummy loads CKINVDCx12   0          9         0         0            9           0
builder dummy loads CKINVDCx5p33 13         8         0         13           8           0
builder dummy loads CKINVDCx6p67 0          5         0         0            5           0
builder dummy loads INVx2        0          12        0         0            12          0
builder dummy loads INVx3        20         15        0         20           15          0
builder dummy loads INVx4        19         14        0         19           14          0
builder dummy loads INVx5        0          17        0         0            17          0
builder dummy loads INVx6        2          13        0         2            13          0
builder dummy loads INVx8        11         0         0         11           0           0
builder dummy loads INVx11       1          4         0         1            4           0
clock gates         ICGx1        0          22        0         0            22          0
leaf drivers slowed BUFx8        0          220       0         0            174         78
leaf drivers slowed BUFx12       0          5         0         0            6           0
leaf drivers slowed HB1xp67      0          0         0         0            0           27
=================== ============ ========== ========= ========= ============ =========== ===========

27 of the 285 slowed buffers in ``6_final.odb`` drive no register or SRAM clock pin.

Cells by kind and stage. Synthesis gave 92,822 cells (``synth_stat.txt``), 8 SRAMs and 92,814 standard cells, 6,482 of them buffers.

============================= ======= ======= ======= =======
kind                          3_place 4_cts   5_1_grt 6_final
============================= ======= ======= ======= =======
synthesized cells kept        86,332  86,336  86,336  86,336
load slew buffers             4,078   4,065   4,368   4,368
wire buffers                  2,815   2,792   3,058   3,058
rebuffers                     2,316   2,675   3,289   3,289
split buffers                 258     268     289     289
gate clones                   2       3       5       5
input port buffers            312     312     312     312
output port buffers           166     166     166     166
scan input buffers            8       8       8       8
scan output buffers and gates 16      16      16      16
hold buffers                  0       1,837   2,399   2,399
SRAM hold cells               0       0       90      90
ECO hold buffers              0       0       0       0
clock SRAM branch buffers     0       16      16      16
clock split buffers           0       68      68      68
clock repeaters               0       28      28      28
clock delay buffers           0       971     971     971
clock builder buffers         0       966     966     966
clock builder dummy loads     0       201     201     201
placed cells                  96,303  100,728 102,586 102,586
added by the flow             9,971   14,392  16,250  16,250
synthesized cells removed     6,482   6,478   6,478   6,478
change from synthesis         3,489   7,914   9,772   9,772
tap cells                     5,962   5,962   5,962   5,962
fill cells                    0       0       0       58,627
decap cells                   0       0       0       76,193
SRAMs                         8       8       8       8
all instances                 102,273 106,698 108,556 243,376
============================= ======= ======= ======= =======

Sign-off counts 102,586 placed cells: every cell in the rows with a signal pin, so tap, fill and decap cells and the SRAMs are left out, and tie cells are counted.

Power at SS on the workload run by group, in mW, from ``instances.tsv`` of sign-off's power check.

======================= ======= ======== ========= ======= ======
group                   cells   internal switching leakage total
======================= ======= ======== ========= ======= ======
SRAMs                   8       24.236   0.199     1.031   25.466
registers               14,212  9.797    0.748     0.341   10.886
clock gates             22      0.011    0.002     0.001   0.014
clock tree cells        2,250   3.245    3.251     0.296   6.792
hold cells              2,489   0.008    0.010     0.006   0.023
repair and port buffers 11,511  0.707    1.075     0.438   2.219
other logic             72,102  3.248    2.233     0.906   6.386
tap cells               5,962   0.000    0.000     0.000   0.000
fill cells              58,627  0.000    0.000     0.000   0.000
decap cells             76,193  0.000    0.000     0.000   0.000
sum of the rows         243,376 41.251   7.518     3.019   51.787
SRAM estimate           8                                  12.800
sign-off total                  41.251   7.518     3.019   64.587
======================= ======= ======== ========= ======= ======

The SRAM estimate is the limits' ``macro_mw``, 4 x 2.0 mW (fakeram_256x128) and 4 x 1.2 mW (fakeram_256x64), which sign-off adds to the total only.

