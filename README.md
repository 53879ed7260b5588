# kirksville-reg

kirksville-reg is the descriptor-matching and RANSAC registration engine of a 3-D
scanner's relocalization processor. It stores a submap of up to 512 entries
from a 256-bit AXI4-Stream, matches up to 256 query keypoints against it by sum
of absolute differences in two matcher lanes, and estimates the rigid transform
between the two point sets: a sampler draws triplets, a solver forms each
hypothesis by a four-sweep Jacobi SVD, and scoring lanes count the inliers of
every hypothesis. The best rotation, translation and inlier count, and the
correspondence list when enabled, leave on a 128-bit AXI4-Stream. Software
programs it over APB. The block is one flat ASAP7 hard macro, `kirksville_reg`,
clocked at 1.125 GHz, with eight SRAMs and two scoring lanes.

![Final layout of release 1.3 by unit](runs/r19_final.png)

The picture is the final layout of release 1.3 (runs r19 and r20 drew the
same picture) without fill, tap and decap cells,
drawn by `make picture`: each unit in its own colour, the descriptor SRAMs in
two pairs along the north with the matcher lanes in their 30 um channels, the
position SRAMs north-east, the correspondence SRAMs south-east, the solver
slices across the middle and south, and the keep-out west of centre. Cells
that synthesis named by number take the unit of the cells on their nets.

Release 1.3 is the current signed-off hand-off: run r20, one uninterrupted
`make signoff SIGNOFF_ARGS="--record -j 12"` in a clean clone of commit
ed3da41 (empty build folder and HOME, 10 threads, 3 h 11 min), ended
**SIGNOFF PASS** with every own check passing, and `signoff run --release`
on its build, with the locked limits, testbench and cases beside the clone,
ended **SIGNOFF PASS** (29 passed, record and lock among them). Its record
is `runs/r20_release_1_3.rst`; run r19 (`runs/r19_release_1_3.rst`) gave
the same figures in three parts and holds the comparison with release 1.2.
Its release commit is 2cbfd5d (`doc/release_notes.rst` lists every release
by commit); it differs from ed3da41 only in documents, run records and a
`make ports` target. Release 1.2 (run r17, `runs/r17_release_1_2.rst`)
stays buildable from its commit, 2bd2edc.

## Release 1.3

Release 1.3 is release 1.2 with one functional change and three port
repairs:

- Result beat 1, bits 87:79, carries D, the number of degenerate hypotheses
  of the frame, and the ID register's version is 0x02 (interface, Beat 1 and
  Registers).
- An APB address with `apb_paddr[1:0]` not 0 is unmapped, as the interface
  says (a read returns 0 and a write is ignored, both with `apb_pslverr`).
- During an APB reset a running frame's beats are accepted, and only a next
  frame's first beat waits for the core's configuration copy.
- A beat kept by loader rule 4 starts its frame only once the core holds a
  configuration copy, so a frame after an APB reset runs on the reset values
  or on values written after the reset.

