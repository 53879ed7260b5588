=============
Release notes
=============

Each release is built from its commit by ``make signoff`` in a clean clone.
Tags made outside this repository's main line are not kept, so the commit
names the release.

======== ======== ====== ======================================================
release  commit   run    state
======== ======== ====== ======================================================
1.3      2cbfd5d  r20    release 1.2 with the degenerate-hypothesis count in
                         result beat 1, ID version 0x02 and three port repairs;
                         signed off, the current hand-off
1.2      2bd2edc  r17    signed off
1.1      e576a07  r15    signed off
1.0      78cfcfe  r11    first hand-off, not signed off
======== ======== ====== ======================================================

Release 1.3
===========

Release 1.3 is release 1.2 with these changes, specified in the interface
document and the specification:

- Result beat 1, bits 87:79, carries D, the number of degenerate hypotheses
  of the frame (0 to 256). The ID register's version is 0x02.
- An APB address with ``apb_paddr[1:0]`` not 0 is unmapped. In release 1.2
  it acted as its aligned register.
- During an APB reset a running frame's beats are accepted. In release 1.2
  ``s_axis_tready`` stayed low for the whole reset.
- A beat kept by loader rule 4 starts its frame only once the core holds a
  configuration copy. In release 1.2 such a frame could start on the
  configuration from before an APB reset.

Release 1.2's RTL, constraints, testbench and cases stay as they are, and
the changes stand as patches in ``eco/`` that ``make`` applies to a copy
under ``build/eco/src``. The design is laid out by a full run of that copy
with release 1.2's flow and one new stage, and signed off with
``signoff/kirksville_reg_eco.toml``. The ports, clocks, modes, constraints,
outline and pins are release 1.2's.

Its release commit is 2cbfd5d, which differs from commit ed3da41 only in
documents, run records and a ``make ports`` target. Its layout and views come from run r20, ``make signoff`` in a clean
clone of commit ed3da41 with an empty build folder and HOME, in one uninterrupted run
of 3 h 11 min on 10 threads. Sign-off ended **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable),
and every own check passed. ``signoff run --release`` on that run's build,
with the locked limits, testbench and cases beside the clone, ended
**SIGNOFF PASS** (29 checks passed, record and lock among them; frozen,
antenna, rebuilt, levels and faults not applicable). The views are built by
``make signoff`` under ``build/flow/handoff/`` as listed for release 1.0;
the integration notes give run r20's figures. The record is
``runs/r20_release_1_3.rst``. Run r19 (``runs/r19_release_1_3.rst``) gave
the same figures in three parts, the last at 777c16c, and its record holds
the comparison with release 1.2.

Measured in run r20
-------------------

================================ ==================================== ==========================
figure                           release 1.3 (r20)                    release 1.2 (r17)
================================ ==================================== ==========================
die                              253.80 x 170.64 um (43,308 um2)      the same
cells                            92,814 after synthesis, 102,586      93,148, 102,452
                                 placed
hold cells of every stage        2,489 placed, 58 slowed at the ECO   2,211 placed, 76 slowed
                                 and 64 at the port hold stage
setup, worst                     +5.0 ps (func, SS)                   +4.2 ps
hold, worst                      +5.0 ps (func and shift, FF)         +5.3 ps
reference frame                  33,686 cycles (RTL and final         the same
                                 netlist)
clock latency at SS              363.5 ps (sign-off), skew 33.1 ps    365 ps, 33.1 ps
clock skew at TT (own check)     28.0 ps against 30 ps                28.0 ps
power at SS, workload            64.6 mW (SRAMs 38.3 mW, an           64.9 mW
                                 estimate; clock tree 6.8 mW)
SLVT share                       4.22%                                5.79%
IR drop                          1.00%                                1.00%
DRC, LVS                         0 violations, pass                   the same
================================ ==================================== ==========================

Changes since release 1.2
-------------------------

- The four changes above, in the RTL, the model, the testbench and the
  cases, as patches in ``eco/``; the bench has three new tests
  (``apb_misaligned``, ``apb_reset_stream``, ``kept_beat_reset``) that fail
  on release 1.2's RTL.
