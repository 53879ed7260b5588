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

The clock tree and global routing of this run were started from this database
and had not finished when this record was written, so whether the overflow
is gone is not yet known.
