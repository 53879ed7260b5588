==========================================================
r16: hold cells, clock tree balancing and scan order
==========================================================

Release 1.1 (run r15) spent 8,528 cells on hold and 1,949 cells on clock
tree balancing. The count of that run (``runs/r15_counts.rst``) shows where:
6,515 BUFx2 hold buffers went in with the clock tree and 2,013 more at global
routing, and 4,820 of the hold cells sat on chains ending at a scan input.
The 1,949 SLVT BUFx4 delay buffers of the tree drew 3.5 mW of the 29.4 mW
that the block draws outside its SRAMs.

Causes
======

Scan order. The chains are stitched by location after global placement,
before the tree exists, so 8,575 of the 14,201 shift paths ran from a flop
on one leaf of the tree to a flop on another. At FF with 10 ps of hold
uncertainty and the stage's 5 ps margin, a shift path from QN to SI with no
cell between has only the flop's clock-to-QN against the skew between the
two leaves, and 4,484 crossings ran over the 8 ps that this leaves.

Hold cell. Repair chose a BUFx2 (about 12 ps at FF) because every delay cell
of the kit was kept out of the flow, so a shift path that missed by 30 ps
took three cells.

Tree balancing. The builder's tree spreads the registers from about 209 to
274 ps, and the stage's splits and repeaters on slow nets, which add a
buffer stage to the branches below them, carried the latest registers, in
solver slice 0's gated multiplier tree, to 290.5 ps. The delay rounds then
raised every other leaf to within 8 ps of that, 15 ps at a time, with an
SLVT BUFx4 buffer per step: 1,949 buffers for 793 leaves.

Fixes
=====

Commit ce229c6 splits the clock tree stage into three steps, each with its
own database:

1. ``flow/cts_tree.tcl`` builds and balances the tree as before, except that
   each early leaf gets the slowest delay cell that does not carry its
   registers past the latest: HB4xp67 to HB1xp67 in LVT (about 45, 35, 26
   and 15 ps on the stage's balancing arrival) or an SLVT BUFx2 (about 9 ps).
2. ``flow/scan_order.py`` stitches the chains again in the same ports,
   lengths and segments, leaf by leaf along the tree, and crosses from one
   leaf to another where the capture clock arrives at most 8 ps after the
   launch clock (``SCAN_HOLD_BUDGET``).
3. ``flow/cts_repair.tcl`` repairs setup and hold as before, with the kit's
   HB delay cells allowed for hold, as at global routing.

The ECO stage's hold margin goes from 4 to 5 ps, because in r15 its hold was
1.7 ps more optimistic than sign-off's fast corner.

The latest branch was not brought earlier: the tree's latest registers still
sit behind a split buffer and a repeater in solver slice 0's gated
multiplier tree.

Run r16: clean run of ce229c6
=============================

Run r16 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone
of ce229c6, started at 03:05 with an empty build folder and an empty HOME,
on 10 threads, in one part: 5 h 37 min 21 s (``make exit 2``, from the
sign-off and own-check failures below), peak resident memory 39.5 GB
(detailed routing). For its first hour placement trials of 4 threads and a CI run
shared the machine. Stage ends: floorplan 03:10, placement 03:33, tree 03:38,
scan order 03:40, clock tree repair 03:53, global routing 04:47, detailed
routing 06:52 (2 h 05 min, seven iterations: 27,628, 4,069, 2,820, 90,
20, 20, 0), ECO 07:16, then final database, GDS, pictures and views to
about 07:37, and sign-off.

Its placed database is byte-identical to r15's, since nothing ahead of the
clock tree changed. The tree and scan order stages printed what the trials
on r15's placed database printed (1,174 delay cells, registers 280.3 to
294.1 ps; 824 leaf crossings, QN to SI wire 35,408 um against 52,775 um).

===================================== ========================== ==================================
figure                                r15                        r16
===================================== ========================== ==================================
clock tree delay cells                1,949 BUFx4 SLVT           1,174 (HB1 to HB4 LVT, BUFx2 SLVT)
registers after the delay rounds      275.6 to 293.3 ps          280.3 to 294.1 ps
shift paths across clock leaves       8,575                      824
endpoints under the hold margin, tree 4,595                      1,772
hold cells, clock tree stage          6,515 BUFx2                1,528 HB4xp67
after the clock tree: setup, hold     +8.8 ps, +1.0 ps           +10.6 ps, +3.8 ps
global routing before repair          -32.6 ps, -2.0 ps          -28.3 ps, -6.5 ps
hold cells, global routing            1,772 BUFx2                562 HB4xp67
SRAM-input delay cells                241                        96
after global routing: setup, hold     -16.9 ps, +5.9 ps          -11.8 ps, +6.5 ps
global routing overflow               0                          0
placed cells at global routing        109,431                    102,420
detailed routing                      5 iterations, 1 h 28 min   7 iterations, 2 h 05 min
ECO before repair: setup, hold        -7.3 ps, -2.9 ps           -8.7 ps, -3.4 ps
ECO skew trim at TT                   34.7 to 28.0 ps, 139 swaps 36.8 to 32.0 ps, 177 swaps
ECO hold swaps                        171                        94
ECO after swaps: setup, hold          +7.6 ps, +4.0 ps           +2.1 ps, +5.0 ps
ECO slew slack                        +6.2% of the limit         -24.8% of the limit
hold cells of every stage             8,528 placed, 171 slowed   2,186 placed, 94 slowed
===================================== ========================== ==================================

Findings
========