- A port hold stage after the ECO (``flow/eco_ports.tcl``) times hold from
  the input ports with each mode's own constraints after the extracted
  wires, one corner a session, and with the test enable left free so that
  the clock passes the clock gates in shift mode as sign-off clocks them.
  It slows the largest stage of each port path under 5 ps by one flavour,
  keeping 20 ps of setup at the session's corner and at SS. In release 1.3
  it took func hold at FF from +0.59 to +5.00 ps and shift hold at SS from
  -3.31 to +5.47 ps.
- The global routing stage makes a placement estimate before each hold
  round's global routing estimate, so that repair_timing no longer stops on
  EST-0104.
- The scan chains keep their ports; chains 0 to 6 hold 2,004 flops each
  (2,002 or 2,003 in release 1.2) and chain 7 holds 184, so no chain of
  ``core_clk`` inverts its input. The hand-off views have the same ports.
- The two low APB address bits leave the sign-off allow for unread inputs,
  since the interface makes a misaligned address unmapped.

Open items
----------

- The Liberty models and the power figures that involve an SRAM rest on its
  typical-only view and are estimates. The models carry no OCV derate and no
  clock uncertainty.
- Antenna rules are absent from the kit, so no antenna check judges the
  layout.
- The degenerate count's clear on a core reset cannot be seen at the ports,
  because the clear at the end of matching always comes first; no test
  catches its removal.
- Two runs of the same inputs give global routing, routed and ECO databases
  that differ in bytes, with the same printed figures, netlist, LEF and
  timing models (r20 record).

The change was first laid out as an ECO on release 1.2's final database
(trial r17e, ``runs/r17e_eco_trial.rst``). Its scripts stay in the tree,
outside the build, and run at commit 504597a.

Release 1.2
===========

Release 1.2 is release 1.1 with fewer cells and less power for the same
RTL, constraints, testbench, outline and clock. Its layout and views come
from run r17, ``make signoff`` in a clean clone of commit e96c70f (the flow
of 9319438) with an empty build folder and HOME, in one uninterrupted run of
5 h 33 min on 10 threads. Sign-off ended **SIGNOFF PASS** (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable), and
every own check passed. ``signoff run --release`` on that run's build, with
the locked limits, testbench and cases beside the clone, ended
**SIGNOFF PASS** (29 checks passed, record and lock among them; frozen,
antenna, rebuilt, levels and faults not applicable). The views are built by ``make signoff`` under
``build/flow/handoff/`` as listed for release 1.0; the integration notes give
run r17's figures. The record is ``runs/r17_release_1_2.rst``, and the
first run of the new clock tree stage, r16, is in
``runs/r16_hold_and_tree.rst``.

Measured in run r17
-------------------

================================ ==================================== ==========================
figure                           release 1.2 (r17)                    release 1.1 (r15)
================================ ==================================== ==========================
die                              253.80 x 170.64 um (43,308 um2)      the same
cells                            93,148 after synthesis, 102,452      93,148, 109,431
                                 placed
hold cells of every stage        2,211 placed, 76 slowed              8,528 placed, 171 slowed
setup, worst                     +4.2 ps (func, SS)                   +7.6 ps
hold, worst                      +5.3 ps (func and shift, FF)         +2.3 ps
reference frame                  33,686 cycles (RTL and final         the same
                                 netlist)
clock latency at SS              365 ps (sign-off), skew 33.1 ps      358 ps, 27.5 ps
clock skew at TT (own check)     28.0 ps against 30 ps                28.0 ps
power at SS, workload            64.9 mW (SRAMs 38.3 mW, an           67.7 mW
                                 estimate; clock tree 7.1 mW)
SLVT share                       5.79%                                6.75%
IR drop                          1.00%                                1.00%
DRC, LVS                         0 violations, pass                   the same
================================ ==================================== ==========================

Changes since release 1.1
-------------------------

- The scan chains are stitched again after the clock tree, leaf by leaf, so
  that most shift paths need no hold cell.
- Hold repair places the kit's HB delay cells instead of BUFx2 buffers.
- The clock tree balances early leaves with LVT delay cells instead of SLVT
  BUFx4 buffers.
- Each group of a tie net's loads gets a tie cell beside it, so that no tie
  net spans the block.
