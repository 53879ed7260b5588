==========================================
Run r19: release 1.3, a full run in parts
==========================================

Release 1.3 is release 1.2 with the degenerate-hypothesis count in result
beat 1 (ID version 0x02) and three repairs at the ports: misaligned APB
addresses are unmapped, a running frame's beats are accepted during an APB
reset, and a beat kept by loader rule 4 starts its frame only once the core
holds a configuration copy. Laid out as an ECO, the change would first need
release 1.2's own run (about 4.5 hours to its final database in r17 and r18)
and then the ECO's stages, so it is laid out instead by one full run of the
patched sources with release 1.2's flow scripts and settings.

Run r19 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone
with an empty build folder and HOME, the locked files beside the clone, and
10 threads. It ran in three parts in the same build folder, each after a
``git pull``; a stage is redone when the content of its inputs changes:

====== ======= ===================== ==========================================
part   commit  UTC, 28 December      what ran
====== ======= ===================== ==========================================
1      5d0c28b 05:23 to 06:36        patched sources, synthesis to the clock
                                     tree repair; the global routing stage
                                     stopped on EST-0104 in its first hold
                                     round
2      71f3789 07:01 to 09:53        the same sources and stages, of which
                                     synthesis to the clock tree repair were
                                     up to date by content; global routing to
                                     the hand-off views, sign-off (SIGNOFF
                                     FAIL: slack and goals, one hold path)
                                     and the own checks (pass)
3      777c16c 15:30 to 16:10        the port hold stage (new), the final
                                     database and GDS, the hand-off views,
                                     sign-off (SIGNOFF PASS) and the own
                                     checks (pass); 39 min 43 s
====== ======= ===================== ==========================================

Global routing stop
===================

Part 1's global routing stage stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` at its first hold round, where repair_timing was called
for the first time after the stage's incremental reroutes. Its hold after
the SRAM delay cells was 2.84 ps, under the 3 ps target, so the round had to
repair. r17's stage ended with hold +4.5 ps, above the target, so no round
had repaired there.

The resizer refuses to start while any net's parasitics are marked invalid.
Edits outside a repair (detailed placement after the first repair, the SRAM
delay cells made in the database) mark their nets, and the global routing
estimate that opens each round rebuilds every routed net's parasitics but
leaves the marks, while the placement estimate clears them. Commit 71f3789
makes a placement estimate just before the global routing one in each
round. The same sequence on the flow's gcd example (its own clock tree
database, a hold repair, an incremental reroute with three buffers made in
the database, a global routing estimate, then a hold repair) stopped on
EST-0104, and passed with the placement estimate first.

Stages
======

========================= ====================== ======================
figure                    r19                    r17 (release 1.2)
========================= ====================== ======================
cells after synthesis     92,822                 93,148
placed cells              96,303                 96,643
setup, detailed placement +13.8 ps, TNS 0        +3.8 ps, TNS 0
clock tree delay cells    971                    1,174
after the clock tree      setup +10.7 ps,        +10.6 ps, +3.8 ps
                          hold +3.9 ps
scan chains               7 x 2,004 and 184      7 x 2,002 or 2,003 and
                                                 184
global routing, before    setup -38.2 ps (TNS    -29.1 ps, -6.3 ps
repair                    -2,082 ps), hold
                          -2.9 ps
global routing, after     setup -19.4 ps (TNS    -1.2 ps, +4.5 ps
repair                    -66.5 ps, 11
                          endpoints), hold
                          +8.1 ps
global routing overflow   0                      0
detailed routing          0 violations after 7   0 after 7, 2 h 13 min,
                          iterations (28,110,    39.2 GB
                          4,434, 2,925, 111, 1,
                          1, 0), 1 h 15 min,
                          38.3 GB
ECO, extracted wires      setup -3.08 ps, hold   -0.94 ps, -4.63 ps
                          -0.07 ps
ECO skew trim at TT       35.4 to 28.0 ps, 138   34.8 to 28.0 ps, 215
                          clock cells slowed     slowed
ECO swaps                 8 for setup, 58 for    0, 76
                          hold
ECO, after the swaps      setup +4.98 ps, hold   +4.17 ps, +5.03 ps
                          +5.02 ps, slew slack
                          11.9% of the limit
========================= ====================== ======================

The setup repair at global routing met its 10 ps margin on its own
estimate (+10.0 ps), and the reroute after legalizing its 639 buffers and
the SRAM delay cells took the worst path to -19.4 ps. All 11 failing
endpoints lie in solver slice 1. The worst runs from
``g_vector[2].value_q[15]`` to ``h_q[2][39]`` through 23 cells, with a
5-load XNOR2 at 106.6 ps of slew, and its launching clock arrives 58.7 ps
after the capturing one at SS (29.2 ps of it given back by reconvergence).

On extracted wires after detailed routing the same design read setup
-3.08 ps, so the global routing estimate was 16 ps pessimistic on these
paths. The ECO stage's eight setup swaps (LVT to SLVT on the failing paths,
among them the XNOR2 and OR3 of the worst one) and 58 hold swaps to RVT
reached its margins with no net rerouted.

Sign-off of part 2
==================

Part 2's sign-off passed 26 checks and failed two: slack, with hold in shift
mode at SS at -3.309 ps from ``scan_in[0]`` to the scan input of
``u_front.u_skid.head_data_q[5]`` (1 of 29,189 endpoints), and goals, whose
hold goal is +2 ps. Setup was +4.98 ps, power 64.59 mW. The bench passed 16
of 16 items, the gate-level bench 24 of 24, DRC, LVS, IR drop and power
passed, and the own checks passed.

