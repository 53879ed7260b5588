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

![Final layout of run r13 by unit](runs/r13_final.png)

The picture is the final layout of run r13 without fill, tap and decap cells,
drawn by `make picture`: each unit in its own colour, the descriptor SRAMs in
two pairs along the north with the matcher lanes in their 30 um channels, the
position SRAMs north-east, the correspondence SRAMs south-east, the solver
slices across the middle and south, and the keep-out west of centre. Cells
that synthesis named by number take the unit of the cells on their nets.

Run r13c ended **SIGNOFF PASS**: the `signoff` command passes every check
that applies, setup and hold in both modes at every corner included. It is
not one uninterrupted clean run: r13c is `make signoff` in a clone of
commit b37f53d into which run r13's build folder up to detailed routing was
copied (same stage hashes), from the ECO stage on; its checkout moved to
53f5b5f (records and pending list only) before sign-off. Run r13 itself was
`make signoff` in a clean clone, at b76e28d up to the clock tree and at
662d545 from global routing on, and ended SIGNOFF OPEN on 0.43 ps of hold at
one endpoint, which the ECO stage of b37f53d took. The own clock tree check
missed skew by 4.7 ps (34.7 ps against 30) in both. Run r13t took r13's
routed database through the ECO stage of 460aafb, which first trims the clock
skew by flavour, and ended **SIGNOFF PASS** with **own checks: PASS** (skew
28.0 ps); it is not a clean run either (`runs/r15_clock_trim.rst`). The hand-off stays **release 1.0** (tag `v1.0`, the layout of run
r11, listed in `doc/release_notes.rst`) until one clean `make signoff` run
passes sign-off and the own checks. The records are
`runs/r13_flavour_eco.rst`; the figures below come from r13c unless a row
names another run.

## Targets and results