- The ECO stage keeps 5 ps of hold margin instead of 4 ps and 4 ps of setup
  margin instead of 2 ps, and its skew trim can slow a tree buffer shared by
  several leaves.
- The RTL, the constraints, the outline, the pins and the testbench are
  unchanged. The hand-off views have the same ports; the scan chains have
  the same ports and lengths, with another order of flops inside them.

Open items
----------

- The Liberty models and the power figures that involve an SRAM rest on its
  typical-only view and are estimates. The models carry no OCV derate and no
  clock uncertainty.
- Antenna rules are absent from the kit, so no antenna check judges the
  layout.
- The clock tree's insertion delay (292.8 ps at TT) is 7.2 ps inside its
  300 ps target, set by one gated branch of a solver slice.
- Two global routing databases of the same inputs differ in how two cells'
  access pattern classes are numbered, which the stage adds for cells that
  its ``detailed_placement`` returns to their rows' orientation. The routed
  wires are the same (r18 record).

Run r16
-------

Commit ce229c6's clean run r16 is not a release: sign-off failed on the
slew of six pins of one tie-low net, and the own clock tree check missed
skew (32.0 ps against 30 ps). Both causes are fixed in release 1.2 (r17
record).

Release 1.1
===========

Release 1.1 is the first signed-off hand-off of ``kirksville_reg``. Its layout
and views come from run r15, ``make signoff`` in a clean clone of commit
460aafb with an empty build folder and HOME, in one uninterrupted run of
4 h 13 min on 10 threads. Sign-off ended **SIGNOFF PASS** (27 checks passed;
lock, frozen, antenna, rebuilt, levels, faults and record not applicable),
and every own check passed. The views are built by ``make signoff`` under
``build/flow/handoff/`` as listed for release 1.0; the integration notes give
run r15's figures. The record is ``runs/r15_clock_trim.rst``.

Measured in run r15
-------------------

================================ ==========================================
figure                           value
================================ ==========================================
die                              253.80 x 170.64 um (43,308 um2)
cells                            93,148 after synthesis, 109,431 placed
setup, worst                     +7.6 ps (func, SS)
hold, worst                      +2.3 ps (func and shift, FF)
reference frame                  33,686 cycles (RTL and final netlist)
clock latency at SS              358 ps (sign-off), skew 27.5 ps
clock skew at TT (own check)     28.0 ps against 30 ps
power at SS, workload            67.7 mW (SRAMs 38.3 mW, an estimate)
IR drop                          1.00%
DRC, LVS                         0 violations, pass
================================ ==========================================

Changes since release 1.0
-------------------------

- Hold from the routed database is closed by the ECO stage's flavour swaps,
  which keep every wire, and by a hold margin of the SRAM inputs' own at
  global routing (release 1.0: -8.2 ps at FF).
- The ECO stage trims the core clock's skew at TT by slowing early leaf
  drivers' flavour (release 1.0: 41.4 ps in the own check).
- No slew miss (release 1.0: three pins at SS).

Open items
----------

- The Liberty models and the power figures that involve an SRAM rest on its
  typical-only view and are estimates. The models carry no OCV derate and no
  clock uncertainty.
- Antenna rules are absent from the kit, so no antenna check judges the
  layout.
- Hold at FF is met by 2.3 ps; the ECO stage's 4 ps hold margin was 1.7 ps
  optimistic against sign-off here.

Release 1.0
===========

Release 1.0 is the first hand-off of ``kirksville_reg``: the flat ASAP7 hard
macro at 1.125 GHz with two scoring lanes and eight SRAMs, as the
specification describes it. It is **not signed off**. Its layout and views
come from run r11, a ``make signoff`` from a clean checkout, whose sign-off
run ended SIGNOFF FAIL with the misses listed below. A clean checkout of this
release runs the same stages at 10 threads to the same figures (see the r11
record for the commits of each part of the run).

What the release holds
----------------------

``make signoff`` builds every view under ``build/flow/handoff/`` and checks
them with the other own checks. The integration notes give each view's
corner and mode and how to hook the block up.

============================= ================================================
view                          contents
============================= ================================================
``kirksville_reg.gds``        full layout with the kit's cells and SRAM abstracts
``kirksville_reg.lef``        abstract: pins, obstructions on M1 to M9, the
                              keep-out open on M1 to M4, M9 supply pins