The ECO stage had ended with hold +5.02 ps. It times with the flow's
constraints, which take every port budget from ``at_mean_arrival``, with
both corners loaded, and read them before its extracted wires and its skew
trim, so its budgets refer to a register picked from other clock arrivals.
Sign-off reads the final wires first and each mode's own constraints, one
corner at a time; in shift mode at SS it picked
``u_back.lane1.u_score_lane1.rows_q[327]`` (clock at 338 ps) as the
reference of the core clock's ports, and the capture register, behind the
skid's clock gate, is clocked at 391 ps.

A first port hold session, reading the wires before the shift mode's own
constraints at SS alone, read +32.5 ps on this path's mode. In shift mode
the test enable holds every clock gate's SE at 1, and the kit's clock gate
gives its clock arc the condition ``ENA + !ENA SE``, under which OpenSTA
passes no edge through the gate: the registers behind the gates had no
clock, so their hold paths went untimed and the reference register was
picked from the free registers alone. With the test enable left free (it
reaches nothing but the gates' SE pins), the session read -3.31 ps, as
sign-off did, with the flow's extraction and with sign-off's alike.

Port hold stage
===============

Commit e981798 adds a stage after the ECO (``flow/eco_ports.tcl``, database
``5_4_ports.odb``) that times hold from the input ports so, for func and
shift mode at SS and at FF, and slows the largest stage of each port path
under the 5 ps hold margin by one flavour (LVT to RVT), where the cell keeps
the 20 ps setup guard. Part 3 ran it:

============ ===================== ====== =====================
session      port hold before      swaps  port hold after
============ ===================== ====== =====================
func, SS     +22.51 ps             0      +22.51 ps
func, FF     +0.59 ps              62     +5.00 ps
shift, SS    -3.31 ps              1      +5.47 ps
shift, FF    +3.76 ps              1      +5.00 ps
============ ===================== ====== =====================

Func mode at FF had passed part 2's sign-off at +0.6 ps, under the goal of
+2 ps; the goals check had named only the worst figure. Part 2's worst
paths there ran from ``s_axis_tdata`` to the skid's spare registers. The 62
cells are 61 hold delay cells (HB4xp67) and one AO33x2; the shift mode swaps
are the scan input buffers of chains 0 and 4. No net was routed again.

In part 3 the FF sessions judged the setup guard at FF only. Commit
ed3da41 makes each FF session keep the guard at SS too, from a table of
cell-output setup slack that the mode's SS session writes, and adds a last
func session at SS. On r19's ECO database that version picked the same 62
cells, and the last session read func setup at SS of +4.98 ps, as before
the stage. Both versions were seen to stop on a bad input: the first
filtered the constraints by a pattern that matched nothing and stopped on
its count of 0, and a table with a malformed line stops the FF session.

Sign-off of part 3
==================

``make signoff`` ended **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable) and every own check
passed, the hand-off views' check among them. Figures from
``runs/signoff.csv`` of that run: setup +4.981 ps, hold +5.001 ps, power
64.587 mW, cell area 15,456 um2, wire length 664,700 um, 58,848 timed
endpoints, bench frame 33,686 cycles.

``signoff run signoff/kirksville_reg_eco.toml --release -j 4`` on part 3's
build, with the locked limits, testbench and cases beside the clone, ran
from 16:12 to 17:02 and ended **SIGNOFF PASS** (29 passed, record and lock
among them; frozen, antenna, rebuilt, levels and faults not applicable),
with the same figures.

Sign-off against release 1.2
============================

From the sign-off reports of part 3's release run and of run r17 (cells
after synthesis as sign-off counts them, SLVT share from the own layout
check):

============================ ===================== =====================
figure                       r19 (release 1.3)     r17 (release 1.2)
============================ ===================== =====================
setup, func SS / TT / FF     +5.0 / +169.1 /       +4.2 / +142.4 /
                             +232.7 ps             +199.7 ps
setup, shift SS              +621.7 ps             +564.6 ps
hold, FF (func and shift)    +5.0 ps               +5.3 ps
hold, TT, func / shift       +11.7 / +6.6 ps       +9.7 ps
hold, SS, func / shift       +21.1 / +5.5 ps       +16.3 / +8.1 ps
power at SS, workload run    64.59 mW (leakage     64.91 mW (3.1 mW,
                             3.0 mW, clock tree    7.1 mW)
                             6.8 mW)
cell area                    15,456 um2            15,413 um2
wire length                  664,698 um            667,470 um
cells after synthesis        92,814                93,148
cells in the final layout    102,586               102,452
SLVT share                   4.22%                 5.79%
core_clk skew, sign-off      33.1 ps               33.1 ps
IR drop, VDD / VSS           1.00% / 0.97%         1.00% / 0.98%
frame, reference workload    33,686 cycles         33,686 cycles
============================ ===================== =====================

Pictures
========

``r19_final.png`` is part 3's final database, drawn by unit by
``flow/layout_picture.py`` (``make picture``), and ``r19_congestion.png`` the
global routing usage of part 2's ``5_1_grt.odb`` by
``flow/congestion_map.py``: no grid cell over capacity, the fullest M2 cell
at 98% in the channel between D1 and D3.
