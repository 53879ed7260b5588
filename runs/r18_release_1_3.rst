========================================
Run r18: release 1.3's clean run, part 1
========================================

Run r18 is release 1.3's clean run, ``make signoff SIGNOFF_ARGS="--record -j 12"``
in a clean clone of commit 056c0ac with an empty build folder and HOME, the
locked files beside the clone, and 10 threads. At that commit ``make signoff``
is still release 1.2's target, so part 1 rebuilds release 1.2. Part 1 started
at 16:38 UTC on 27 December and was stopped at 19:32, when every build target
of ``make signoff`` was complete (GDS, layout picture, congestion map and
hand-off views) and release 1.2's sign-off run had just started, to free the
machine's memory for the ECO's route trial on r17's database (r17e record).
Part 2, the ECO's stages and both levels' sign-off from the kept build folder
at a later commit, has not run, and will not: release 1.3 is laid out by a
full run of the patched sources, run r19.

========================= =============== ================================================
stage                     done at (UTC)   against r17
========================= =============== ================================================
synthesis                 16:41           ``1_synth.v`` byte-identical
floorplan                 16:41           every database byte-identical
placement                 16:58           every database byte-identical
clock tree, scan order    17:04           byte-identical
clock tree repair         17:13           ``4_cts.odb`` byte-identical
global routing            17:47           84 bytes shorter; name-order dump identical
detailed routing          19:08           20 bytes shorter; every wire entry identical
ECO stage                 19:18           the same printed figures (setup +4.17 ps, hold +5.03 ps)
final                     19:20           ``6_final.def`` and ``6_final.v`` byte-identical
GDS                       19:21           the same records, dates aside
hand-off views            19:31           LEF, netlists, Liberty and SDC byte-identical,
                                          SPEF equal but for its date line
========================= =============== ================================================

The name-order dumps list every instance with its master, place,
orientation and status, every net with its pins, its route guides and its
wire entries. Release 1.2 is therefore rebuilt by this run: the database
that the ECO starts from has r17's cells, places and wires, and the files
that sign-off reads (DEF, netlist, GDS records) are r17's. The GDS was
compared record by record: 15,632,413 records in both, of which only the
dates of 189 library and structure headers differ.

The detailed routing stage took 1 h 21 min against r17's 2 h 13 min, with
the same violations in every iteration (section below).

Not done in part 1: release 1.2's sign-off run and own checks (stopped), and
every ECO stage.

Detailed routing iterations of r15 to r18
=========================================

Run r17's detailed routing stage took 2 h 13 min (11:32 to 13:45) and seven
iterations, against 1 h 28 min and five iterations in r15. The extra iterations
and the extra time have separate causes, and the extra iterations cost less
than five minutes of it.

Extra iterations
----------------

The router chooses the repair flow of each iteration from the violations that
are left. Above 100 violations it makes a regular optimization pass over the
whole die. At 100 or fewer it works only around the markers, with "guides
tiles" iterations for as long as they change something and then a "stubborn
tiles" iteration. The threshold of 100 is the one in the public OpenROAD
source, and the installed build behaves accordingly. r15's third iteration left
137 violations, so its fourth was a regular pass, which cleared them. In r16
and r17 the third iteration left 90, and iterations 4 to 6 were the marker
flows::

  r15  [INFO DRT-0199]   Number of violations = 137.
       [INFO DRT-0195] Start 4th optimization iteration.
       [INFO DRT-0199]   Number of violations = 0.

  r17  [INFO DRT-0199]   Number of violations = 90.
       [INFO DRT-0195] Start 4th guides tiles iteration.
       [INFO DRT-0199]   Number of violations = 4.
       Viol/Layer          M3
       Metal Spacing        4
       [INFO DRT-0195] Start 5th guides tiles iteration.
       [INFO DRT-0199]   Number of violations = 4.
       [INFO DRT-0267] cpu time = 00:00:19, elapsed time = 00:00:10, memory = 34969.63 (MB), peak = 38316.80 (MB)
       [INFO DRT-0195] Start 6th stubborn tiles iteration.
       [INFO DRT-0199]   Number of violations = 0.
       [INFO DRT-0267] cpu time = 00:38:26, elapsed time = 00:04:15, memory = 34910.47 (MB), peak = 38316.80 (MB)

The 90 violations that r17's third iteration left were mostly end-of-line
keep-out and spacing on M2 and M3::

  Viol/Layer          M1     M2     M3     V3     M4     M5
  CutSpcTbl            0      0      0      2      0      0
  EOL                  0      5      0      0      1      0
  Metal Spacing        3      1     23      0      2      1
  Recheck              0      4      2      0      0      0
  Short                0      8      2      0      2      0
  eolKeepOut           0     27      2      0      5      0

