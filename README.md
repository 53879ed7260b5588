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

![Final layout of run r12 by unit](runs/r12_final.png)

The picture is the final layout of run r12 without fill, tap and decap cells,
drawn by `make picture`: each unit in its own colour, the descriptor SRAMs in
two pairs along the north with the matcher lanes in their 30 um channels, the
position SRAMs north-east, the correspondence SRAMs south-east, the solver
slices across the middle and south, and the keep-out west of centre. Cells
that synthesis named by number take the unit of the cells on their nets.

The block is **not signed off**. The hand-off is **release 1.0** (tag `v1.0`,
the layout of run r11, listed in `doc/release_notes.rst`). The latest run,
r12, is `make signoff` from a clean checkout of commit 8b8d7ca in one part
(see `runs/r12_global_route_hold.rst`). It built every stage to GDS with the
hand-off views and ended SIGNOFF FAIL. Its one failed item is a stale pending
row for the electrical checks, which now pass (r11 had three slew misses).
Timing misses by 5.6 ps of hold at FF (20 endpoints, SRAM write-data pins and
scan inputs) and by 0.44 ps of setup at SS (2 endpoints), both on the pending
list. DRC, LVS, IR drop, power, routing, the grid, the clock checks, the
function checks and the gate-level bench pass. The figures below come from
run r12 unless a row names another run.

## Targets and results

