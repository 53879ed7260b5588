==================================
r05: fan-out copies and carry-save
==================================

The flow of commit 1a53f59 on the RTL of commit ca0b573, with two lanes. Run
r04 showed two causes behind almost every failing path. Wide control
registers, the solver slice's write-back and MAC controls above all, drove
several hundred loads each, and repair buffered them as linear chains of up to
eleven buffers (about 250 ps before the logic began). The remaining adders were
carry-propagate adds at the end of carry-save trees, which synthesis mapped as
ripple chains, in the matcher's 16-element sums, the scoring lanes' row sums
and squares, and the sampler's multiply.

The RTL now keeps a copy of each such control for every group it drives (at
most about 30 loads a copy, kept apart in synthesis by a keep attribute), folds
the solver elements' operand multiplexers into their one-hot selects, and
passes sum and carry words between stages where a ripple add used to end a
stage. No cycle changed: the bench still measures 33,686 cycles for the
reference frame. Two flow changes came with it. Placement buffers every port,
and repair releases ``scan_en`` and ``test_mode`` from their case analysis
while it buffers nets, since the functional constraints hold them constant and
repair left the 12,710-pin scan enable unbuffered.

.. image:: r05_placed.png
   :width: 600

========================= ============== ============== ============= ============
stage                     r04 WNS (ps)   r05 WNS (ps)   r04 TNS (ps)  r05 TNS (ps)
========================= ============== ============== ============= ============
global placement          -9,957         -3,053         -13,722,841   -2,625,859
after repair              -194           +20            -96,539       0
after detailed placement  -193           +3.2           -99,352       0
========================= ============== ============== ============= ============

Repair met the clock with its 20 ps margin, but the first pass of this run
lost up to 110 ps in detailed placement::

    u_back.lane0.u_score_lane0.rows_q[478]/D    830.82   922.40   -91.58
    ... 14 endpoints, all fed by u_back.lane0.u_score_lane0.coord_q

The coordinate registers are seated in the correspondence SRAMs' channel by
the bit-slice script, so their nets to the lane's multipliers are long, and the
legalizer moved the buffers on them. The detailed placement stage now repairs
setup once more after legalizing (14 endpoints, 2 buffers and 41 resized cells)
and legalizes again, which gave the figures in the table.

Synthesis gave 92,851 cells (93,146 in r04). After placement there are 97,783
cells, 2,078 of them SLVT (2.1%), at 57% of the core. Hold at FF with ideal
clocks is -11.2 ps. Every bit-slice register stands on its site. The worst
path is now a solver partial product::

    Startpoint: u_back.u_solver.g_slice[0].u_slice.g_multiplier[1].multiplicand_q[0]
    Endpoint:   u_back.u_solver.g_slice[0].u_slice.g_multiplier[1].u_multiplier.middle_q[17]
    slack (MET)  3.2

What was not checked at this stage: clock tree, routing and the sign-off run,
which follow in the same run from this database.

Clock tree
----------

The tree was built from this placed database by ``make cts`` at commit 5e74ea6
(LVT buffers BUFx4 to BUFx12, clock wires estimated on M5, clusters of 20
sinks within 40 um). The SRAM clock pins were held off the tree and then hung
on the nearest leaf net of the register tree. Setup and hold were then
repaired at SS and FF with the constraints read again, so that the port
budgets count from the registers' mean clock arrival, and with ``scan_en`` and
``test_mode`` free for the hold repair, so that the scan paths of shift mode
were repaired too::

    cts: before repair   worst slack max -140.88   worst slack min -85.75   tns max -3263.78
    [INFO RSZ-0045] Inserted 418 buffers, 15 to split loads.
    [INFO RSZ-0046] Found 3942 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4515 hold buffers.
    cts: after repair    worst slack max -3.13    worst slack min -0.57    tns max -3.13

The design then holds 105,769 cells at 59% of the core. The own clock-tree
check (``scripts/check_clock_tree.tcl``, TT, placement estimates) misses all
three targets::

    FAIL core_clk/latency: worst 332.3 ps at u_front.u_pos1.u_macro/clk, 25 of 14025 sinks at or above 300.0
    FAIL core_clk/skew: 109.7 ps, 203.3 ps at u_front.u_loader.slot1_position_q[2]/CLK
         to 313.0 ps at u_front.u_match_ctrl.desc_low_ce_q/CLK, against 30.0
    FAIL core_clk/slew: worst 136.3 ps at clkbuf_leaf_10_u_front.u_loader.slot1_clk/A, 112 of 16104 pins at or above 60.0
    PASS apb_clk/skew: 16.4 ps      PASS apb_clk/slew: worst 31.3 ps

The skew lies between branches behind different clock gates, which the tree
builder balances only coarsely, and the SRAMs are late because two descriptor
SRAMs hang on leaf nets whose drivers stand 49 and 54 um away. A dry run on the
r04 database with balanced levels, SLVT buffers and 40 um between trunk
buffers gave a worse tree (163 ps of skew), so those settings were not kept.
The scan shift simulation passed on this database: eight chains of 184 to
2,003 flops, 14,201 flops in all, a 4,070-bit pattern with no error.

Global routing
--------------

``make grt`` on the clock-tree database did not finish: after 75 minutes of
global routing, most of it in the router's extra iterations against overflow,
it was stopped. A diagnostic run of
the same router on the same database, with 15 extra iterations and congestion
allowed, gave the figures below and the map::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              871561        385311           44.21%             3 /  1 / 615
    M3             1189193        569720           47.91%             0 /  6 / 1235
    M4              915360        332040           36.27%             5 /  1 / 1800
    M5              962731        306944           31.88%             1 /  3 / 1274
    M6              704889        205854           29.20%             4 /  1 / 3329
    M7              712471         88231           12.38%             0 /  5 / 989
    Total          5356205       1888100           35.25%            13 / 17 / 9242
    [INFO GRT-0018] Total wirelength: 1320577 um

.. image:: r05_congestion.png
   :width: 600

The map (``flow/congestion_map.py`` on the router's congestion report) shows
the overflow in grid cells, yellow to red, over the macros in grey. Only 35% of
the routing resources are used, but the overflow sits in two rings around the
lower ends of the descriptor channels, between D0 and D2 and between D1 and
D3, and on M5 to M7 over D2. The nets named in the report are the matcher
lanes' element differences and the loader's staging registers. The placer had
filled the 15 um channels with logic around the bit-slice columns, so every
net of those columns and of that logic leaves through the channel's mouth.
The same router found no such overflow around the position and store pairs.

Not met and next
----------------

The run stops at global routing, so it has no detailed routing, DRC, GDS or
sign-off figures, and the clock tree misses its own targets. The placement
now keeps a soft blockage over every SRAM channel, so that only the seated
bit-slice registers and repair buffers stand there; the next run starts from
that floorplan. Hanging each SRAM on a buffer of its own next to its clock
pin would take the SRAMs' 50 um leaf wires out of the clock tree.

The logic checks of the sign-off command were run on the database of the
first pass of this run (``--only size,equiv,rtl,structure,crossings``): size,
equivalence and the RTL comparison passed; structure named three unread APB
inputs and crossings two entries that matched nothing, and both are mended in
the configuration.
