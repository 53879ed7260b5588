=========================================
r06: soft blockages in the SRAM channels
=========================================

The flow of commit 3ba7c04, on the RTL of run r05 (ca0b573). Run r05 stopped
at global routing with its overflow around the mouths of the two descriptor
channels, where the placer had packed logic among the bit-slice columns. This
run adds a soft placement blockage over the channel of every SRAM pair, so that
global placement leaves the channels to the seated bit-slice registers and to
the buffers that repair adds.

.. image:: r06_placed.png
   :width: 600

========================= ============== ==============
stage                     r05            r06
========================= ============== ==============
global placement WNS      -3,053 ps      -5,320 ps
after repair              +20 ps, TNS 0  +20 ps, TNS 0
after detailed placement  +3.2 ps, TNS 0 +8.5 ps, TNS 0
hold at FF, ideal clocks  -11.2 ps       -8.5 ps
cells after placement     97,783         97,586
SLVT share                2.1%           2.3%
========================= ============== ==============

Global placement starts further from the clock, because the logic that fed
the slice columns now stands outside the channels, but repair closes it as
before, and every bit-slice register stands on its site. The picture shows
the channels hatched by their blockages, with only the slice columns in their
lower parts.

Clock tree and global routing
-----------------------------

``make cts`` gave setup +1.1 ps (TNS 0) and hold -0.6 ps at FF after repair,
with 3,612 hold buffers (4,515 in r05), at 59% of the core. A diagnostic run of
the global router on this clock-tree database, as in r05 (15 extra iterations,
congestion allowed), went through two rounds: after the first the router
dropped the non-default rule of a clock net and started again. Its final
report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              871373        391278           44.90%             1 /  0 /  5
    M3             1189193        597576           50.25%             0 /  1 / 12
    M4              915360        342472           37.41%             2 /  0 / 175
    M5              962731        332845           34.57%             0 /  1 / 15
    M6              704889        209188           29.68%             2 /  0 / 740
    M7              712471         89230           12.52%             0 /  2 / 17
    Total          5356017       1962589           36.64%             5 /  4 / 964

.. image:: r06_congestion.png
   :width: 600

The overflow fell from 9,242 to 964, and the channel mouths are clear. What is
left lies on M6 over D2 and D1, the SRAMs east of each descriptor channel,
where the wires to the bit-slice columns cross the macros. The flow's own
``make grt`` was still running when this record was written, and detailed
routing has not started, so no DRC, GDS or sign-off figure exists for this run.
