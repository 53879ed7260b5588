==================================================
r15: clock skew trim in the ECO stage
==================================================

Commit 460aafb adds a skew trim to the ECO stage (``flow/eco_clock.tcl``,
specification, Timing ECO). In a session of its own at TT, on the routed
database's extracted wires and without derates, it gives every leaf driver of
the core clock whose registers arrive more than 28 ps before the latest
register the next slower flavour, or, where the leaf driver is RVT already,
the buffer that feeds it alone. The flavour swaps for timing then start from
the trimmed tree. No wire changes.

Run r15: clean run of 460aafb
=============================

Run r15 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone
of 460aafb, started at 16:19 with an empty build folder and an empty HOME,
on 10 threads, in one part: 4 h 12 min 43 s (``make exit 0``), peak
resident memory 39.9 GB (detailed routing). For its first two hours run
r13t and a CI run shared the machine. Stage ends: floorplan 16:23,
placement 16:39, clock tree 16:41 to 17:01, global routing 17:58, detailed
routing 19:26 (1 h 28 min, five iterations: 28,414, 4,414, 3,103, 137, 0),
ECO 19:39, then final database, GDS, pictures and views, sign-off to 20:21
and the own checks to 20:35.

Its placed and clock tree databases are byte-identical to r13's. Its global
and detailed routing databases are not (they differ by 76 and 28 bytes in
size; the cause was not looked into), but every printed figure of both
stages equals r13's: global routing setup -32.62 ps and hold -1.99 ps before
repair, 241 SRAM-input cells, -16.91 and +5.87 ps after; 685,796 um of
detailed routes. Its ECO stage printed the same lines as r13t's (skew trim
34.7 to 28.0 ps with 139 swaps, then 10 cells to SLVT and 171 to a slower
flavour, setup +7.58 ps, hold +4.00 ps).

Sign-off: **SIGNOFF PASS**.

::

  PASS  slack        36 of 36 items passed, 520 s
  PASS  mutants      2 of 2 items passed, 641 s
  PASS  gatesim      24 of 24 items passed, 1034 s
  PASS  drc          3 of 3 items passed, 1324 s
  PASS  clocks       16 of 16 items passed, 1584 s
  SIGNOFF PASS kirksville_reg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

====== ====== ============== ============= ===================
mode   corner setup (ps)     hold (ps)     r13 setup / hold
====== ====== ============== ============= ===================
func   SS     +7.6           +13.4         +7.6 / +11.1
func   TT     +144.0         +7.8          +143.8 / +5.2
func   FF     +202.8         +2.3          +203.7 / -0.4 (1)
shift  SS     +564.5         +8.0          +564.5 / +6.0
shift  TT     +657.5         +7.8          +657.5 / +5.2
shift  FF     +708.8         +2.3          +708.8 / -0.4 (1)
====== ====== ============== ============= ===================

The ECO stage's hold (+4.00 ps) was 1.7 ps more optimistic than sign-off's
fast corner (+2.3 ps).

================================== =======================================
item                               r15
================================== =======================================
clock tree at TT, own check        skew 28.0 ps, insertion 291.1 ps, slew 53.0 ps: pass
clock tree, sign-off               slew 46.7 ps at TT (limit 60), skew 27.5 ps, latency 358 ps at SS
port register skew (sign-off)      10.9 ps
hold buffers                       6,515 at the tree, 1,772 and 241 SRAM-input cells at global routing
ECO changes                        139 clock cells and 171 cells for hold to a slower flavour (170 RVT, 35 of them registers; 1 LVT), 10 cells to SLVT for setup, no net rerouted
DRC                                0 (53,988 stock markers)
LVS                                pass
IR drop                            1.00% (6.29 mV on VDD, 6.24 mV on VSS)
power at SS, workload              67.68 mW (SRAMs 38.26, clock 9.59, leakage 3.35)
SLVT share                         6.75% (7,392 of 109,431 cells)
utilization                        54.2% at the floorplan, 59.0% in the final layout
slice registers after the ECO      0.00 um from their sites (none over 2 um)
wire length (sign-off)             685,796 um
mutants, all and control           30/30, 18/20
coverage                           99.5% of lines, 99.2% of branches
================================== =======================================

Own checks: **PASS**.

