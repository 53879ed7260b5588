=============================================
Run r20: release 1.3, one uninterrupted run
=============================================

Run r20 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone of
commit ed3da41, with an empty build folder and HOME, the locked files beside
the clone, and 10 threads, in one uninterrupted run from 15:45:57 to
18:57:21 UTC on 28 December (3 h 11 min 24 s, peak resident memory 38.8 GB
in detailed routing). It builds release 1.3 (release 1.2's locked sources
with the patches in ``eco/``) with the port hold stage after the ECO, whose
fast-corner sessions keep the setup guard at SS as well (commit ed3da41;
run r19's part 3 ran the stage without that guard).

It ended **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and every own check passed:
layout, slice seating, clock tree, frame cycles on RTL and on the final
netlist, scan shift, reset X and the hand-off views.

Stages
======

Times are the finishing times of each stage's database, UTC.

=========================== ======== ============================================
stage                       finished figures
=========================== ======== ============================================
synthesis                   15:48    92,822 cells (``synth_stat.txt``)
detailed placement          16:01    96,303 cells, setup +13.8 ps (ideal clocks)
clock tree                  16:14    setup +10.7 ps, hold +3.9 ps
global routing and repair   16:47    setup -19.4 ps, hold +8.1 ps, no overflow
detailed routing            17:51    0 violations after 7 iterations, 58 min,
                                     peak 37.9 GB
ECO on extracted wires      18:03    skew trim 35.4 to 28.0 ps (138 clock
                                     cells); setup -3.08 to +4.98 ps, hold
                                     -0.07 to +5.02 ps (8 + 58 swaps)
port hold                   18:15    see below
final database, GDS, views  18:23
sign-off and own checks     18:57    SIGNOFF PASS, own checks PASS
=========================== ======== ============================================

Every figure above equals run r19's. The synthesized netlist and the placed
and clock tree databases are byte-identical to r19's. The global routing,
routed, ECO and port hold databases differ from r19's (the global routing
database is 108,156,072 bytes against 108,156,068), with equal printed
figures;
the final netlist, the LEF and the SS timing model are byte-identical to
r19's, and the GDS differs.

Port hold stage
===============

================ ===================== ====== =====================
session          port hold before      swaps  port hold after
================ ===================== ====== =====================
func, SS         +22.51 ps             0      +22.51 ps
func, FF         +0.59 ps              62     +5.00 ps
shift, SS        -3.31 ps              1      +5.47 ps
shift, FF        +3.76 ps              1      +5.00 ps
func, SS (last)  +27.58 ps             0      +27.58 ps
================ ===================== ====== =====================

The FF sessions read the setup slack at SS of 87,691 (func) and 87,658
(shift) cell outputs from their SS sessions' tables, and slowed the same
cells as r19's part 3. The last session read func setup at SS of +4.98 ps,
as before the stage. The stage took 12 minutes.

Sign-off
========

``runs/signoff.csv`` of this run equals r19's part 3 figure for figure:
setup +4.981 ps, hold +5.001 ps, power 64.587 mW, cell area 15,456 um2,
wire length 664,698 um, 58,848 timed endpoints, 92,814 cells after
synthesis, reference frame 33,686 cycles. By mode and corner:

=============== ============= =============
mode, corner    setup         hold
=============== ============= =============
func, SS        +5.0 ps       +21.1 ps
func, TT        +169.1 ps     +11.7 ps
func, FF        +232.7 ps     +5.0 ps
shift, SS       +621.7 ps     +5.5 ps
shift, TT       +701.8 ps     +6.6 ps
shift, FF       +745.4 ps     +5.0 ps
=============== ============= =============

The comparison with release 1.2 (run r17) is in the r19 record, whose
figures these are.

Pictures
========

The final layout picture and the global routing congestion map of this run
are byte-identical to r19's, which are committed as ``r19_final.png`` and
``r19_congestion.png``.