Runs are described in `runs/`. Run r12 ran every stage at commit 8b8d7ca.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, both modes, every corner | 0 at sign-off | func SS -0.44 ps (2 endpoints); every other mode and corner met, shift SS +561.6 ps | r12, 8b8d7ca |
| hold, both modes, every corner | 0 at sign-off | func and shift FF -5.6 ps (20 and 21 endpoints); TT met (+2.8 and +2.4 ps), SS met (+11.1 and +6.1 ps) | r12, 8b8d7ca |
| setup after detailed placement, SS | at least -44 ps before routing | +3.8 ps (ideal clocks), TNS 0 | r12, 8b8d7ca |
| after the clock tree | | setup +10.8 ps, hold +3.9 ps, 1,217 hold buffers | r12, 8b8d7ca |
| global routing | no overflow before detailed routing | 0 overflow, 21.0% of tracks, 852,940 um; after repair setup -2.2 ps, hold +4.0 ps (1,873 hold buffers) | r12, 8b8d7ca |
| detailed routing | no violation, signals on M1 to M7 | 0 violations after 8 iterations, 1 h 23 min, 38.7 GB on 10 threads | r12, 8b8d7ca |
| clock tree at TT (sign-off) | clock slew 60 ps | 49.1 ps, skew 41.1 ps, latency 338 ps at SS: pass | r12, 8b8d7ca |
| clock tree at TT (own check) | skew under 30 ps, insertion under 300 ps, tree-pin slew under 60 ps | skew 41.7 ps, insertion 282.8 ps, slew 87.7 ps at a split buffer (5 of 19,066 pins): skew and slew not met | r12, 8b8d7ca |
| slew and ports (sign-off electrical) | Liberty limits; a buffer at every port | met; every port buffered | r12, 8b8d7ca |
| DRC, LVS, antenna | no class beyond a stock block's | DRC 0 judged violations, LVS pass, antenna not applicable (no rules in the kit) | r12, 8b8d7ca |
| IR drop | at most 3% per rail at SS | 1.00% (6.29 mV) | r12, 8b8d7ca |
| power at SS, workload run | | 66.9 mW, of which SRAMs 38.3 mW (estimate) and leakage 3.3 mW | r12, 8b8d7ca |
| reference frame (Q 256, M 128, H 128) | at most 35,000 cycles; formula 33,694 | 33,686 cycles on RTL and on the final netlist | r12, 8b8d7ca |
| frame with the list; with C = 132 (H 64) | formula 33,950; 24,994 | 33,945; 24,989 cycles, RTL and final netlist | r12, 8b8d7ca |
| cells at two lanes | about 93,000 (corrected from the plan's 50,000); at most 100,000 | 93,148 after synthesis (sign-off size passes), 108,108 placed | r12, 8b8d7ca |
| die outline | at most 43,310 um2, fixed at RTL freeze | 253.80 x 170.64 um, 43,308 um2; core 249.48 x 166.32 um | r12, 8b8d7ca |
| utilization | 54% at the floorplan | 54.2% at the floorplan, 58.7% in the final layout (fill left out) | r12, own layout check |
| SLVT share | at most 28% | 6.49% (7,012 of 108,108 cells) | r12, own layout check |
| keep-out 20 x 20 um at (W/3, H/2) | no cells, no M1 to M4 routing | none inside | r12, own layout check |
| bit-slice registers from their sites | at most 2 um after the ECO | 0.00 um | r12 final layout |
| testbench, twelve runs | all pass | 16 of 16 items | r12 sign-off, 8b8d7ca |
| coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | r12 sign-off, 8b8d7ca |
| mutants | 85% of 30, and 70% of 20 in control | 30 of 30 and 18 of 20; both survivors proved to change no port | r12 sign-off, 8b8d7ca; `formal/run.py` |
| scan shift, reset X (own checks) | every chain flushes; no unknown control output | 8 chains, 14,201 flops, longest 2,003; no unknown output | r12 final netlist |
| hand-off views (own check) | views agree with each other and the routed timing within 2% or 2 ps | pass: input setup within 0.01 ps, clock-to-output within 3.24 ps (0.5%) at SS, TT and FF | r12, 8b8d7ca |
| clock tree stage repeats | one database at the pinned thread count | a second run from r12's placed database at 10 threads gave a byte-identical database | r12, 8b8d7ca |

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
  checks pass (r10: 111 ps of clock slew). It repeats exactly: a second run
  from r12's placed database at 10 threads gave a byte-identical database.
- Port buffers at every port, scan ports included, and no slew miss (r11:
  three pins at SS), after the global routing stage's repair with a 30%
  margin.
- Hold at TT and SS in both modes (r11: -0.3 ps at TT).
- Detailed routing without violations, the final database, the GDS, the
  layout picture by unit and the congestion map from the router's usage, in
  every `make signoff` run.
- Hand-off views (`make handoff`) and their own check (`make check-views`).
- `make signoff`, which rebuilds every stage from a clean checkout and runs
  the sign-off command and the own checks.

Open:

- Sign-off: hold at FF (-5.6 ps, 20 endpoints) and setup at SS (-0.44 ps, 2
  endpoints), figures above, in `signoff/pending` and in the r12 record. The
  global routing stage meets hold on its estimate (+4.0 ps), but the worst
  misses on extracted wires are SRAM write-data pins that got no buffer
  there. The ECO stage, which repairs on the extracted wires, was off in
  r12. Since r12 it keeps a 4 ps hold margin (was 10) and, when the router
  stops on a pin without an access point (DRT-1231, which ended r11's ECO
  route), unroutes that cell's nets and routes again. A trial on r12's routed
  database met hold (+4.0 ps) and setup before routing, with 2,154 nets
  unrouted, but its route stopped on DRT-1231 after 43 min. With the retry,
  a second trial caught the same two pins, unrouted their cells' nets and
  started a second route in the same session, whose end is not recorded. The
  repair stays off (`ECO_REPAIR = 0`) until a routed trial passes.
- The own clock tree check: skew 41.7 ps against 30, and 87.7 ps of slew at
  a split buffer's input (5 pins over 60 ps). Since r12 the clock tree stage
  splits tree nets from 45 ps of estimated slew, repeats slow nets with few
  loads, and balances to within 8 ps. From r11's placed database it met the
  check on estimated wires (skew 24.1 ps, slew 59.1 ps), but no routed run
  has used it yet.
- The flow at the head of main therefore differs from run r12's in the clock
  tree and ECO stages, and these changes have not been run through `make
  signoff`.
- Antennas. The kit's technology LEF has no antenna rules and the library no
  diode cell, so the flow runs `check_antennas` after routing but has no
  antenna repair, and the sign-off antenna check has nothing to judge.
- The floorplan check's scan-chain trace follows only direct flop-to-flop
  connections. The scan shift simulation traces through buffers and passed
  on run r12's final netlist.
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
On a clean clone of 6c48b6e with an empty HOME it passed in 19 minutes,
with a place-and-route run sharing the machine.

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
write `runs/signoff.csv` (the copy in `runs/` is run r12's). `ECO_REPAIR=0`
keeps the ECO stage to timing the routed database.