Runs are described in `runs/`. Run r13 ran synthesis to the clock tree at
commit b76e28d and global routing to the own checks at 662d545 in one clone;
run r13c took r13's routed database through the ECO stage of b37f53d to
sign-off and the own checks.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, both modes, every corner | 0 at sign-off | met: func SS +7.6 ps, TT +143.7 ps, FF +203.4 ps; shift SS +564.5 ps | r13c, b37f53d |
| hold, both modes, every corner | 0 at sign-off | met: FF +2.0 ps (func) and +1.0 ps (shift), TT +8.2 and +7.6 ps, SS +13.4 and +6.0 ps; r13: FF -0.43 ps at 1 endpoint | r13c, b37f53d |
| setup after detailed placement, SS | at least -44 ps before routing | +3.8 ps (ideal clocks), TNS 0 | r13, b76e28d |
| after the clock tree | | setup +8.8 ps, hold +1.0 ps, 6,515 hold buffers | r13, b76e28d |
| global routing | no overflow before detailed routing | 0 overflow, 21.0% of tracks, 858,165 um; after repair setup -16.9 ps, hold +5.9 ps (1,772 hold buffers, 241 SRAM-input delay cells) | r13, 662d545 |
| detailed routing | no violation, signals on M1 to M7 | 0 violations after 5 iterations, 1 h 24 min, 38.6 GB on 10 threads | r13, 662d545 |
| ECO on extracted wires | | setup -7.34 to +7.58 ps, hold -2.87 to +4.00 ps by flavour swaps (10 to SLVT, 205 to RVT, 1 to LVT), no net rerouted | r13c, b37f53d |
| clock tree at TT (sign-off) | clock slew 60 ps | 43.7 ps, skew 37.8 ps, latency 357 ps at SS: pass | r13, 662d545 |
| clock tree at TT (own check) | skew under 30 ps, insertion under 300 ps, tree-pin slew under 60 ps | skew 28.0 ps after the ECO stage's trim (r13: 34.7 ps, not met), insertion 291.1 ps, slew 53.0 ps | r13t, 460aafb |
| slew and ports (sign-off electrical) | Liberty limits; a buffer at every port | met; every port buffered | r13, 662d545 |
| DRC, LVS, antenna | no class beyond a stock block's | DRC 0 judged violations, LVS pass, antenna not applicable (no rules in the kit) | r13, 662d545 |
| IR drop | at most 3% per rail at SS | 1.00% (6.30 mV) | r13, 662d545 |
| power at SS, workload run | | 67.8 mW, of which SRAMs 38.3 mW (estimate) and leakage 3.4 mW | r13, 662d545 |
| reference frame (Q 256, M 128, H 128) | at most 35,000 cycles; formula 33,694 | 33,686 cycles on RTL and on the final netlist | r13, 662d545 |
| frame with the list; with C = 132 (H 64) | formula 33,950; 24,994 | 33,945; 24,989 cycles, RTL and final netlist | r13, 662d545 |
| cells at two lanes | about 93,000 (corrected from the plan's 50,000); at most 100,000 | 93,148 after synthesis (sign-off size passes), 109,431 placed | r13, 662d545 |
| die outline | at most 43,310 um2, fixed at RTL freeze | 253.80 x 170.64 um, 43,308 um2; core 249.48 x 166.32 um | r13, 662d545 |
| utilization | 54% at the floorplan | 54.2% at the floorplan, 59.0% in the final layout (fill left out) | r13, own layout check |
| SLVT share | at most 28% | 6.80% (7,436 of 109,431 cells) | r13, own layout check |
| keep-out 20 x 20 um at (W/3, H/2) | no cells, no M1 to M4 routing | none inside | r13, own layout check |
| bit-slice registers from their sites | at most 2 um after the ECO | 0.00 um | r13 final layout |
| testbench, twelve runs | all pass | 16 of 16 items | r13 sign-off, 662d545 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | r13 sign-off, 662d545 |
| mutants | 85% of 30, and 70% of 20 in control | 30 of 30 and 18 of 20; both survivors proved to change no port | r13 sign-off, 662d545; `formal/run.py` |
| scan shift, reset X (own checks) | every chain flushes; no unknown control output | 8 chains, 14,201 flops, longest 2,003; no unknown output | r13 final netlist |
| hand-off views (own check) | views agree with each other and the routed timing within 2% or 2 ps | pass: input setup within 0.01 ps, clock-to-output within 3.23 ps (0.5%) at SS, TT and FF | r13, 662d545 |
| clock tree stage repeats | one database at the pinned thread count | a second run of the stage of ca66063 from r13's placed database at 10 threads, outside make, gave a database byte-identical to r13's `4_cts.odb` (18 min with CI sharing the machine) | r13, b76e28d |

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
- The clock tree stage with SRAM branches and SLVT buffers: sign-off's clock
  checks pass (r10: 111 ps of clock slew), and in r13 the own check's slew
  (53.0 ps) and insertion (291.1 ps) targets are met. It repeats exactly: a
  second run from r13's placed database at 10 threads gave a byte-identical
  database (as r12's stage did).
- Port buffers at every port, scan ports included, and no slew miss (r11:
  three pins at SS), after the global routing stage's repair with a 30%
  margin.
- Sign-off timing: setup and hold in both modes at every corner (r13c:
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

- One uninterrupted clean `make signoff` run of the present flow. r13c's
  SIGNOFF PASS rests on r13's stages up to detailed routing (at b76e28d and
  662d545, same stage hashes as b37f53d) and on the ECO stage onward of
  b37f53d; no single clean run has yet gone through all of it (about 4 h 20
  min on 10 threads).
- The own clock tree check in a clean run: skew 34.7 ps against 30 in r13
  (the stage left the registers 17.3 ps apart on its estimate against its
  8 ps window, and extraction widens the spread). The ECO stage's skew trim
  of 460aafb took it to 28.0 ps in r13t, on r13's routed database.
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
  connections. The scan shift simulation traces through buffers and passed
  on run r13's final netlist.
- Every timing model figure that involves an SRAM rests on its typical-only
  view and is an estimate, as is the SRAM power (integration notes).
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
On a clean clone of 460aafb with an empty HOME it passed in 23 min 9 s,
with a flat run and a sign-off run sharing the machine (a66a9c6: 19 min
44 s); later commits change only records and documents.

Other targets:

| target | does |
|---|---|
| `make synth` | synthesis (`SCORING_LANES=1`, `2` or `3`) |
| `make floorplan` | fixed outline, macros, keep-out, pins, taps, scan flops, power grid |
| `make place` | bit slices seated, global placement, scan stitching with port buffers, bit slices again, repair, detailed placement |
| `make cts`, `grt`, `route` | clock tree with setup and hold repair, global routing with repair, detailed routing |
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

The design is one flat level with no hardened partition, so the sign-off
command's timing of the final layout is already flat timing, and the project
has no flat-timing script of its own.

Each stage writes its database under `build/flow/` and is redone only when the
content of its inputs changes. Every OpenROAD stage runs on 10 threads
(`FLOW_THREADS` in the Makefile), because results repeat only at a fixed
thread count and detailed routing peaks at 39 GB on 10 threads. Pass
`SIGNOFF_ARGS="--record -j 12"` to `make signoff` to have the sign-off command
write `runs/signoff.csv` (the copy in `runs/` is run r13's). `ECO_REPAIR=off`
keeps the ECO stage to timing the routed database, `flavour` (the default)
lets it swap cell flavours without new routing, and `full` adds delay
buffers and sizing with a new route of the changed nets.