``kirksville_reg_SS.lib``     timing models at SS, TT and FF, one session each
``_TT.lib``, ``_FF.lib``
``kirksville_reg.v``          gate-level netlist; ``_lvs.v`` with supply pins
``kirksville_reg_*.spef``     parasitics for SS, TT and FF
``kirksville_reg_func.sdc``   constraints of both modes
``_shift.sdc``
============================= ================================================

The slice placement script is ``flow/place_slices.py``, and the run record
is ``runs/r11_closure.rst``.

Measured in run r11
-------------------

================================ ==========================================
figure                           value
================================ ==========================================
die                              253.80 x 170.64 um (43,308 um2)
cells                            93,148 after synthesis, 106,093 placed
setup, worst                     +4.1 ps (func, SS)
hold, worst                      -8.2 ps (func and shift, FF)
reference frame                  33,686 cycles (RTL and final netlist)
clock latency at SS              336 ps (sign-off), skew 38.3 ps
power at SS, workload            66.9 mW (SRAMs 38.3 mW, an estimate)
IR drop                          1.00%
DRC, LVS                         0 violations, pass
================================ ==========================================

Open items
----------

- Hold at FF misses by 8.2 ps in func (76 endpoints, TNS -258.3 ps) and in
  shift (78, -263.6 ps), and at TT by 0.3 ps (one endpoint).
- Slew at SS exceeds the 320 ps limit at 3 pins, worst 342.8 ps at
  ``_104373_/A``.
- The ECO stage, which repairs both on the extracted wires, is off: its
  detailed route of 18,839 changed nets stopped on a pin without an access
  point (DRT-1231).
- The project's clock tree check misses skew (41.4 ps against 30) and slew
  (77.9 ps against 60 at one clock gate's input). Sign-off's clock checks
  pass.
- The Liberty models and the power figures that involve an SRAM rest on its
  typical-only view and are estimates. The models carry no OCV derate and no
  clock uncertainty.
- Antenna rules are absent from the kit, so no antenna check judges the
  layout.

After release 1.0
-----------------

Later commits go on top of the release. The release's figures are those of
its own commit, tagged ``v1.0``, and its views stay the hand-off until a new
release replaces them.

- The placement and clock tree stages mirror cells in a fixed order in place
  of the tool's mirroring, whose order changed from run to run. A second
  clock tree run from run r12's placed database at 10 threads gave a
  byte-identical database.
- The global routing stage repairs hold in rounds on the rerouted estimate
  and keeps a 30% slew margin. Run r12 (commit 8b8d7ca, ``make signoff``
  from a clean checkout) ran both changes: no slew miss, hold at TT met, hold
  at FF -5.6 ps (20 endpoints) and setup at SS -0.44 ps (2 endpoints). It is
  not signed off and is not a release (see ``runs/r12_global_route_hold.rst``).
- The ECO stage swaps cell flavours (SLVT, LVT, RVT) on the routed database
  before any repair that needs routing, which keeps every wire
  (``ECO_REPAIR = flavour``). RVT cells are placed only by these hold swaps.
  On r12's routed database, outside ``make``, sign-off then read setup at SS
  +6.9 ps and hold at FF -0.8 ps (two endpoints), with DRC, LVS and every
  other item passing.
- The global routing stage gives the SRAM inputs their own hold margin of
  16 ps, with an HB4xp67 delay cell beside each pin under it.
- Run r13 (``make signoff`` in a clean clone, b76e28d to the clock tree and
  662d545 on) ended SIGNOFF OPEN on 0.43 ps of hold at one endpoint; run
  r13c took r13's routed database through the ECO stage of b37f53d, whose
  swaps also take a path's launching register, and ended SIGNOFF PASS. The
  own clock tree check misses skew (34.7 ps against 30), and r13c is not one
  uninterrupted clean run, so neither is a release (see
  ``runs/r13_flavour_eco.rst``).
- The ECO stage's clock skew trim (460aafb) took r13's routed database to
  28.0 ps of skew in run r13t, and run r15, a clean run of 460aafb, became
  release 1.1 (above).