Release 1.2's RTL, constraints, testbench and cases are locked, so the
changes stand as patches in `eco/` (RTL, model, testbench and cases), which
`make eco-source` applies to a copy under `build/eco/src`. The design is laid
out by a full run of that copy with the flow scripts of release 1.2, and its
sign-off configuration is `signoff/kirksville_reg_eco.toml`, with the
locked limits of release 1.2. The flow has two changes: each hold round of
the global routing stage makes a placement estimate first (it stopped on
EST-0104 in r19's part 1), and a new stage after the ECO times hold from
the input ports as sign-off times it and meets it by flavour swaps
(`flow/eco_ports.tcl`).

| item | state |
|---|---|
| specification, model, RTL, testbench and cases | written; the patched level's bench passes 12 of 12 runs (16 of 16 items), coverage 99.5% of lines and 99.2% of branches, mutants 30 of 30 and 18 of 20 (the two survivors of release 1.2, proved again on the patched RTL); the tests of the three repairs fail on the design without them |
| clean run r19 | three parts in one clean clone (`runs/r19_release_1_3.rst`): part 2's sign-off failed on one shift-mode hold path from `scan_in[0]` (-3.31 ps at SS) and passed func hold at FF by only +0.6 ps; part 3 at 777c16c, with the port hold stage, ended SIGNOFF PASS with every own check passing, and `signoff run --release` passed |
| clean run r20 | one uninterrupted run at ed3da41 (`runs/r20_release_1_3.rst`): SIGNOFF PASS, own checks PASS, `signoff run --release` PASS; every figure equal to r19's part 3 |
| hand-off views and integration notes | views built by run r20 under `build/flow/handoff/`; `doc/integration.rst` gives run r20's figures |

## Targets and results

Runs are described in `runs/`. Both columns are clean runs in one part, from
the log of the stage or the check named: release 1.3 is run r20 at commit
ed3da41, and release 1.2 is run r17 at commit e96c70f. The targets of
releases 1.2 and 1.3 are those of release 1.2's job: at most 4,000 hold
cells, 104,000 placed cells and 66.2 mW, and at least +2.0 ps of setup and
hold.

| target | specification | release 1.3 (r20, ed3da41) | release 1.2 (r17, e96c70f) |
|---|---|---|---|
| setup, both modes, every corner | 0 at sign-off; +2.0 ps for releases 1.2 and 1.3 | met: func SS +5.0 ps, TT +169.1 ps, FF +232.7 ps; shift SS +621.7 ps | func SS +4.2 ps, TT +142.4 ps, FF +199.7 ps; shift SS +564.6 ps |
| hold, both modes, every corner | 0 at sign-off; +2.0 ps for releases 1.2 and 1.3 | met: FF +5.0 ps (func and shift), TT +11.7 ps (func) and +6.6 ps (shift), SS +21.1 ps (func) and +5.5 ps (shift) | FF +5.3 ps (func and shift), TT +9.7 ps, SS +16.3 ps (func) and +8.1 ps (shift) |
| setup after detailed placement, SS | at least -44 ps before routing | +13.8 ps (ideal clocks), TNS 0; the placed database is byte-identical to r19's | +3.8 ps, TNS 0 |
| after the clock tree | | setup +10.7 ps, hold +3.9 ps; 1,837 hold cells, 971 delay cells in the tree | +10.6 ps, +3.8 ps; 1,528 hold cells, 1,174 delay cells |
| global routing | no overflow before detailed routing | 0 overflow; after repair setup -19.4 ps (11 endpoints, all in solver slice 1), hold +8.1 ps (562 hold cells, 90 SRAM-input delay cells) | 0; -1.2 ps, +4.5 ps (580 hold cells, 103 SRAM-input delay cells) |
| detailed routing | no violation, signals on M1 to M7 | 0 violations after 7 iterations, 58 min on 10 threads, peak 37.9 GB | 0 after 7 iterations, 2 h 13 min, 39.2 GB |
| ECO on extracted wires | | clock skew trim 35.4 to 28.0 ps (138 clock cells slowed); setup -3.08 to +4.98 ps, hold -0.07 to +5.02 ps by 8 swaps to SLVT and 58 to RVT, no net rerouted | trim 34.8 to 28.0 ps (215); setup -0.94 to +4.17 ps, hold -4.63 to +5.03 ps by 76 swaps |
| port hold (new stage) | 0 at sign-off | hold from the input ports, one mode and corner a session: func FF +0.59 to +5.00 ps (62 swaps to RVT), shift SS -3.31 to +5.47 ps and shift FF +3.76 to +5.00 ps (one scan input buffer each), func setup at SS still +4.98 ps | not in the flow |
| clock tree (sign-off) | clock slew 60 ps | 45.2 ps at TT, skew 33.1 ps, mean latency 363.5 ps at SS: pass | 47.5 ps, 33.1 ps, 365 ps |
| clock tree at TT (own check) | skew under 30 ps, insertion under 300 ps, tree-pin slew under 60 ps | skew 28.0 ps, insertion 292.6 ps, slew 45.3 ps: met | 28.0 ps, 292.8 ps, 52.4 ps |
| slew and ports (sign-off electrical) | Liberty limits; a buffer at every port | met, worst slew 281.8 ps at SS against 320 ps; every port buffered | met, 227.5 ps |
| DRC, LVS, antenna | no class beyond a stock block's | DRC 0 judged violations (54,166 stock markers), LVS pass, antenna not applicable (no rules in the kit) | 0 (54,052), pass, not applicable |
| IR drop | at most 3% per rail at SS | 1.00% (6.33 mV) | 1.00% (6.28 mV) |
| power at SS, workload run | at most 66.2 mW for releases 1.2 and 1.3 | met: 64.6 mW, of which SRAMs 38.3 mW (estimate), clock tree 6.8 mW, registers 10.9 mW, logic 8.6 mW; leakage 3.0 mW across them | 64.9 mW; clock tree 7.1 mW, registers 10.9 mW, logic 8.7 mW, leakage 3.1 mW |
| hold cells of every stage | at most 4,000 for releases 1.2 and 1.3 | met: 2,489 placed (1,837 at the tree, 562 and 90 SRAM-input cells at global routing), 58 slowed at the ECO and 64 at the port hold stage | 2,211 placed, 76 slowed |
| reference frame (Q 256, M 128, H 128) | at most 35,000 cycles; formula 33,694 | 33,686 cycles on RTL and on the final netlist | the same |
| frame with the list; with C = 132 (H 64) | formula 33,950; 24,994 | 33,945; 24,989 cycles, RTL and final netlist | the same |
| cells at two lanes | about 93,000 (corrected from the plan's 50,000); at most 100,000; at most 104,000 placed for releases 1.2 and 1.3 | met: 92,814 after synthesis (sign-off size passes), 102,586 placed | 93,148, 102,452 placed |
| die outline | at most 43,310 um2, fixed at RTL freeze | 253.80 x 170.64 um, 43,308 um2; core 249.48 x 166.32 um | the same |
| utilization | 54% at the floorplan | 54.2% at the floorplan, 58.0% in the final layout (fill left out) | 54.2%, 57.9% |
| SLVT share | at most 28% | 4.22% (4,324 of 102,586 cells) | 5.79% (5,937 of 102,452) |
| keep-out 20 x 20 um at (W/3, H/2) | no cells, no M1 to M4 routing | none inside | none |
| bit-slice registers from their sites | at most 2 um after the ECO | 0.00 um | 0.00 um |
| testbench, twelve runs | all pass | 16 of 16 items; gate-level 24 of 24 | the same |
| coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | the same |
| mutants | 85% of 30, and 70% of 20 in control | 30 of 30 and 18 of 20; both survivors proved to change no port (`formal/run.py`) | the same |
| scan shift, reset X (own checks) | every chain flushes; no unknown control output | 8 chains, 14,212 flops, seven of 2,004 and one of 184; no unknown output | 8 chains, 14,201 flops, longest 2,003; the same |
| hand-off views (own check) | views agree with each other and the routed timing within 2% or 2 ps | pass: input setup differences 0.00 ps as printed, clock-to-output within 2.78 ps (1.2%) at SS, TT and FF | pass: 0.00 ps, within 3.29 ps (0.5%) |
| stages repeat | one database at the pinned thread count | r20's synthesized netlist, placed and tree databases are byte-identical to r19's; its later databases differ in bytes with every printed figure equal, and its final netlist, LEF and SS model are byte-identical (r20 record) | r17's placed, tree and scan order databases byte-identical to r16's |

## Status

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/solver.rst`),
  review table (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`) and release notes (`doc/release_notes.rst`).
- Bit-exact Python model (`model/`) with its unit tests and the case generator.
- Full RTL at two scoring lanes, and the self-checking testbench, which passes
  all twelve runs under the sign-off tool, with coverage and mutants. The
  bench now catches the APB reset synchronizer mutant with a frame offered
  during an APB reset alone. The two survivors, `sign_compute` held high
  after reset and the inverted load of `u_back.u_triplet.tri_repeat`, are
  proved by k-induction to change no port (`python3 formal/run.py`, about one
  minute, see `formal/README.rst`; CI runs it).
- RTL freeze at commit ca0b573, with one later fix (5ee9e60, a one-beat frame
  after a core reset gave its result twice), described in the specification's
  RTL freeze section.
- Constraints for `func` and `shift`, and a flow SDC that times and repairs
  both modes' hold in every stage, scan inputs included. Hold from the scan
  inputs is met at every corner (r10: -71.2 ps).
- The outline, fixed at the RTL-freeze figures in `flow/floorplan.mk`.
- The clock tree stage with SRAM branches and SLVT buffers, and the ECO
  stage's skew trim by flavour: sign-off's clock checks pass (r10: 111 ps of
  clock slew), and in r17 the own check meets skew (28.0 ps; r16: 32.0 ps;
  r13: 34.7 ps), slew (52.4 ps) and insertion (292.8 ps). The stage repeats
  exactly: r15's clock tree database is byte-identical to r13's, and r17's
  tree and scan order databases to r16's.
- Port buffers at every port, scan ports included, and no slew miss (r11:
  three pins at SS), after the global routing stage's repair with a 30%
  margin.
- One uninterrupted clean `make signoff` (run r15, 460aafb): SIGNOFF PASS
  and own checks PASS, release 1.1.
- One uninterrupted clean `make signoff` (run r17, e96c70f): SIGNOFF PASS
  and own checks PASS, and `signoff run --release` on its build
  ended SIGNOFF PASS (29 passed, record and lock among them): release 1.2.
- Release 1.3's three port repairs and the degenerate count, with tests that
  fail without them, laid out by one uninterrupted clean `make signoff`
  (run r20, ed3da41): SIGNOFF PASS and own checks PASS, and `signoff run
  --release` on its build ended SIGNOFF PASS (29 passed, record and lock
  among them).
- The port hold stage (`flow/eco_ports.tcl`, `make ports`): hold from the
  input ports timed with each mode's own constraints after the extracted
  wires, one corner a session, and the test enable left free so that the
  clock passes the clock gates in shift mode, as sign-off clocks them. It
  read the -3.31 ps that sign-off found in r19's part 2, and r20's sign-off
  meets hold by +5.0 ps at FF in both modes and +5.5 ps in shift mode at SS.
- Where release 1.1's cells and power went, counted from r15's databases and
  reports (`scripts/cell_counts.py`, `runs/r15_counts.rst`).
- Release 1.2's recovery of cells and power (ce229c6, first run r16): scan
  chains stitched again by clock leaf after the tree (`flow/scan_order.py`,
  824 leaf crossings instead of 8,575, same ports, lengths and segments),
  hold repair with the kit's HB delay cells, and tree balancing with LVT
  delay cells (1,174 instead of 1,949 SLVT buffers). The scan shift check,
  the gate-level runs and sign-off's timing pass on r17's final netlist.
- Run r16's two misses, fixed in 9319438 and met in r17: a tie cell beside
  each group of a tie net's loads at the clock tree repair step
  (`flow/ties.tcl`; r16's one tie-low cell drove 34 pins of four SRAMs and
  six registers across the block, 401 ps of slew; r17's worst slew pin is
  227.5 ps, on no tie net), and a skew trim that can slow a tree buffer
  shared by several leaves (r16 stopped at 32.0 ps; r17 reached 28.0 ps
  without needing it). The ECO stage's setup margin is 4 ps (r16 ended at
  +2.07 ps with 2 ps; r17 at +4.17 ps).