Iteration 4 cleared 86 of them and left four metal spacing violations on M3.
Iteration 5 ran the same flow again and changed nothing in 10 s, so the router
moved to the stubborn flow, which cleared the four in 4 min 15 s. r16 went the
same way, except that its iteration 4 left 20 violations (19 recheck markers on
M2 to M6 and one M3 spacing violation). The three marker iterations took 5 min
35 s in r17, against 1 min 6 s for r15's last regular pass.

============ ====================== ====================== ====================== ======================
iteration    r15                    r16                    r17                    r18
============ ====================== ====================== ====================== ======================
0            28,414 in 24:40        27,628 in 37:07        27,696 in 34:22        27,696 in 23:12
1            4,414 in 27:42         4,069 in 37:56         4,344 in 44:36         4,344 in 25:30
2            3,103 in 16:51         2,820 in 22:19         2,948 in 22:06         2,948 in 14:23
3            137 in 8:04            90 in 11:02            90 in 10:47            90 in 6:48
4            0 in 1:06 (regular)    20 in 1:03 (guides)    4 in 1:10 (guides)     4 in 0:41 (guides)
5                                   20 in 0:00 (guides)    4 in 0:10 (guides)     4 in 0:06 (guides)
6                                   0 in 2:20 (stubborn)   0 in 4:15 (stubborn)   0 in 2:31 (stubborn)
routing      1:18:27                1:51:53                1:57:33                1:13:18
pin access   6:22                   9:05                   10:27                  5:08
stage        1:27:50                2:05:13                2:12:40                1:21:03
============ ====================== ====================== ====================== ======================

The kinds follow the same pattern in all four runs. In iteration 0 about two
thirds of the violations lie on M2 (18,151 of 27,696 in r17), mainly
end-of-line keep-out (10,299 in all layers), recheck markers (9,256), shorts
(3,223) and metal spacing (2,809). From iteration 1 on, M2 and M3 hold more
than four fifths of them.

Extra time
----------

r17's stage took 44 min 50 s longer than r15's. Iterations 0 to 3 account for
34 min 34 s of it at nearly equal violation counts, the marker iterations for 4
min 29 s, pin access for 4 min 5 s, and fill, guides, track assignment, the
antenna check and writing for the remaining 1 min 39 s. Pin access does about
the same work in each run (537 classes and 369,247 pins in r17, 524 and 383,213
in r15), so its time shows the load on the machine. It took 6:22 in r15, 9:05
in r16, 10:27 in r17 and 5:08 in r18.

Run r18, the clean run of 27 December, routed a global routing database with
the same content as r17's (see the pin access record). This trial's four-thread
sessions ran beside its iterations 0 and 1 (17:55 to 18:23). Every one of its
iterations gave r17's count with the same kinds on the same layers, down to the
four M3 spacing violations of iterations 4 and 5, and its routed database has
r17's wires entry for entry. Its routing took 1:13:18, less than r15's. The
iteration count therefore belongs to the design, and the slower iterations of
r16 and r17 came from other jobs on the machine. What shared the machine during
r17's routing is not recorded. The repeat of r16's global routing stage ran
until 11:40, over r17's pin access.

Not decided
-----------

The places of the violations cannot be given. The router writes its markers
only when it ends (``5_2_route_drc.rpt``, empty in r15 to r18 because no
violation was left), the log gives only the tables of kinds by layer, and no
database of an intermediate iteration is kept. So the markers could not be
clustered or assigned to units. Adding ``-drc_report_iter_step 1`` to
``detailed_route`` in ``flow/detail_route.tcl`` makes the router write a marker
report after every iteration from iteration 1 on (``5_2_route_drc.rpt-1.rpt``
and so on). Iteration 0 is not written by that option. Run r18 used the same
script, so it kept none either.

Pin access class numbering
==========================

Run r17's record traced the difference between two global routing databases of
r16's design to ``pin_access`` at the start of the global routing stage, where
cells ``_093348_`` and ``_110303_`` (``AOI22x1_ASAP7_75t_SL``) had their access
pattern classes 2 and 3 the other way round. A trial on r17's clock tree
database shows that this first ``pin_access`` numbers the classes the same way
in every run, and that the two swapped classes are made later in the stage.

Trial
-----

The stage's commands up to and including ``pin_access`` (``load_design``,
``read_sdc``, parasitics, dont-use list, routing layers and layer adjustments,
from ``flow/global_route.tcl``) were run on a copy of r17's ``4_cts.odb``, four
times, each in its own session and followed by ``write_db``. Each database was
then dumped in name order: every instance with its master, orientation, class
number and preferred access points, the access point table in database order,
and the access points that each class of each master stands for.

