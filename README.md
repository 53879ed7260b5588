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

![Final layout of run r15 by unit](runs/r13_final.png)

The picture is the final layout of run r15 without fill, tap and decap cells,
drawn by `make picture` (byte-identical to run r13's picture, whose file it
is): each unit in its own colour, the descriptor SRAMs in
two pairs along the north with the matcher lanes in their 30 um channels, the
position SRAMs north-east, the correspondence SRAMs south-east, the solver
slices across the middle and south, and the keep-out west of centre. Cells
that synthesis named by number take the unit of the cells on their nets.

Run r15, one uninterrupted `make signoff SIGNOFF_ARGS="--record -j 12"` in a
clean clone of commit 460aafb (empty build folder and HOME, 10 threads,
4 h 13 min), ended **SIGNOFF PASS**: the `signoff` command passes every check
that applies, setup and hold in both modes at every corner included. Its own
checks all pass (**own checks: PASS**), the clock tree skew included (28.0 ps
against 30). This is **release 1.1** (tag `v1.1`, `doc/release_notes.rst`),
the current hand-off. The record is `runs/r15_clock_trim.rst`.

Commit ce229c6 changes the clock tree stage to recover cells and power: the
tree is balanced with the kit's LVT delay cells, the scan chains are
stitched again by clock leaf after the tree, and hold repair places the
kit's delay cells. Its first clean run, r16 (`runs/r16_hold_and_tree.rst`),
took the placed cells from 109,431 to 102,420, the hold cells from 8,528
placed and 171 slowed to 2,186 and 94, and the power from 67.7 to 64.9
mW, with setup and hold met at every corner. It is **not signed off**:
sign-off ended **SIGNOFF FAIL** on the slew of six pins of one tie-low net,
its own clock tree check missed skew (32.0 ps against 30 ps at TT); every
other own check passed (5 h 37 min, make exit 2). Commit 9319438 fixes
both causes (Status, Open); the pending list is empty again, so `make
signoff` on main ends SIGNOFF FAIL, not OPEN, if either miss comes back.
No run of the fixed flow has been through sign-off yet. The table gives
both runs.

## Targets and results