::

  check_layout: PASS utilization/measured: 22492.3 um2 at the floorplan, 24500.9 um2 in the final layout
  check_layout: PASS slvt: 7392 of 109431 cells, 6.75% against at most 28%
  place_slices: worst distance 0.00 um (none), 0 registers over 2.0 um
  check_clock_tree: PASS core_clk/latency: worst 291.1 ps at u_back.u_solver.g_slice[1].u_slice.g_multiplier[0].b_third_select_q[15]$_DFF_P_/CLK, 0 of 14025 sinks at or above 300.0, SRAMs 262.6 to 279.4 ps
  check_clock_tree: PASS core_clk/skew: 28.0 ps, 263.1 ps at u_back.lane0.u_score_lane0.rows_q[140]$_DFF_P_/CLK to 291.1 ps at u_back.u_solver.g_slice[1].u_slice.g_multiplier[0].b_third_select_q[15]$_DFF_P_/CLK, against 30.0
  check_clock_tree: PASS core_clk/slew: worst 53.0 ps at clkdelay_146/A, 0 of 20248 pins at or above 60.0
  check_frame: PASS reference: frame_cycles 33686 against at most 35000
  scan_shift: PASS (8 chains, 14201 flops, longest 2003, pattern of 4070 bits)
  reset_x: PASS (no control output unknown in 2045 core and 179 APB cycles, s_axis_tready up 31 core cycles after release)
  check_views: PASS timing/SS/output/s_axis_tready: clock to output at 10 fF, 2 arcs, worst difference -3.23 ps at s_axis_tready rise (model 610.20, own 613.43 ps)
  check_views: PASS in 617 s
  own checks: PASS

With sign-off and every own check passing, ``signoff/pending`` is empty
after this run, and ``runs/signoff.csv`` is r15's (``--record``).

The layout picture (``make picture``) and the congestion map of r15 are
byte-identical to r13's files, ``r13_final.png`` and ``r13_congestion.png``,
so they are not committed again. The picture shows the final layout of r15
without fill, tap and decap cells, each unit in its own colour:

.. image:: r13_final.png

The tree builder dropped no clock gate in r15: the clock tree stage's log
has no reconnection line, so its reconnection of a dropped gate did not act,
and the own clock tree check reached all 14,025 core clock sinks from the
clock pin through 21 clock gates.

The worst setup path of r10 on global routes (``u_back.u_ctrl.k_q[1]`` to
``u_back.u_best.best_rot_q``) is not the worst in r15. The worst setup at SS
(+7.6 ps, func) runs in solver slice 1 from ``block_b_select_q[1]`` to
``sum_turn_q``, the path that also led at global routing; two of its cells
(``_139351_`` and ``_165034_``, MAJx2) are among the ECO stage's ten SLVT
swaps.

Cause of the miss that it takes
===============================

Run r13's final layout read 34.7 ps of skew in the own clock tree check
(target 30 ps). A probe of that layout at TT, with sign-off's TT parasitics,
listed every register's clock arrival and the cell that drives its clock net:

- The own check compares the earliest early arrival with the latest late
  one. At one corner and without derates these differ by 5.6 to 9.2 ps
  (median 7.9 ps) at each register, because the kit's pins carry a
  capacitance range and the early arrival takes its low end. The late
  arrivals alone spread 28.9 ps (262.2 to 291.1 ps), the early ones 25.7 ps.
- The latest 31 registers (over 288 ps) hang on one leaf of the gated branch
  of solver slice 1's first multiplier, behind three BUFx4 delay buffers that
  the tree stage put in to balance that branch. Every buffer on that path is
  SLVT, so no flavour swap can make them earlier.
- The earliest (256.4 to 258.2 ps) hang on a few leaf drivers of the
  register tree in the scoring lanes and the formatter, and on two clock
  gate branches. Several of those leaf drivers were LVT already, from the
  tree stage's own slowing of early leaves on estimated wires.

So the trim slows the early end only. On r13's routed database (ECO stage's
own extraction) it ran:

::

  eco_clock: 14025 registers under 795 leaf drivers, 256.4 ps to 291.1 ps, skew 34.7 ps against a target of 28 ps
  eco_clock: round 1, 132 leaf drivers slowed, 0 taken back; 259.0 ps to 291.1 ps, skew 32.1 ps
  eco_clock: round 2, 7 leaf drivers slowed, 0 taken back; 263.1 ps to 291.1 ps, skew 28.0 ps
  eco_clock: 139 swaps; skew 28.0 ps, from 263.1 ps at u_back.lane0.u_score_lane0.rows_q[140]$_DFF_P_/CLK to 291.1 ps at u_back.u_solver.g_slice[1].u_slice.g_multiplier[0].b_third_select_q[15]$_DFF_P_/CLK

The 139 swaps: 87 BUFx8 and 8 BUFx12 from LVT to RVT, 37 BUFx8, 6 BUFx4 and
1 BUFx12 from SLVT to LVT. The first version took only leaf drivers and
stopped at 29.0 ps, held by leaf drivers already at RVT; passing the swap up
a chain that feeds only that leaf reached 28.0 ps. A target of 26 ps took 320
swaps to reach 27.9 ps, held by two RVT leaf drivers that no chain of their
own feeds, so the target stays at 28 ps.

