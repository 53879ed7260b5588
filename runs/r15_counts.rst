.. Made by scripts/cell_counts.py from the build folder of run r15 (commit 460aafb).

==============================================
r15: where the cells and the power went
==============================================

The tables count where the cells that run r15 added between synthesis and the
final layout went, and where its power at SS on the workload run went. They
come from the run's own databases, ECO log and sign-off reports, and you can
make them for any build folder of the same layout with ``openroad -python
-no_splash -threads 2 scripts/cell_counts.py BUILD_DIR``.

Hold cells in ``6_final.odb`` by the stage that inserted them and the kind of pin that ends their chains.

================== ====== ========== ============ ================= === =====
chain ends at      chains clock tree global route global route SRAM ECO cells
================== ====== ========== ============ ================= === =====
scan input         3,564  3,751      1,069        0                 0   4,820
flop D pin         296    58         13           0                 0   71
SRAM pin           281    94         10           241               0   345
other logic input  2,137  1,382      421          0                 0   1,803
output port        0      0          0            0                 0   0
more than one kind        1,230      259          0                 0   1,489
all chains         6,278  6,515      1,772        241               0   8,528
================== ====== ========== ============ ================= === =====

Of the 2,137 chains that end at other logic, 1,622 end at a buffer or inverter, 260 of them an input port buffer.

Cells of the ECO stage that changed flavour, from ``5_3_eco.log`` and against ``5_2_route.odb``.

============= ===== ===== ======= ====== ====== ==========
swap for      swaps cells to SLVT to LVT to RVT hold cells
============= ===== ===== ======= ====== ====== ==========
clock skew    139   138   0       44     95     0
setup         10    10    10      0      0      0
hold          171   171   0       1      170    110
other changes       0
cells changed       319
============= ===== ===== ======= ====== ====== ==========

Clock tree cells by role, cell and flavour in ``4_cts.odb`` and ``6_final.odb``. The slowed leaf drivers are counted in their own role too.

=================== ============ ========== ========= ========= ============ =========== ===========
role                cell         4_cts SLVT 4_cts LVT 4_cts RVT 6_final SLVT 6_final LVT 6_final RVT
=================== ============ ========== ========= ========= ============ =========== ===========
SRAM branch buffers BUFx12       15         1         0         15           1           0
split buffers       BUFx8        69         11        0         69           10          1
repeaters           BUFx8        31         3         0         31           3           0
delay buffers       BUFx4        1,829      0         0         1,823        6           0
delay buffers       BUFx8        69         51        0         65           43          12
builder buffers     BUFx8        434        258       0         401          217         74
builder buffers     BUFx12       252        10        0         251          3           8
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
leaf drivers slowed BUFx4        0          0         0         0            6           0
leaf drivers slowed BUFx8        0          323       0         0            273         87
leaf drivers slowed BUFx12       0          11        0         0            4           8
=================== ============ ========== ========= ========= ============ =========== ===========

6 of the 378 slowed buffers in ``6_final.odb`` drive no register or SRAM clock pin.

Cells by kind and stage. Synthesis gave 93,156 cells (``synth_stat.txt``), 8 SRAMs and 93,148 standard cells, 6,465 of them buffers.

============================= ======= ======= ======= =======
kind                          3_place 4_cts   5_1_grt 6_final
============================= ======= ======= ======= =======
synthesized cells kept        86,683  86,683  86,683  86,683
load slew buffers             3,938   3,935   4,298   4,298
wire buffers                  2,919   2,918   3,185   3,185
rebuffers                     2,324   2,465   2,720   2,720
split buffers                 278     282     286     286
gate clones                   1       1       2       2
input port buffers            310     310     310     310
output port buffers           166     166     166     166
scan input buffers            8       8       8       8
scan output buffers and gates 16      16      16      16
hold buffers                  0       6,515   8,287   8,287
SRAM hold cells               0       0       241     241
ECO hold buffers              0       0       0       0
clock SRAM branch buffers     0       16      16      16
clock split buffers           0       80      80      80
clock repeaters               0       34      34      34
clock delay buffers           0       1,949   1,949   1,949
clock builder buffers         0       954     954     954
clock builder dummy loads     0       196     196     196
placed cells                  96,643  106,528 109,431 109,431
added by the flow             9,960   19,845  22,748  22,748
synthesized cells removed     6,465   6,465   6,465   6,465
change from synthesis         3,495   13,380  16,283  16,283
tap cells                     5,962   5,962   5,962   5,962
fill cells                    0       0       0       60,077
decap cells                   0       0       0       74,679
SRAMs                         8       8       8       8
all instances                 102,613 112,498 115,401 250,157
============================= ======= ======= ======= =======

Sign-off counts 109,431 placed cells: every cell in the rows with a signal pin, so tap, fill and decap cells and the SRAMs are left out, and the tie cell is counted.

Power at SS on the workload run by group, in mW, from ``instances.tsv`` of sign-off's power check.

======================= ======= ======== ========= ======= ======
group                   cells   internal switching leakage total
======================= ======= ======== ========= ======= ======
SRAMs                   8       24.236   0.194     1.031   25.461
registers               14,201  9.781    0.771     0.341   10.893
clock gates             22      0.011    0.002     0.001   0.013
clock tree cells        3,229   5.691    3.418     0.470   9.579
hold cells              8,528   0.122    0.054     0.076   0.251
repair and port buffers 10,991  0.671    1.051     0.410   2.132
other logic             72,460  3.293    2.237     1.023   6.553
tap cells               5,962   0.000    0.000     0.000   0.000
fill cells              60,077  0.000    0.000     0.000   0.000
decap cells             74,679  0.000    0.000     0.000   0.000
sum of the rows         250,157 43.805   7.727     3.350   54.882
SRAM estimate           8                                  12.800
sign-off total                  43.805   7.727     3.350   67.682
======================= ======= ======== ========= ======= ======

The SRAM estimate is the limits' ``macro_mw``, 4 x 2.0 mW (fakeram_256x128) and 4 x 1.2 mW (fakeram_256x64), which sign-off adds to the total only.

Synthesis gave 93,148 standard cells and the final layout holds 109,431.
The flow removed all 6,465 buffers of the synthesized netlist and added
22,748 cells: 10,991 repair and port buffers, 8,528 hold cells and 3,229
clock tree cells. Most hold cells (6,515) were inserted with the clock tree,
and more than half of the hold chains (3,564 of 6,278) end at a scan input.
Of the 2,137 chains that end at other logic, 1,622 end at an inverter or
buffer, 260 of them an input port buffer. No chain ends at an output port.
In the ECO stage, 110 of the 171 hold swaps slowed a hold buffer that was
already there, and the skew trim made 139 swaps on 138 cells
(``clkdelay_151`` was slowed twice). The clock tree holds 1,949 delay
buffers and 196 dummy loads, and 378 of its buffers run slower than SLVT for
skew.

Of the 67.68 mW total, the SRAMs take 38.26 mW (25.46 mW from their Liberty
views and 12.80 mW of estimate, all of it an estimate because the SRAM
models are abstract), the registers 10.89 mW and the clock tree cells
9.58 mW. The hold cells take 0.25 mW, and the repair and port buffers
2.13 mW. The rows of ``instances.tsv`` add to 54.88 mW. Sign-off adds the
SRAM estimate to its total only, so its internal, switching and leakage
figures equal the sums of the rows. The activity comes from a run without
cell delays, so glitch power is left out.