Hold cells fell from 8,528 placed and 171 slowed to 2,186 placed and 94
slowed, and the placed cells at global routing from 109,431 to 102,420. The
scan order did most of it: on the same tree, repair alone with BUFx2 cells
placed 6,367 hold cells before the second stitch and 2,232 after it (trials
at 4 threads on r15's tree), and the HB4xp67 cells then took 1,772 endpoints
with 1,528 cells.

Two misses came up after detailed routing, both at the ECO stage's
extraction:

- Slew. Six D pins of the scoring lanes' ``square_rows_q`` registers, which
  take a constant 0, share the tie-low net ``_087513_`` with 34 write-data
  pins of the four SRAMs ``u_front.u_corr0``, ``u_corr1``, ``u_pos0`` and
  ``u_pos1`` in the east half (this record first named ``u_corr0`` alone; the
  net's loads were listed again on r16's clock tree database). One TIELOx1
  at (35.1, 1.9) um drives them all, and the pins read 397.7 to 399.3 ps against the 320 ps limit. The
  net and its loads are the same as in r15, whose worst slew pin was 6.2%
  inside the limit. Repair leaves tie nets alone, so the net depends on how
  the router lays it. The fix is a tie cell beside each group of loads,
  which needs a new placement.
- Skew. At TT the core clock's registers spread from 255.9 to 292.8 ps
  (36.8 ps; r15 34.7 ps), and the trim stopped at 32.0 ps, because the
  earliest registers (``u_front.u_lane0.low_sum_word_q`` and its neighbours,
  260.7 ps) hang on ``clkdelay_530``, a BUFx8 that the tree stage put in
  front of seven registers of a leaf. It was LVT on the routed database, the
  trim's first round made it RVT, and no buffer above it feeds it alone.

Setup on the ECO stage's extraction ended at +2.1 ps, 5.5 ps less than in
r15, after eight swaps to a faster flavour.

Sign-off
========

Sign-off ended **SIGNOFF FAIL** on the electrical check alone (27 passed;
lock among them, with the locked limits, testbench and cases beside the
clone; not applicable: frozen, antenna, rebuilt, levels, faults, record):
slew at the six tie-net pins above, in both modes at every corner.

::

  FAIL  electrical   7 of 13 items passed, 662 s
          fail slew/func/FF: 6 pins over; worst u_back.lane0.u_score_lane0.square_rows_q[1]$_DFF_P_/D 0.4012 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 686 s
  PASS  clocks       16 of 16 items passed, 2580 s
  PASS  gatesim      24 of 24 items passed, 2674 s
  PASS  drc          3 of 3 items passed, 2698 s
  SIGNOFF FAIL kirksville_reg (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

====== ====== ============== ============= ===================
mode   corner setup (ps)     hold (ps)     r15 setup / hold
====== ====== ============== ============= ===================
func   SS     +2.1           +16.6         +7.6 / +13.4
func   TT     +145.3         +10.7         +144.0 / +7.8
func   FF     +202.3         +5.5          +202.8 / +2.3
shift  SS     +566.3         +16.5         +564.5 / +8.0
shift  TT     +658.5         +10.7         +657.5 / +7.8
shift  FF     +708.8         +5.5          +708.8 / +2.3
====== ====== ============== ============= ===================

The ECO stage's hold (+5.01 ps) was 0.47 ps more pessimistic than sign-off's
fast corner (+5.48 ps); in r15 it was 1.7 ps more optimistic. Its setup
(+2.07 ps) equalled sign-off's at SS.

================================ ================== ==================
figure (sign-off)                r15                r16
================================ ================== ==================
placed cells                     109,431            102,420
cell area                        15,900 um2         15,410 um2
utilization, final               59.0%              57.9%
wire                             685,796 um         667,556 um
power at SS, workload            67.68 mW           64.94 mW
clock tree power                 9.59 mW            7.10 mW
registers                        10.89 mW           10.87 mW
logic                            8.94 mW            8.70 mW
SRAMs (estimate)                 38.26 mW           38.26 mW
leakage                          3.35 mW            3.13 mW
clock skew, latency at SS        27.5 ps, 358 ps    37.6 ps, 365 ps
clock slew                       46.7 ps            47.8 ps
IR drop                          1.00%              1.00%
DRC stock markers                53,988             53,998
frame cycles                     33,686             33,686
================================ ================== ==================

The power of the clock tree fell by 2.5 mW, most of the 2.7 mW. On r15's
placed database at the tree stage, with the clock's default activity and
estimated wires, the delay cells drew 1.05 mW against 5.10 mW for the
BUFx4 buffers, while the leaf buffers behind them rose from 5.82 to 6.29 mW
on their slower input edge (an estimate, not sign-off's figure).

Own checks
==========

The own clock tree check on the final layout at TT missed skew: 32.0 ps
against 30 ps, from 260.7 ps at ``u_front.u_lane0.low_sum_word_q[0]`` to
292.8 ps at ``u_back.u_solver.g_slice[1].u_slice.g_pair[6].u_x.partner_select_q[3]``,
as the ECO stage's trim had left it. Insertion (292.8 ps) and slew (55.9 ps
at ``clkdelay_146/A``, one of the new delay cells' inputs) met their targets.
The layout check passed: SLVT 5,978 of 102,420 cells (5.84%), utilization
54.21% at the floorplan and 57.87% in the final layout, nothing in the
keep-out. The bit slices stand 0.00 um from their sites, the frame takes
33,686 cycles on RTL and on the final netlist, the scan shift simulation
flushed all eight chains of the reordered final netlist (14,201 flops,
longest 2,003), and no control output was unknown after reset. The
hand-off views were written and their own check passed. Every own check but
the clock tree's passed (``own checks: FAIL: clock_tree``).

Not done
========

``signoff run --release`` was not run, since the run failed. No stage of
r16 was run twice, so whether its routing databases repeat byte for byte
was not checked. The lanes' squaring stages still sit west of their lanes.