- Sign-off timing: setup and hold in both modes at every corner (r20: hold
  at FF +5.0 ps, setup at SS +5.0 ps; r17: hold at FF +5.3 ps, setup at SS +4.2 ps; r15: hold at FF +2.3 ps, setup at SS
  +7.6 ps; r13c:
  hold at FF +1.0 ps in shift and +2.0 ps in func; r12: -5.6 ps; setup at SS
  +7.6 ps, r12: -0.44 ps), and SIGNOFF PASS in r13c.
- The ECO stage's flavour swaps (`ECO_REPAIR = flavour`): SLVT, LVT and RVT
  cells of one function and size share their outline and pins, so the swaps
  keep every wire. RVT cells are placed only by them, and the final
  database, the stream-out, the views and the own checks read RVT too; DRC,
  LVS and the gate-level bench pass with them.
- Detailed routing without violations, the final database, the GDS, the
  layout picture by unit and the congestion map from the router's usage, in
  every `make signoff` run.
- Hand-off views (`make handoff`) and their own check (`make check-views`).
- `make signoff`, which rebuilds every stage from a clean checkout and runs
  the sign-off command and the own checks.
- CI: `bash .ci/run` on a clean clone of 8559189 with an empty HOME and
  CI=true passed in 24 min 1 s (both levels' function checks and proofs,
  and the patched design through global placement with its early sign-off
  run). The later commits change documents only.
  `signoff/pending` is empty.

