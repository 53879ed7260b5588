====
Runs
====

Each run that decided something has its own record in this folder. Timing is
at SS with 5% derates and 27 ps setup uncertainty, with ideal clocks up to
detailed placement and propagated clocks from the clock tree on; hold is at FF.

==== ======= ==================== ======== ======== ========= ======== ======= ======= ===================
run  commit  stage reached        WNS (ps) TNS (ps) hold (ps) overflow DRC     cells   area (um2)
==== ======= ==================== ======== ======== ========= ======== ======= ======= ===================
r01  56fbf92 synthesis, 1-3 lanes                                              92,095  20,461 with macros
r02  1209df8 detailed placement   -522     -951,209 -11.1     not run  not run 104,545 55% of core
r03  56fbf92 detailed placement   -593     -503,710 -11.1     not run  not run 94,162  22,228 cells+macros
r04  f499257 detailed placement   -193     -99,352  -11.0     not run  not run 95,554  22,820 cells+macros
r05  1a53f59 detailed placement   +3.2     0        -11.2     not run  not run 97,783  23,482 cells+macros
r05  5e74ea6 clock tree           -3.1     -3.1     -0.6      not run  not run 105,769 24,327 cells+macros
r05  5e74ea6 global routing                                   9,242    not run
r06  3ba7c04 detailed placement   +8.5     0        -8.5      not run  not run 97,586
r06  3ba7c04 clock tree           +1.1     0        -0.6      not run  not run
r06  3ba7c04 global routing                                   964      not run
r07  a243b38 clock tree           +1.1     0        -0.3      not run  not run
r07  a243b38 global routing       -391     -56,543  -98       0        not run
r07  a243b38 routing repair       -5.8              -108.6    0        not run
r08  f770c6f detailed placement   +11.8    0        -14.5     not run  not run 96,663
r08  f770c6f clock tree           +10.2    0        +0.8      not run  not run
r08  f770c6f global routing       -29.5    -2,404   -12.9     0        not run
r08  f770c6f routing repair       -1.3     -4.9     -4.7      0        not run
r08  e6547c5 detailed, 1st iter.                                       33,159
r08  e6547c5 detailed, 2nd iter.                                       5,424
r09  f770c6f global routing       -29.5    -2,404   -12.9     0        not run
r10  bbfc151 detailed placement   +11.8    0        -14.5     not run  not run 96,663
r10  bbfc151 clock tree           +6.4     0        +0.7      not run  not run
r10  bbfc151 global routing       -24.2    -2,166   -10.2     0        not run
r10  bbfc151 routing repair       -2.2     -2.2     -1.1      0        not run
r10  bbfc151 detailed routing                                          0
r10  c53a982 routed, extracted    +51.1    0        -50.0              0
r10  ca1b316 routed, SPEF read    +7.7     0        -63.4              0
r11  e04e01c detailed placement   +3.8     0        -15.5     not run  not run 96,643
r11  e04e01c clock tree           +9.2     0        +2.9      not run  not run
r11  e04e01c global routing       -33.0    -1,157   -3.6      0        not run
r11  e04e01c routing repair       -5.2     -5.6     -8.1      0        not run
r11  e04e01c detailed routing                                          0
r11  c2163ac routed, SPEF read    +4.1     0        -8.1               0
r11  c2163ac sign-off             +4.1     0        -8.2               0       106,093
r12  8b8d7ca detailed placement   +3.8     0        -16.0     not run  not run 96,643
r12  8b8d7ca clock tree           +10.8    0        +3.9      not run  not run
r12  8b8d7ca global routing       -44.0    -1,082   -0.1      0        not run
r12  8b8d7ca routing repair       -2.2     -2.2     +4.0      0        not run
r12  8b8d7ca detailed routing                                          0
r12  8b8d7ca routed, SPEF read    -0.4     -0.9     -8.5               0
r12  8b8d7ca sign-off             -0.4     -0.9     -5.6               0       108,108
r13  b76e28d detailed placement   +3.8     0        -16.0     not run  not run 96,643
r13  b76e28d clock tree           +8.8     0        +1.0      not run  not run
r13  662d545 global routing       -32.6    -859     -2.0      0        not run
r13  662d545 routing repair       -16.9    -95.0    +5.9      0        not run
r13  662d545 detailed routing                                          0
r13  662d545 routed, SPEF read    -7.3     -17.9    -2.9               0
r13  662d545 after flavour swaps  +7.6     0        -1.9               0
r13  662d545 sign-off             +7.6     0        -0.4               0       109,431
r13  b37f53d r13c, after swaps    +7.6     0        +4.0               0
r13  53f5b5f r13c, sign-off       +7.6     0        +1.0               0       109,431
r13  460aafb r13t, after swaps    +7.6     0        +4.0               0
r13  460aafb r13t, sign-off       +7.6     0        +2.3               0       109,431
r15  460aafb detailed placement   +3.8     0        -16.0     not run  not run 96,643
r15  460aafb clock tree           +8.8     0        +1.0      not run  not run
r15  460aafb global routing       -32.6    -859     -2.0      0        not run
r15  460aafb routing repair       -16.9    -95.0    +5.9      0        not run
r15  460aafb detailed routing                                          0
r15  460aafb routed, SPEF read    -7.3     -17.9    -2.9               0
r15  460aafb after ECO swaps      +7.6     0        +4.0               0
r15  460aafb sign-off             +7.6     0        +2.3               0       109,431
r16  ce229c6 detailed placement   +3.8     0        -16.0     not run  not run 96,643
r16  ce229c6 clock tree           +10.6    0        +3.8      not run  not run
r16  ce229c6 global routing       -28.3    -1,161   -6.5      0        not run
r16  ce229c6 routing repair       -11.8    -50.2    +6.5      0        not run 102,420
r16  ce229c6 detailed routing                                          0
r16  ce229c6 routed, SPEF read    -8.7              -3.4               0
r16  ce229c6 after ECO swaps      +2.1     0        +5.0               0
r16  ce229c6 sign-off             +2.1     0        +5.5               6 slew  102,420
r17  e96c70f detailed placement   +3.8     0        -16.0     not run  not run 96,643
r17  e96c70f clock tree           +10.6    0        +3.8      not run  not run
r17  e96c70f global routing       -29.1    -1,170   -6.3      0        not run
r17  e96c70f routing repair       -1.2     -3.1     +4.5      0        not run 102,452
r17  e96c70f detailed routing                                          0
r17  e96c70f routed, SPEF read    -0.9     -0.9     -4.6               0
r17  e96c70f after ECO swaps      +4.2     0        +5.0               0
r17  e96c70f sign-off             +4.2     0        +5.3               0       102,452
r18  056c0ac detailed placement   +3.8     0        -16.0     not run  not run 96,643
r18  056c0ac clock tree           +10.6    0        +3.8      not run  not run
r18  056c0ac routing repair       -1.2     -3.1     +4.5      0        not run 102,452
r18  056c0ac detailed routing                                          0
r18  056c0ac after ECO swaps      +4.2     0        +5.0               0
r19  5d0c28b detailed placement   +13.8    0        -17.0     not run  not run 96,303
r19  5d0c28b clock tree           +10.7    0        +3.9      not run  not run
r19  71f3789 global routing       -38.2    -2,082   -2.9      0        not run
r19  71f3789 routing repair       -19.4    -66.5    +8.1      0        not run
r19  71f3789 detailed routing                                          0
r19  71f3789 routed, SPEF read    -3.1     -5.1     -0.1               0
r19  71f3789 after ECO swaps      +5.0     0        +5.0               0
r19  71f3789 sign-off             +5.0     0        +0.6               0       102,586
r19  777c16c after port hold      +5.0     0        +5.0               0
r19  777c16c sign-off             +5.0     0        +5.0               0       102,586
r20  ed3da41 detailed placement   +13.8    0        -17.0     not run  not run 96,303
r20  ed3da41 clock tree           +10.7    0        +3.9      not run  not run
r20  ed3da41 global routing       -38.2    -2,082   -2.9      0        not run
r20  ed3da41 routing repair       -19.4    -66.5    +8.1      0        not run
r20  ed3da41 detailed routing                                          0
r20  ed3da41 routed, SPEF read    -3.1     -5.1     -0.1               0
r20  ed3da41 after ECO swaps      +5.0     0        +5.0               0
r20  ed3da41 after port hold      +5.0     0        +5.0               0
r20  ed3da41 sign-off             +5.0     0        +5.0               0       102,586
r17e trial   ECO repair, change   +184.9            +15.4     0        not run +104
r17e trial   ECO detailed route                                        389
r17e trial   ECO route, rules off                                      0
==== ======= ==================== ======== ======== ========= ======== ======= ======= ===================