======== ======= ============ ========== =========== =========================
run      threads elapsed      cpu time   peak        result
======== ======= ============ ========== =========== =========================
one_a    1       48:57        48:57      1,839 MB    reference
one_b    1       48:38        48:37      1,839 MB    identical
four_a   4       12:22        49:23      1,841 MB    identical
four_b   4       12:35        50:15      1,842 MB    identical
r17      10      10:12        1:41:23    1,842 MB    stage log, machine shared
r18      10      6:16         51:25      1,840 MB    stage log
======== ======= ============ ========== =========== =========================

All four trial databases are byte-identical (63,329,800 bytes), and so are
their dumps: 106,776 instances in 856 classes, 22,429 access points. The same
dump and comparison, run on r16's global routing database and its repeat,
report the known difference (two instances with their classes swapped, 48
positions of the access point table in another order, the same access points),
so the comparison does find a swap where there is one.

At one thread ``pin_access`` takes 7.8 times as long as at ten threads with
cores to spare (r18) and 4.8 times as long as in r17's stage. Running it on one
thread would add about 43 min to the stage.

Where the swap comes from
-------------------------

In the first numbering, ``_093348_`` (MY) and ``_110303_`` (R180) are classes 0
and 1 of ``AOI22x1_ASAP7_75t_SL``, the only two cells of that master. At the
end of the stage they sit at the same locations as R0 and MX cells, with
classes 2 and 3, which the master did not have before. The stage changed the
master, place or orientation of 30,488 cells in all, among them 28,419 that
lost their mirroring in place (14,121 MY to R0, 14,298 R180 to MX). The clock
tree repair step mirrors 29,028 cells (``cts: 29028 cells mirrored``), and of
the 30,992 MY and R180 cells in its database, 1,964 are left at the end of
global routing, presumably because the stage's ``detailed_placement`` sets each
cell that it legalizes to its row's orientation. The 76,278 cells that kept
their master, place and orientation hold exactly the class numbers of the
one-thread trial in r17's stage output. So the classes that change between runs
are the ones added after the first ``pin_access``, when access is computed
again for the changed cells. The log prints nothing there. The command is
presumably ``global_route -end_incremental``, the only later command of the
stage that brings access points up to date. ``AOI22x1_ASAP7_75t_SL`` needs two
new classes in the same update, and their numbers follow the order in which the
threads finish.

Run r18, the clean run of 27 December, starts from a clock tree database that
is byte-identical to r17's, with the same scripts. Its global routing database
has the same content as r17's in a name-order dump (instances with master,
location, orientation and status, nets with their pins, route guides), and the
stage log printed the same figures. It differs from r17's database from byte
610,148, in the same two cells:

======================== ================ ================ ================
pair                     input            ``_093348_``     ``_110303_``
======================== ================ ================ ================
trial, every run         r17 clock tree   0 (MY)           1 (R180)
r16 stage                r16 clock tree   2 (R0)           3 (MX)
r16 repeat               r16 clock tree   3 (R0)           2 (MX)
r17 stage                r17 clock tree   3 (R0)           2 (MX)
r18 stage                r17 clock tree   2 (R0)           3 (MX)
======================== ================ ================ ================

Running ``pin_access`` on one thread would therefore not remove the difference.
Two changes could, and neither was tried: one thread for the incremental
routing steps of the stage (``set_thread_count 1`` around
``global_route -end_incremental``), or mirroring the cells again after each
``detailed_placement`` of the stage and ahead of
``global_route -end_incremental``, so that the cells return to orientations
whose classes exist. The lost mirroring has a cost of its own in wire length,
which was not measured.

Detailed routing
----------------

Detailed routing computes pin access again at its start for every cell, fill
included (``DRT-0165``, 243,073 instances and 537 classes in r17), so it does
not work from the numbering that global routing stored. Run r18's routed
database answers the question that r17's record left open. It is 20 bytes
shorter than r17's (196,848,165 against 196,848,185 bytes) and differs from
byte 610,316, but a name-order dump of both has the same instances, places,
orientations, nets, pins and every wire entry. Both give ``_093348_`` class 0
and ``_110303_`` class 1, and all 243,073 instances have the same class number.
What is left of the swap is the order of 48 access point entries of
``AOI22x1_ASAP7_75t_SL`` in the database's table, carried over from global
routing. The two numberings therefore led to the same wires in this pair of
runs. Whether the later stages and sign-off agree as well will show when r18
ends.

Not done
--------

``pin_access`` was not run at ten threads, because sessions were held to four
threads while the clean run routed. The ten-thread figures above come from the
stage logs of r17 and r18. Whether ``global_route -end_incremental`` is the
command that adds the classes was inferred from the databases and not isolated.
No detailed routing was run in this trial, and the routed databases compared
are r17's and r18's own.
