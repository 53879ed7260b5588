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
on 10 threads, in one part. For its first hour placement trials of 4 threads and a CI run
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
  pins of ``u_front.u_corr0.u_macro``. One TIELOx1 at (35.1, 1.9) um drives
  them all, and the pins read 397.7 to 399.3 ps against the 320 ps limit. The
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

Sign-off ended **SIGNOFF FAIL** on the electrical check alone: slew at the
six tie-net pins above, in both modes at every corner. The slack check
passed all 36 items (setup and hold in both modes at SS, TT and FF).

::

  FAIL  electrical   7 of 13 items passed, 662 s
          fail slew/func/FF: 6 pins over; worst u_back.lane0.u_score_lane0.square_rows_q[1]$_DFF_P_/D 0.4012 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 686 s
  PASS  lvs          7 of 7 items passed, 899 s
  PASS  power        4 of 4 items passed, 1643 s

Power at SS on the workload run is 64.9 mW (r15: 67.7 mW): the rows of the
power check's instance table add to 52.1 mW, and the SRAM estimate adds
12.8 mW.