Records: `r01 <r01_lane_count.rst>`__, `r02 <r02_first_placement.rst>`__,
`r03 <r03_buffer_removal.rst>`__, `r04 <r04_pipeline_fixes.rst>`__,
`r05 <r05_fanout_and_carry_save.rst>`__, `r06 <r06_channel_blockages.rst>`__,
`r07 <r07_clean_pass.rst>`__, `r08 <r08_seated_slices.rst>`__,
`r10 <r10_first_full_pass.rst>`__, `r11 <r11_closure.rst>`__,
`r12 <r12_global_route_hold.rst>`__, `r13 <r13_flavour_eco.rst>`__,
`r15 <r15_clock_trim.rst>`__ (with r13t),
`r15 counts <r15_counts.rst>`__, `r16 <r16_hold_and_tree.rst>`__,
`r17 <r17_release_1_2.rst>`__ (release 1.2),
`r18 <r18_release_1_3.rst>`__, `r17e <r17e_eco_trial.rst>`__,
`r19 <r19_release_1_3.rst>`__, `r20 <r20_release_1_3.rst>`__ (release 1.3),
`r20 counts <r20_counts.rst>`__.

From r07 on, global routing rows give timing on the routes before repair. The
r07 repair row is the state when that run was stopped, during hold repair.
The r08 rows come from a trial on 4 threads, and r09, a clean-checkout run on
8 threads, repeated them before it was stopped (see the r08 record).

