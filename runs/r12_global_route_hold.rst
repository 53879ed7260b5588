=================================================
r12: hold repaired in rounds at global routing
=================================================

Run r12 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone of
commit 8b8d7ca, started with an empty build folder and an empty HOME on 10
threads. It ran in one part, from synthesis to the own checks, in 3 h 49 min
(02:09 to 05:58), with a peak of 39.6 GB in detailed routing. Since r11 it
carries two flow changes: cells are mirrored in a fixed order in the placement
and clock tree stages (ee0b7ce), and the global routing stage repairs hold in
rounds on the rerouted estimate, with a wider slew margin (8b8d7ca). The ECO
stage only timed the routed database (``ECO_REPAIR = 0``).

The run ended SIGNOFF FAIL. Its one failed item is the pending row for
electrical checks, which nothing fails under any more: the slew misses are
closed. Hold at FF improved from -8.2 ps (76 endpoints) to -5.6 ps (20), hold
at TT is met, and setup at SS now misses by 0.44 ps at two endpoints. The own
clock tree check still fails on skew and slew.

Hold at global routing
======================

In r11 the hold repair after global routing reported +5.0 ps, but once its
408 buffers were legalized and rerouted the estimate read -8.1 ps, and
sign-off's fast corner found -8.2 ps on the final layout. The stage now
repairs with an 8 ps margin, legalizes, reroutes, times the rerouted estimate,
and repeats until hold reaches +3 ps, for at most four rounds. A trial on
r11's clock tree database at 8 threads needed two rounds (-0.68 ps after the
first, +7.46 ps after the second, setup +1.30 ps). In r12 one round was
enough:

::

  [INFO RSZ-0046] Found 1850 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1873 hold buffers.
  global_route: hold round 1, worst hold 3.97 ps (target 3 ps)
  global_route: after repair
  worst slack max -2.22
  worst slack min 3.97

The stage's slew and capacitance margin went from 20% to 30%, because the
three pins over the slew limit at sign-off in r11 were within it on the
global routes. One of them, ``_104373_/A``, is an inverter on the net from an
SDFHx1 output that also feeds the next flop's scan input. With the wider
margin the stage buffered 305 nets (626 buffers, r11: 77 nets) and sign-off
found no slew miss. The stage took 53 min (r11: 29 min); the hold repair
with GRT parasitics is single-threaded.

On extracted wires the estimate did not hold. The ECO stage timed the routed
database at hold -8.48 ps (TNS -93.8 ps, 60 endpoints) and sign-off at
-5.6 ps. The worst misses are now at SRAM write-data pins of
``u_front.u_corr0`` and ``u_front.u_desc1`` and at scan inputs of
``u_front.u_skid``, and none of them got a hold buffer at global routing.
The worst path runs from ``u_front.u_builder.query_word_q[17]`` through one
inverter to ``u_front.u_corr0.u_macro/wd_in[17]``, and the SRAM's clock
arrives 30.7 ps after the register's, against its 50 ps hold time:

::

  194.0  194.0   clock network delay (propagated)
  ...
                 261.8   data arrival time
  224.7  224.7   clock network delay (propagated)
   10.0  234.7   clock uncertainty
  -14.5  220.2   clock reconvergence pessimism
   50.0  270.2   library hold time
                  -8.5   slack (VIOLATED)

Where the global route estimate and the extracted wires part for these
endpoints was not traced. On r11's final layout, extraction moved the
registers' clock arrivals at TT by -13.0 +- 3.3 ps (from -26.1 to +2.6 ps)
and the SRAMs' by -19.5 ps against the flow's estimate, so the estimate's
clock skew is off by more than the 3 ps hold target. The ECO stage, which
times the extracted wires, is where these misses are repaired (see the trial
below).

============================== ================== ==================
figure                         r11                r12
============================== ================== ==================
setup after placement          +3.8 ps            +3.8 ps
hold after placement           -15.5 ps           -16.0 ps
setup / hold after the tree    +9.2 / +2.9 ps     +10.8 / +3.9 ps
hold buffers at the tree       5,898              1,217
delay buffers at the tree      1,431              1,424
setup at GRT, before repair    -33.0 ps           -44.0 ps
slew repair at GRT             77 nets            305 nets
hold buffers at GRT            408                1,873
setup / hold at GRT, repaired  -5.2 / -8.1 ps     -2.2 / +4.0 ps
GRT wire, overflow             851,023 um, 0      852,940 um, 0
DRT violations by iteration    28,255 ... 0 (7)   28,114 ... 0 (8)
routed, extracted (ECO stage)  +4.13 / -8.05 ps   -0.44 / -8.48 ps
slew on routed wires           7.1% over          11.8% under the limit
============================== ================== ==================