Open:

- The ECO stage times port hold with the flow's constraints, whose port
  budgets are picked before its extracted wires and skew trim, with both
  corners loaded; it left func hold at FF at +0.59 ps and shift hold at SS
  at -3.31 ps. The port hold stage after it repairs that; the ECO stage
  itself was not changed.
- The port hold stage's FF sessions judge the setup guard at SS from a table
  written before their own swaps, so several swaps on one path are not
  summed against it; its last session times func setup at SS after every
  swap (+4.98 ps in r20, unchanged).
- Laid out as an ECO on release 1.2's final database (trial r17e, on r17's
  database), the degenerate count routed clean once the route stage took
  the clock tree's double-spacing rules off the routed nets (two earlier
  trials stopped on DRT-1231). Release 1.3 does not use that path, and its
  final database, sign-off and frozen exceptions were never run.
- The degenerate count's clear on a core reset cannot be seen at the ports,
  because the clear at the end of matching always comes first; no test
  catches its removal.
- The reason that the global routing
  stage gives for an HB4xp67 in place of a BUFx2 at the SRAM inputs rests
  on a trial that did not estimate parasitics again after its incremental
  route (r13 record).
- Full ECO repair (`ECO_REPAIR = full`, delay buffers and new routes) has
  not routed clean on a full database: r12's trial stopped on DRT-1231
  after 43 min, and the retry's second route was not finished. The release
  1.3 ECO's route stopped the same way until the tree's rules were taken off
  its routed nets (r17e record); release 1.2's ECO stage keeps them.