Run r13t: the ECO stage of 460aafb on r13's routed database
===========================================================

Run r13t is ``make signoff FLOW_THREADS=5 SIGNOFF_ARGS="--record -j 5"`` in a
new clone of 460aafb, with an empty HOME and with run r13's build folder
copied in up to detailed routing (its files and stage hashes, taken from run
r13c's folder). The stage hashes up to detailed routing are the same at
460aafb as at 662d545, so make began at the ECO stage. It ran at 5 threads
beside the clean run r15's first stages, from 16:32 to 18:15 (1 h 43 min, of
which sign-off 58 min). It is not a clean run.

The ECO stage, identical in every printed figure to a trial of the same
script at 4 threads outside make:

::

  eco: setup -7.34 ps, hold -2.87 ps, slew slack 6.2% of the limit, 0 clock gates without a clock
  eco: 139 clock tree cells to a slower flavour for skew
  worst slack max -7.34
  worst slack min -2.40
  eco: setup flavour round, 10 endpoints under 2 ps, 10 cells swapped
  eco: hold flavour round, 155 endpoints under 4 ps, 155 cells swapped
  eco: hold flavour round, 16 endpoints under 4 ps, 16 cells swapped
  eco: hold flavour round, 0 endpoints under 4 ps, 0 cells swapped
  eco: after the ECO
  worst slack max 7.58
  worst slack min 4.00

The trim alone took hold from -2.87 to -2.40 ps and left setup where it was.
The hold swaps fell from r13c's 206 to 171 (170 to RVT, 35 of them
registers; 1 to LVT).

Sign-off: SIGNOFF PASS.

::

  PASS  slack        36 of 36 items passed, 746 s
  PASS  clocks       16 of 16 items passed, 2012 s
  PASS  drc          3 of 3 items passed, 3400 s
  PASS  mutants      2 of 2 items passed, 3501 s
  SIGNOFF PASS kirksville_reg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

====== ====== ============== ============= ===================
mode   corner setup (ps)     hold (ps)     r13c setup / hold
====== ====== ============== ============= ===================
func   SS     +7.6           +13.4         +7.6 / +13.4
func   TT     +144.0         +7.8          +143.7 / +8.2
func   FF     +202.8         +2.3          +203.4 / +2.0
shift  SS     +564.5         +8.0          +564.5 / +6.0
shift  TT     +657.5         +7.8          +657.5 / +7.6
shift  FF     +708.8         +2.3          +708.8 / +1.0
====== ====== ============== ============= ===================

================================== ===================== =====================
item                               r13c                  r13t
================================== ===================== =====================
clock skew (sign-off)              37.9 ps               27.5 ps
clock slew (sign-off)              43.7 ps               46.7 ps, passes
clock latency at SS (sign-off)     357 ps                358 ps
port register skew (sign-off)      14.6 ps               10.9 ps
DRC                                0 (53,988 markers)    0 (53,988 stock markers)
LVS                                pass                  pass
IR drop                            1.00%                 1.00% (6.29 mV)
power at SS, workload              67.78 mW              67.68 mW (clock 9.59)
leakage                            3.36 mW               3.35 mW
================================== ===================== =====================

Own checks: PASS.

::

  check_layout: PASS slvt: 7392 of 109431 cells, 6.75% against at most 28%
  place_slices: worst distance 0.00 um (none), 0 registers over 2.0 um
  check_clock_tree: PASS core_clk/latency: worst 291.1 ps at u_back.u_solver.g_slice[1].u_slice.g_multiplier[0].b_third_select_q[15]$_DFF_P_/CLK, 0 of 14025 sinks at or above 300.0, SRAMs 262.6 to 279.4 ps
  check_clock_tree: PASS core_clk/skew: 28.0 ps, 263.1 ps at u_back.lane0.u_score_lane0.rows_q[140]$_DFF_P_/CLK to 291.1 ps at u_back.u_solver.g_slice[1].u_slice.g_multiplier[0].b_third_select_q[15]$_DFF_P_/CLK, against 30.0
  check_clock_tree: PASS core_clk/slew: worst 53.0 ps at clkdelay_146/A, 0 of 20248 pins at or above 60.0
  check_frame: PASS reference: frame_cycles 33686 against at most 35000
  scan_shift: PASS (8 chains, 14201 flops, longest 2003, pattern of 4070 bits)
  reset_x: PASS (no control output unknown in 2045 core and 179 APB cycles, s_axis_tready up 31 core cycles after release)
  check_views: PASS in 511 s
  own checks: PASS

The skew trim's own figure (28.0 ps on the ECO stage's extraction) equals
the own check's on the final layout with sign-off's parasitics. The
hand-off views' check found clock to output within 3.23 ps of the routed
timing, as in r13.