The tree stage's hold repair put in 1,217 buffers where r11's put in 5,898,
for the same +1.8% of area: the tool chose larger delay cells. Detailed
routing took 1 h 23 min (eight iterations: 28,114, 4,255, 3,064, 67, 3, 2, 2,
0) with a peak of 38.7 GB.

Repeatability
=============

The clock tree stage was run a second time from r12's placed database at 10
threads, outside make: its database is byte-identical to r12's
``4_cts.odb`` (15 min, 2.9 GB). No clock gate was dropped by the tree
builder in r12, so the stage's reconnection of a dropped gate did not act.

Sign-off
========

::

  FAIL  electrical   13 of 14 items passed, 624 s
          fail pending/*: nothing fails under the pending row kirksville_reg:electrical: remove the row
  OPEN  slack        33 of 36 items passed, 633 s
          fail setup/func/SS: -0.000438 ns (at least 0), u_back.u_solver.g_slice[1].u_slice.block_c_select_q[1]$_DFF_P_/QN to u_back.u_solver.g_slice[1].u_slice.g_vector[3].direction_q$_DFFE_PP_/D; 2 of 29232 endpoints miss, by 0.000871 ns in all
          fail hold/func/FF: -0.005588 ns (at least 0), u_front.u_builder.query_word_q[17]$_DFFE_PP_/QN to u_front.u_corr0.u_macro/wd_in[17]; 20 of 29159 endpoints miss, by 0.0189 ns in all
          fail hold/shift/FF: -0.005588 ns (at least 0), u_front.u_builder.query_word_q[17]$_DFFE_PP_/QN to u_front.u_corr0.u_macro/wd_in[17]; 21 of 29167 endpoints miss, by 0.02095 ns in all
  PASS  clocks       16 of 16 items passed, 1730 s
  SIGNOFF FAIL kirksville_reg (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

====== ====== ============== ============= ===================
mode   corner setup (ps)     hold (ps)     r11 setup / hold
====== ====== ============== ============= ===================
func   SS     -0.4 (2)       +11.1         +4.1 / +13.8
func   TT     +143.3         +2.8          +140.1 / -0.3 (1)
func   FF     +197.1         -5.6 (20)     +195.7 / -8.2 (76)
shift  SS     +561.6         +6.1          +561.8 / +1.6
shift  TT     +654.9         +2.4          +655.3 / -0.3 (1)
shift  FF     +706.3         -5.6 (21)     +706.8 / -8.2 (78)
====== ====== ============== ============= ===================

The ECO stage's timing (-0.44 ps setup, -8.48 ps hold) matched sign-off's
setup exactly and was 2.9 ps more pessimistic on hold.

================================== ===================== =====================
item                               r11                   r12
================================== ===================== =====================
clock slew (sign-off)              46.5 ps               49.1 ps, passes
clock skew (sign-off)              38.3 ps               41.1 ps
clock latency at SS (sign-off)     336 ps                338 ps
port register skew (sign-off)      13.4 ps               13.5 ps
slew misses at SS                  3 pins, 342.8 ps      none
DRC                                0 (53,977 markers)    0 (53,978 stock markers)
LVS                                pass                  pass
IR drop                            1.00% (6.3 mV)        1.00% (6.29 mV)
power at SS, workload              66.9 mW               66.9 mW (SRAMs 38.3)
leakage                            3.3 mW                3.3 mW
wire length (sign-off)             680,969 um            682,552 um
placed cells (sign-off)            106,093               108,108
mutants, all and control           30/30, 18/20          30/30, 18/20
================================== ===================== =====================

Layout
======

.. image:: r12_final.png

The final layout without fill, tap and decap cells, each unit in its own
colour (``make picture``). The congestion map at global routing (``make
congestion``) puts the fullest M2 region in the open core south of the
descriptor SRAMs (97% of the tracks in the fullest 4 x 4 region) and M4 to M7
in channel D1/D3, as in r11.

.. image:: r12_congestion.png

Own checks
==========

::

  check_layout: PASS utilization/measured: 22492.3 um2 at the floorplan, 24375.4 um2 in the final layout
  check_layout: PASS slvt: 7012 of 108108 cells, 6.49% against at most 28%
  place_slices: worst distance 0.00 um (none), 0 registers over 2.0 um
  check_clock_tree: PASS core_clk/latency: worst 282.8 ps at u_back.u_solver.g_slice[0].u_slice.trans_select_q[1]$_DFF_P_/CLK, 0 of 14025 sinks at or above 300.0, SRAMs 243.6 to 262.5 ps
  check_clock_tree: FAIL core_clk/skew: 41.7 ps, 241.1 ps at u_front.u_lane1.dist_q[59]$_DFF_P_/CLK to 282.8 ps at u_back.u_solver.g_slice[0].u_slice.trans_select_q[1]$_DFF_P_/CLK, against 30.0
  check_clock_tree: FAIL core_clk/slew: worst 87.7 ps at clksplit_59941/A, 5 of 19066 pins at or above 60.0
  check_frame: PASS reference: frame_cycles 33686 against at most 35000
  scan_shift: PASS (8 chains, 14201 flops, longest 2003, pattern of 4070 bits)
  reset_x: PASS (no control output unknown in 2045 core and 179 APB cycles, s_axis_tready up 31 core cycles after release)
  check_views: PASS in 458 s
  own checks: FAIL: clock_tree

Utilization is 54.2% at the floorplan and 58.7% in the final layout (cells,
taps and macros, fill left out). The frame on the final netlist is sign-off's
gate-level run, 33,686 cycles as on RTL. The hand-off views' check found the
models' input setup equal to the routed timing within 0.01 ps at SS, TT and
FF, and their clock to output within 3.24 ps (590.06 against 593.29 ps at
``s_axis_tready`` at SS).

The clock tree check's misses have the causes found on r11's layout: the
stage balances on estimated wires to a 19.5 ps spread, extraction then
widens it, mostly on long nets high in the tree, and the check takes the
earliest early arrival against the latest late one, which at one corner
without derates adds about 7 ps from the range of the clock pins'
capacitance. Split of slow tree nets starts at 60 ps on the estimate, and a
net with fewer than four loads is never split.

ECO trial on r12's routed database
==================================

After the run, the ECO stage's repair was tried on r12's routed database
outside make, with a 4 ps hold margin, in two sessions split before the
detailed route (8 threads). The repair met its margins on the extracted
wires before routing:

::

  eco: setup -0.44 ps, hold -8.48 ps, slew slack 11.8% of the limit, 0 clock gates without a clock
  [INFO RSZ-0046] Found 300 endpoints with hold violations.
  eco: hold round 1, 0 endpoints under the margin, 0 delay buffers
  worst slack min 4.01
  eco: 1182 cells within 1.0 um of a changed cell
  eco: 284 cells changed, 2154 nets unrouted

Setup repair resized one cell. With a 4 ps margin the stage unrouted 2,154
nets, against 18,839 at r11's 10 ps. The repair took 8 min 40 s. The detailed
route's first iteration left 4,454 violations (21 min) and its second 428
(21 min), and its third stopped at once on two scoring-lane flop pins without
an access point, as r11's had, 43 min in, with a peak of 39.3 GB:

::

  [ERROR DRT-1231] Pin u_back.lane1.u_score_lane1.square_low_q\[43\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_back.lane0.u_score_lane0.product_high_q\[2\]$_DFF_P_/SI does not have access point

The trial's script predates the stage's retry, which now reads every such pin
from the router's log, unroutes the nets of each pin's cell and routes again.
A second trial with the retry, from the same repaired database, repeated the
first exactly (4,454 and 428 violations, the same two pins) and then went on
in the same session:

::

  eco: attempt 1 stopped on u_back.lane1.u_score_lane1.square_low_q\[43\]$_DFF_P_/D without an access point, 3 more nets of u_back.lane1.u_score_lane1.square_low_q\[43\]$_DFF_P_ unrouted
  eco: attempt 1 stopped on u_back.lane0.u_score_lane0.product_high_q\[2\]$_DFF_P_/SI without an access point, 5 more nets of u_back.lane0.u_score_lane0.product_high_q\[2\]$_DFF_P_ unrouted

Its second detailed route had started its pin access when this record was
written, 55 min into the route; whether it routes clean, and in how long, is
not known. Neither cell was changed or unrouted as a row
neighbour. ``square_low_q[43]`` kept the wires of its D net while its clock
leaf net and scan enable net were unrouted, because other cells on those
nets changed. ``product_high_q[2]`` kept all its wires, and a cell one row
below it had an unrouted net. A rerouted net can therefore take the access
of a pin whose own net keeps its old wires, so the retry cannot be replaced
by a wider choice of neighbours alone.

What is open
============

- Hold at FF (-5.6 ps, 20 endpoints in func, 21 in shift) and setup at SS
  (-0.44 ps, 2 endpoints): the ECO stage's repair is off in this run, and
  its trial above met both on extracted wires but did not finish routing.
- The own clock tree check (skew 41.7 ps, slew 87.7 ps at a split buffer's
  input).
- The pending row for electrical checks is stale and is taken out after the
  run; sign-off was not run again.