- Antennas. The kit's technology LEF has no antenna rules and the library no
  diode cell, so the flow runs `check_antennas` after routing but has no
  antenna repair, and the sign-off antenna check has nothing to judge.
- The floorplan check's scan-chain trace follows only direct flop-to-flop
  connections, and runs on the placed database, before the chains are
  stitched again after the tree. The scan shift simulation traces through
  buffers.
- Every timing model figure that involves an SRAM rests on its typical-only
  view and is an estimate, as is the SRAM power (integration notes).
- Hold at FF is met by 5.0 ps in r20, on input port paths that the port
  hold stage brought to its 5 ps margin and reads as sign-off does (+5.00
  against +5.001 ps). On other paths the ECO stage's 5 ps margin was
  0.24 ps pessimistic against sign-off in r17 (r16: 0.47 ps pessimistic;
  r15, with 4 ps, 1.7 ps optimistic), so that difference is not a fixed
  offset.
- Two runs of the global routing stage from the same database at the same
  thread count give databases that differ in how a master's access pattern
  classes are numbered (two `AOI22x1_ASAP7_75t_SL` cells swap classes 2 and
  3). The stage's first `pin_access` numbers the classes the same way at one
  and four threads; the swapped classes are added later in the stage, for
  cells that its `detailed_placement` flips back to their rows' orientation,
  so `pin_access` on one thread would not remove the difference, and it was
  not adopted. Detailed routing computes pin access afresh for every cell,
  and r18's routed wires equal r17's entry for entry (r18 record).
- The global routing stage's `detailed_placement` undoes most of the clock
  tree repair step's mirroring (28,419 of 29,028 cells back to their rows'
  orientation, r18 record). What that costs in wire length was not measured,
  and release 1.2's flow is left as it is.
- The tree's latest register is 292.6 ps at TT in r20
  (`u_front.u_lane1.query_q[143]`), 7.4 ps inside the insertion target. In
  r17 the latest (292.8 ps) sat in a solver slice's gated branch, behind a
  split buffer and a repeater, with every other leaf delayed up to it. The
  latest branches were not brought earlier.
- Each scoring lane's squaring stage is placed about 180 um west of the rest
  of its lane. A placement region that held the lanes east cut placement's
  repair cells by 932 in a trial, but took the clock tree's latest register
  from 290.5 to 316.5 ps, past the insertion target, so it is not in the
  flow (r16 record).
- A flat run took 3 h 11 min in r20, with a sign-off run and CI beside it
  in its first hour (about 5.5 hours in r16 and r17), and detailed routing peaks near
  39 GB, so no second flat run can share the machine with one.

## Use