The r10 rows from detailed placement to detailed routing come from commit
bbfc151 on 10 threads; the run then went on at c53a982, which changes only
the ECO stage, without redoing any earlier stage. Its "routed, extracted" row is
the routed database as the ECO stage of c53a982 timed it straight after
extraction, which the timer does not see: that row carries no wire load at
all. The "SPEF read" row is the same database timed by the ECO stage of
ca1b316, which reads the extracted wires back from SPEF, under the flow
constraints that check hold from the scan inputs. Its setup slack and the
worst slew (332.4 ps at one pin) equal sign-off's, and sign-off's own figures
are in the r10 record.

From r11 on, hold is timed with the scan and test enables free, so each hold
figure covers both modes. The r11 rows up to detailed routing come from
commit e04e01c and the rest from c2163ac, whose stage inputs up to detailed
routing are the same (see the r11 record).

Run r12 ran every stage in one part at commit 8b8d7ca, and its "routed, SPEF
read" row is its own ECO stage's timing, with the repair off.

Run r13 ran synthesis to the clock tree at b76e28d and global routing to
sign-off at 662d545 in the same clone; the stage hashes up to the clock tree
are the same at both commits (see the r13 record). Its "after flavour swaps"
row is its ECO stage's timing after the swaps, which keep every wire.

The rows marked r13c are run r13c: r13's build folder up to detailed routing, copied into a clone
of b37f53d, with the ECO stage onward run there; the clone was checked out
at 53f5b5f (records and the pending list only) before sign-off. Its
sign-off hold figure is the shift mode's at FF (func +2.0 ps).

The rows marked r13t are run r13t: r13's build folder up to detailed
routing, copied into a clone of 460aafb, with the ECO stage onward run there
on 5 threads; its ECO stage first trims the clock skew (see the r15 record).
Its sign-off hold is the same at FF in both modes.

Run r15 ran every stage in one part in a clean clone of 460aafb, and ended
SIGNOFF PASS with every own check passing. Its "after ECO swaps" row follows
the clock skew trim and the flavour swaps for timing.

Run r16 ran every stage in one part in a clean clone of ce229c6, with the
clock tree stage's delay cells, the scan chains stitched again by clock leaf
and hold repair with the kit's delay cells. Its sign-off row, added with
r17's, comes from its record.

Run r17 ran every stage in one part in a clean clone of e96c70f, with tie
cells beside each group of a tie net's loads, a skew trim that may slow a
shared tree buffer and a 4 ps setup margin at the ECO stage, and ended
SIGNOFF PASS with every own check passing: release 1.2. Its "routed, SPEF
read" TNS, as the ECO stage printed it, equals its worst slack. The sign-off
rows' DRC column gives the judged violations, and r16's its six slew pins.

Run r18 is release 1.3's clean run. Its part 1, in a clean clone of 056c0ac,
rebuilt release 1.2 with r17's databases and printed r17's figures at every
stage, and was stopped at the start of sign-off (r18 record). Trial r17e ran
the ECO's stages on r17's final database outside a clean run: its repair
row gives the worst slack at the change's own endpoints on the global
routing estimate, and its cell count the cells added against release 1.2;
its detailed route stopped on DRT-1231 with 389 violations after two
iterations, and routed clean with the clock tree's rules off its routed
nets (r17e record).

Run r19 is release 1.3's clean run, in three parts in one clean clone
(5d0c28b, 71f3789, 777c16c), with the patched sources. Its part 2 sign-off
row gives hold at FF; that sign-off failed on hold in shift mode at SS
(-3.3 ps from ``scan_in[0]``), which the port hold stage of part 3 mended.
Part 3 ended SIGNOFF PASS with every own check passing, and
``signoff run --release`` on its build ended SIGNOFF PASS.

Run r20 ran every stage in one part in a clean clone of ed3da41 and printed
r19's figures at every stage: release 1.3, SIGNOFF PASS with every own check
passing, and ``signoff run --release`` on its build passed.