Runs are described in `runs/`. Both columns are clean runs in one part, from
the log of the stage or the check named: release 1.1 is run r15 at commit
460aafb, and the flow on main is run r16 at commit ce229c6.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, both modes, every corner | 0 at sign-off | met: func SS +7.6 ps, TT +144.0 ps, FF +202.8 ps; shift SS +564.5 ps | r15, 460aafb |
| hold, both modes, every corner | 0 at sign-off | met: FF +2.3 ps (func and shift), TT +7.8 ps, SS +13.4 ps (func) and +8.0 ps (shift) | r15, 460aafb |
| setup after detailed placement, SS | at least -44 ps before routing | +3.8 ps (ideal clocks), TNS 0 | r15, 460aafb |
| after the clock tree | | setup +8.8 ps, hold +1.0 ps, 6,515 hold buffers | r15, 460aafb |
| global routing | no overflow before detailed routing | 0 overflow; after repair setup -16.9 ps, hold +5.9 ps (1,772 hold buffers, 241 SRAM-input delay cells) | r15, 460aafb |
| detailed routing | no violation, signals on M1 to M7 | 0 violations after 5 iterations, 1 h 28 min, peak 39.9 GB on 10 threads | r15, 460aafb |
| ECO on extracted wires | | clock skew trim 34.7 to 28.0 ps (139 clock cells slowed); setup -7.34 to +7.58 ps, hold -2.87 to +4.00 ps by flavour swaps (10 to SLVT, 170 to RVT, 1 to LVT), no net rerouted | r15, 460aafb |
| clock tree at TT (sign-off) | clock slew 60 ps | 46.7 ps, skew 27.5 ps, latency 358 ps at SS: pass | r15, 460aafb |
| clock tree at TT (own check) | skew under 30 ps, insertion under 300 ps, tree-pin slew under 60 ps | skew 28.0 ps, insertion 291.1 ps, slew 53.0 ps: met | r15, 460aafb |
| slew and ports (sign-off electrical) | Liberty limits; a buffer at every port | met; every port buffered | r15, 460aafb |
| DRC, LVS, antenna | no class beyond a stock block's | DRC 0 judged violations (53,988 stock markers), LVS pass, antenna not applicable (no rules in the kit) | r15, 460aafb |
| IR drop | at most 3% per rail at SS | 1.00% (6.29 mV) | r15, 460aafb |
| power at SS, workload run | | 67.7 mW, of which SRAMs 38.3 mW (estimate), clock tree 9.6 mW and leakage 3.3 mW | r15, 460aafb |
| reference frame (Q 256, M 128, H 128) | at most 35,000 cycles; formula 33,694 | 33,686 cycles on RTL and on the final netlist | r15, 460aafb |
| frame with the list; with C = 132 (H 64) | formula 33,950; 24,994 | 33,945; 24,989 cycles, RTL and final netlist | r15, 460aafb |
| cells at two lanes | about 93,000 (corrected from the plan's 50,000); at most 100,000 | 93,148 after synthesis (sign-off size passes), 109,431 placed | r15, 460aafb |
| die outline | at most 43,310 um2, fixed at RTL freeze | 253.80 x 170.64 um, 43,308 um2; core 249.48 x 166.32 um | r15, 460aafb |
| utilization | 54% at the floorplan | 54.2% at the floorplan, 59.0% in the final layout (fill left out) | r15, own layout check |
| SLVT share | at most 28% | 6.75% (7,392 of 109,431 cells) | r15, own layout check |
| keep-out 20 x 20 um at (W/3, H/2) | no cells, no M1 to M4 routing | none inside | r15, own layout check |
| bit-slice registers from their sites | at most 2 um after the ECO | 0.00 um | r15 final layout |
| testbench, twelve runs | all pass | 16 of 16 items | r15 sign-off |
| coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | r15 sign-off |
| mutants | 85% of 30, and 70% of 20 in control | 30 of 30 and 18 of 20; both survivors proved to change no port | r15 sign-off; `formal/run.py` |
| scan shift, reset X (own checks) | every chain flushes; no unknown control output | 8 chains, 14,201 flops, longest 2,003; no unknown output | r15 final netlist |
| hand-off views (own check) | views agree with each other and the routed timing within 2% or 2 ps | pass: input setup within 0.01 ps, clock-to-output within 3.23 ps (0.5%) at SS, TT and FF | r15, 460aafb |
| clock tree stage repeats | one database at the pinned thread count | r15's clock tree database is byte-identical to r13's, and a second run of the stage from r13's placed database at 10 threads gave the same database | r15, r13 |

Run r16 (ce229c6, not signed off), where it moved from r15:

| target | specification | r16 | r15 |
|---|---|---|---|
| placed cells (sign-off's count) | at most 100,000 at synthesis; a release target of 104,000 placed | 102,420 (93,148 after synthesis) | 109,431 |
| hold cells of every stage | | 1,528 at the tree, 562 and 96 SRAM-input cells at global routing, 94 ECO swaps | 6,515, 1,772 and 241, 171 swaps |
| clock tree delay cells | | 1,174 (HB1xp67 to HB4xp67 LVT, BUFx2 SLVT) | 1,949 BUFx4 SLVT |
| power at SS, workload run | | 64.9 mW, of which SRAMs 38.3 mW (estimate), clock tree 7.1 mW and leakage 3.1 mW | 67.7 mW, clock tree 9.6 mW, leakage 3.3 mW |
| setup and hold at sign-off | 0 | met: setup func SS +2.1 ps, TT +145.3 ps, FF +202.3 ps, shift SS +566.3 ps; hold FF +5.5 ps (both modes), TT +10.7 ps, SS +16.6 ps (func) and +16.5 ps (shift) | setup SS +7.6 ps, hold FF +2.3 ps |
| ECO stage on extracted wires | | setup +2.07 ps, hold +5.01 ps | +7.58 ps, +4.00 ps |
| slew (sign-off electrical) | Liberty limits | **missed**: 6 pins on one tie-low net, 401 ps against 320 ps | met |
| clock skew at TT (own check) | under 30 ps | **36.8 ps, trimmed to 32.0 ps** on the ECO stage's extraction, 32.0 ps in the own check; insertion 292.8 ps, slew 55.9 ps | 34.7 to 28.0 ps; own check 28.0 ps |
| clock tree (sign-off) | clock slew 60 ps | 47.8 ps, skew 37.6 ps, latency 365 ps at SS: pass | 46.7 ps, 27.5 ps, 358 ps |
| DRC, LVS, IR drop | | 0 judged violations (53,998 stock markers), LVS pass, 1.00% | 0 (53,988), pass, 1.00% |
| testbench, gate-level runs, coverage, mutants, frame | | bench 16 of 16, gate-level 24 of 24, 99.5% lines, 99.2% branches, mutants 30 of 30 and 18 of 20, 33,686 cycles | the same |
| utilization, wire, SLVT | | 57.9% in the final layout, 667,556 um of wire, SLVT 5.84% | 59.0%, 685,796 um, 6.75% |
| detailed routing | no violation | 0 after 7 iterations, 2 h 05 min | 0 after 5, 1 h 28 min |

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
  clock slew), and in r15 the own check meets skew (28.0 ps; r13: 34.7 ps),
  slew (53.0 ps) and insertion (291.1 ps). The stage repeats exactly: r15's
  clock tree database is byte-identical to r13's.
- Port buffers at every port, scan ports included, and no slew miss (r11:
  three pins at SS), after the global routing stage's repair with a 30%
  margin.
- One uninterrupted clean `make signoff` (run r15, 460aafb): SIGNOFF PASS
  and own checks PASS, release 1.1.
- Where release 1.1's cells and power went, counted from r15's databases and
  reports (`scripts/cell_counts.py`, `runs/r15_counts.rst`).
- On main (ce229c6, run r16): scan chains stitched again by clock leaf after
  the tree (`flow/scan_order.py`, 824 leaf crossings instead of 8,575, same
  ports, lengths and segments), hold repair with the kit's HB delay cells,
  and tree balancing with LVT delay cells (1,174 instead of 1,949 SLVT
  buffers). The scan shift check, the gate-level runs and sign-off's timing
  pass on r16's final netlist.
- Sign-off timing: setup and hold in both modes at every corner (r15: hold
  at FF +2.3 ps, setup at SS +7.6 ps; r13c:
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

Open:

- The reason that the global routing
  stage gives for an HB4xp67 in place of a BUFx2 at the SRAM inputs rests
  on a trial that did not estimate parasitics again after its incremental
  route (r13 record).
- Full ECO repair (`ECO_REPAIR = full`, delay buffers and new routes) has
  not routed clean on a full database: r12's trial stopped on DRT-1231
  after 43 min, and the retry's second route was not finished.
- Antennas. The kit's technology LEF has no antenna rules and the library no
  diode cell, so the flow runs `check_antennas` after routing but has no
  antenna repair, and the sign-off antenna check has nothing to judge.
- The floorplan check's scan-chain trace follows only direct flop-to-flop
  connections, and runs on the placed database, before the chains are
  stitched again after the tree. The scan shift simulation traces through
  buffers.
- Every timing model figure that involves an SRAM rests on its typical-only
  view and is an estimate, as is the SRAM power (integration notes).
- Hold at FF is met by 2.3 ps. The ECO stage's 4 ps hold margin was 1.7 ps
  optimistic against sign-off in r15 (3.0 ps in r13c's shift mode), so a
  change upstream could leave a hold miss that only sign-off sees.
- The global and detailed routing databases of r15 differ from r13's by a
  few bytes while every printed figure is equal; the cause was not looked
  into, and no stage of r16 was run twice to see whether the new flow shows
  it.
- Run r16 (ce229c6) is not signed off: six D pins of the scoring lanes'
  `square_rows_q` registers on the tie-low net `_087513_`, which one TIELOx1
  in the south-west corner drives to 34 write-data pins of four SRAMs as
  well, reach 401 ps of slew against 320 ps; repair leaves tie nets alone,
  and r15's worst slew pin on the same net structure was 6.2% inside the
  limit. Commit 9319438 gives every group of tie loads a tie cell beside it
  at the clock tree repair step (`flow/ties.tcl`; five TIELOx1 cells on
  r16's database); it has not yet been through sign-off.
- Clock skew in r16: at TT on the ECO stage's extraction the core clock's
  registers spread over 36.8 ps (r15: 34.7 ps), and the skew trim stopped at
  32.0 ps, because the earliest registers hang on `clkdelay_530`, a BUFx8
  that the tree stage put in front of seven registers of one leaf, RVT after
  the trim's first round, with no buffer above it that feeds it alone. In
  9319438 the trim slows the nearest shared buffer above such a leaf, one
  at a time, where that makes no register later than the latest; on r16's
  routed database it then reached 28.0 ps. Not yet through sign-off.
- Setup in r16 ended +2.07 ps on the ECO stage's extraction (r15: +7.58 ps),
  at the stage's 2 ps setup margin, after eight swaps to a faster flavour.
  9319438 raises that margin to 4 ps.
- The tree's latest registers (about 294 ps into the tree) sit behind a split
  buffer and a repeater in solver slice 0's gated multiplier tree, and every
  other leaf is delayed up to them. That branch was not brought earlier.
- Each scoring lane's squaring stage is placed about 180 um west of the rest
  of its lane. A placement region that held the lanes east cut placement's
  repair cells by 932 in a trial, but took the clock tree's latest register
  from 290.5 to 316.5 ps, past the insertion target, so it is not in the
  flow (r16 record).
- A flat run takes about 4 hours and 40 GB at its peak, so no second flat run
  can share the machine with one.

## Use

You need the machine's tools where they are installed: the `signoff` command
(version 1.6d, the project's sign-off), OpenROAD 26Q2, Yosys 0.69 with
`read_slang`, Verilator 5.046, Icarus Verilog 13, SymbiYosys with Yices 2 for
the mutant proofs, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
Python 3.11 with the packages in `requirements.txt`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, then `signoff run signoff/kirksville_reg.toml
--only lock,design,bench,coverage,mutants`, then the mutant proofs
(`formal/run.py`), then the flow through global placement with its constraint
checks, `signoff run --early` on the placed database and the floorplan check.
On a clean clone of e576a07 (the run r15 record) with an empty HOME it
passed in 18 min 40 s (460aafb: 23 min 9 s, with a flat run and a sign-off
run sharing the machine); later commits change only records and documents.

Other targets:

| target | does |
|---|---|
| `make synth` | synthesis (`SCORING_LANES=1`, `2` or `3`) |
| `make floorplan` | fixed outline, macros, keep-out, pins, taps, scan flops, power grid |
| `make place` | bit slices seated, global placement, scan stitching with port buffers, bit slices again, repair, detailed placement |
| `make cts`, `grt`, `route` | clock tree (tree and balancing, scan chains stitched again by clock leaf, setup and hold repair), global routing with repair, detailed routing |
| `make eco`, `final`, `gds` | timing ECO on the routed database's extracted wires, final database with DEF and netlist, GDS |
| `make picture`, `picture-placed` | the layout picture by unit, of the final or the placed design |
| `make congestion` | the congestion map at global routing, from the router's usage per grid cell |
| `make detours` | the map of nets that global routing takes far around their pins |
| `make handoff` | the hand-off views under `build/flow/handoff/` (see the integration notes) |
| `make check-views` | the check of the hand-off views against each other and the final database |
| `make pin-table RUN=`, `integration-tables RUN=` | the integration notes' pin tables, and their clock, port timing and scan tables, from a run's files |
| `make own-checks` | the project's own checks of the final layout |
| `make check-formal` | the mutant proofs |
| `make signoff` | every stage to GDS with the pictures and the hand-off views, then `signoff run` and the own checks |
| `bash tb/run_bench.sh` | the testbench's twelve runs in Verilator, without the sign-off tool |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` from the model |
| `openroad -python -no_splash -threads 2 scripts/cell_counts.py build` | count a build's added cells, hold cells, clock tree cells and power by group (as in `runs/r15_counts.rst`) |

The design is one flat level with no hardened partition, so the sign-off
command's timing of the final layout is already flat timing, and the project
has no flat-timing script of its own.

Each stage writes its database under `build/flow/` and is redone only when the
content of its inputs changes. Every OpenROAD stage runs on 10 threads
(`FLOW_THREADS` in the Makefile), because results repeat only at a fixed
thread count and detailed routing peaks at 39 GB on 10 threads. Pass
`SIGNOFF_ARGS="--record -j 12"` to `make signoff` to have the sign-off command
write `runs/signoff.csv` (the copy in `runs/` is run r16's). `ECO_REPAIR=off`
keeps the ECO stage to timing the routed database, `flavour` (the default)
lets it swap cell flavours without new routing, and `full` adds delay
buffers and sizing with a new route of the changed nets.