You need the machine's tools where they are installed: the `signoff` command
(version 1.6d, the project's sign-off), OpenROAD 26Q2, Yosys 0.69 with
`read_slang`, Verilator 5.046, Icarus Verilog 13, SymbiYosys with Yices 2 for
the mutant proofs, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
Python 3.11 with the packages in `requirements.txt`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It first runs release 1.2's locked sources through the model's unit tests,
`signoff run signoff/kirksville_reg.toml --only
lock,design,bench,coverage,mutants` and the mutant proofs
(`formal/run.py`). It then patches the sources (`make eco-source`) and runs
the same three on the patched copy, with `signoff/kirksville_reg_eco.toml`.
Last, it runs the flow of the patched design through global placement with
its constraint checks, `signoff run --early` on the placed database and the
floorplan check. The CI figures are given under Status.

Other targets:

| target | does |
|---|---|
| `make eco-source` | the patched copy of the sources under `build/eco/src`: release 1.2's locked RTL, model, testbench and cases with the patches in `eco/` |
| `make synth` | synthesis of the patched RTL (`SCORING_LANES=1`, `2` or `3`) |
| `make floorplan` | fixed outline, macros, keep-out, pins, taps, scan flops, power grid |
| `make place` | bit slices seated, global placement, scan stitching with port buffers, bit slices again, repair, detailed placement |
| `make cts`, `grt`, `route` | clock tree (tree and balancing, scan chains stitched again by clock leaf, setup and hold repair), global routing with repair, detailed routing |
| `make eco`, `ports`, `final`, `gds` | timing ECO on the routed database's extracted wires; hold from the input ports timed as sign-off times it (each mode's own constraints, one corner a session) and met by flavour swaps; final database with DEF and netlist, GDS |
| `make picture`, `picture-placed` | the layout picture by unit, of the final or the placed design |
| `make congestion` | the congestion map at global routing, from the router's usage per grid cell |
| `make detours` | the map of nets that global routing takes far around their pins |
| `make handoff` | the hand-off views under `build/flow/handoff/` (see the integration notes) |
| `make check-views` | the check of the hand-off views against each other and the final database |
| `make pin-table RUN=`, `integration-tables RUN=` | the integration notes' pin tables, and their clock, port timing and scan tables, from a run's files |
| `make own-checks` | the project's own checks of the final layout |
| `make check-function`, `check-formal`, `test-model` | release 1.2's level on the locked sources: testbench, coverage and mutants, mutant proofs, model tests |
| `make check-function-eco`, `check-formal-eco`, `test-model-eco` | the same on the patched copy |
| `make signoff` | every stage to GDS with the pictures and the hand-off views, then `signoff run signoff/kirksville_reg_eco.toml` and the own checks |
| `bash tb/run_bench.sh` | release 1.2's testbench in Verilator, without the sign-off tool |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` from the model |
| `openroad -python -no_splash -threads 2 scripts/cell_counts.py build` | count a build's added cells, hold cells, clock tree cells and power by group (as in `runs/r15_counts.rst`) |

`flow/functional_eco_layout.mk` and the scripts that only it calls
(`flow/eco_cones.py`, `flow/eco_place.py`, `flow/eco_scan.py`,
`flow/change_nets.py`, `flow/change_repair.tcl`, `flow/change_route.tcl`,
`flow/change_picture.py`) lay out a functional change as an ECO on release
1.2's final database. The design no longer needs them, so they are outside
the build and CI. They run at commit 504597a (`runs/r17e_eco_trial.rst`).

The design is one flat level with no hardened partition, so the sign-off
command's timing of the final layout is already flat timing, and the project
has no flat-timing script of its own.

Each stage writes its database under `build/flow/` and is redone only when the
content of its inputs changes. Every OpenROAD stage runs on 10 threads
(`FLOW_THREADS` in the Makefile), because results repeat only at a fixed
thread count and detailed routing peaks near 40 GB on 10 threads. Pass
`SIGNOFF_ARGS="--record -j 12"` to `make signoff` to have the sign-off command
write `runs/signoff.csv`. `ECO_REPAIR=off` keeps the ECO stage to timing the
routed database, `flavour` (the default) lets it swap cell flavours without
new routing, and `full` adds delay buffers and sizing with a new route of the
changed nets.
