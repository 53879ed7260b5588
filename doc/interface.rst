========================
kirksville_reg interface
========================

kirksville_reg has two AXI4-Stream ports on ``core_clk``, one for the frame
coming in and one for the result going out, and an APB slave with an
interrupt on ``apb_pclk``. The two clocks are asynchronous. This document gives
what you see at the ports: the formats, the registers, the outcome wherever two
requests meet, and the effect of each reset. The architecture behind it is in
`Specification <specification.rst>`__.

Ports
=====

================= ===== ===== ============ ==========================================================
port              dir   width clock        function
================= ===== ===== ============ ==========================================================
``core_clk``      in    1                  core clock, 1.125 GHz
``core_rst_n``    in    1     ``core_clk`` core reset, active low
``s_axis_tdata``  in    256   ``core_clk`` input beat
``s_axis_tuser``  in    3     ``core_clk`` [1:0] beat type, [2] start-of-frame mark
``s_axis_tlast``  in    1     ``core_clk`` last beat of the frame
``s_axis_tvalid`` in    1     ``core_clk`` input beat valid
``s_axis_tready`` out   1     ``core_clk`` input beat accepted
``m_axis_tdata``  out   128   ``core_clk`` output beat
``m_axis_tlast``  out   1     ``core_clk`` last beat of the result
``m_axis_tvalid`` out   1     ``core_clk`` output beat valid
``m_axis_tready`` in    1     ``core_clk`` output beat accepted
``apb_pclk``      in    1                  APB clock, 100 MHz
``apb_presetn``   in    1     ``apb_pclk`` APB reset, active low
``apb_psel``      in    1     ``apb_pclk`` APB select
``apb_penable``   in    1     ``apb_pclk`` APB enable
``apb_pwrite``    in    1     ``apb_pclk`` APB write
``apb_paddr``     in    12    ``apb_pclk`` byte address
``apb_pwdata``    in    32    ``apb_pclk`` write data
``apb_prdata``    out   32    ``apb_pclk`` read data
``apb_pready``    out   1     ``apb_pclk`` access complete
``apb_pslverr``   out   1     ``apb_pclk`` access error
``irq``           out   1     ``apb_pclk`` interrupt, active high, level
``scan_en``       in    1                  scan shift enable, 0 in functional operation
``test_mode``     in    1                  test mode, 0 in functional operation
``scan_in``       in    8                  scan chain inputs
``scan_out``      out   8                  scan chain outputs, 0 when ``test_mode`` is 0
================= ===== ===== ============ ==========================================================

Every output is driven from a register, through at most one gate.

Input stream
============

A frame is a sequence of beats. Each map entry is a descriptor beat followed by
its position beat, and each query is a descriptor beat followed by its position
beat. Every map beat comes before every query beat. The first beat of a frame
carries the start-of-frame mark (``s_axis_tuser[2]`` = 1), every other beat has
it at 0, and the last beat carries ``s_axis_tlast``. A frame holds at most 512
map entries and 256 queries. The stream follows the AXI4-Stream rules, and gaps
(``s_axis_tvalid`` low) are allowed anywhere.

=================== ================== ===================================================
``s_axis_tuser``    beat               ``s_axis_tdata``
=================== ================== ===================================================
[1:0] = 0           map descriptor     element k (unsigned 8-bit) in bits 8k+7:8k, k = 0 to 31
[1:0] = 1           map position       x in 11:0, y in 23:12, z in 35:24, map ID in 51:36
[1:0] = 2           query descriptor   as a map descriptor
[1:0] = 3           query position     x in 11:0, y in 23:12, z in 35:24
[2]                 start of frame     1 on the first beat of every frame, else 0
=================== ================== ===================================================

Coordinates are signed 12-bit values in units of 0.5 mm. The map ID is an
unsigned 16-bit value. Bits that no field uses are ignored.

Map entries are numbered 0 to M-1 and queries 0 to Q-1 in the order in which
the loader accepts them. Only a descriptor that is followed by its position is
accepted.

``s_axis_tready`` is low at these times:

- From the beat that ends a frame until one cycle after the last beat of that
  frame's result has been accepted.
- During matching, while the query staging registers are full. About four
  query beats are taken per matching pass.
- While the core domain is in reset, and, outside a frame, from a core or APB
  reset until the core holds a full copy of the configuration.

Loader rules
------------

The loader handles each accepted beat by the rules below, in order. Dropped
beats and descriptors are not counted in M or Q.

1. No frame is open and the beat has no start mark. The beat is discarded, and
   ERR_RESYNC is set in the result of the next frame that starts. After a core
   reset no frame is open.
2. No frame is open and the beat has the start mark. The beat starts a frame,
   the configuration snapshot is taken, and the beat is then handled by the
   rules that follow.
3. A position is expected, but the beat is not the position of the same kind
   (including any start-marked beat). The pending descriptor is dropped,
   ERR_ORDER is set, and the beat is handled by rules 4 to 9 as if a
   descriptor were expected.
4. The beat carries the start mark and is not the frame's first beat. ERR_SOF is
   set and the frame ends before this beat. The beat is kept, and once the
   current frame's result has left it is handled by rule 2 as the first beat
   of the next frame.
5. A descriptor is expected and the beat is a position (type 1 or 3). ERR_ORDER
   is set and the beat is dropped.
6. The beat is a map descriptor (type 0) after the frame's first query
   descriptor beat. ERR_ORDER is set and the beat is dropped.
7. The beat is the descriptor of the 513th or a later map entry, or of the 257th
   or a later query. ERR_OVERFLOW is set and the descriptor is dropped. Its
   position beat is dropped too, without a further error. A position is still
   expected, so rule 3 applies to any other beat.
8. The beat is a descriptor with ``s_axis_tlast``. ERR_TLAST is set, the
   descriptor is dropped and the frame ends. ERR_TLAST is also set when rule 6
   or 7 has already dropped the descriptor.
9. ``s_axis_tlast`` on any other beat ends the frame after the beat has been
   handled.

Every frame that starts ends with exactly one result, unless a core reset
aborts it. There is no time-out, so a frame without ``s_axis_tlast`` stays open
until a start-marked beat or a core reset.

Output stream
=============

The result of a frame is two result beats, followed by the correspondence list
when LIST is set in the frame's snapshot and C is above 0. The list has
ceil(C/2) beats. ``m_axis_tlast`` marks the last beat of the result (beat 1
when there is no list). All bits not listed below are 0.

Beat 0
------

========================= ===============================================================
bits                      field
========================= ===============================================================
12(3i+j)+11 : 12(3i+j)    R(i,j), signed 12-bit with 10 fraction bits, i = row, j = column
127                       start-of-result mark, always 1
========================= ===============================================================

Beat 1
------

========== ===================================================================================
bits       field
========== ===================================================================================
13:0       t_x, signed 14-bit, 0.5 mm
27:14      t_y
41:28      t_z
50:42      inlier count of the best model (0 to 256)
58:51      index of the best hypothesis
67:59      C, the number of accepted correspondences (0 to 256)
72         MODEL_FOUND
73         LIST, the snapshot's LIST_ENABLE (the list follows when it is 1 and C is above 0)
74         ERR_ORDER
75         ERR_OVERFLOW
76         ERR_TLAST
77         ERR_SOF
78         ERR_RESYNC
87:79      D, the number of degenerate hypotheses (0 to 256)
========== ===================================================================================

D counts the hypotheses of the frame, out of its budget H, that the solver
flags as degenerate because their triplet repeats an index or is collinear on
either side. Each of them scores 0. D is therefore H when C is below 3 or SEED
is 0, and 0 when H is 0. The value always belongs to the frame whose result
carries it, and the next frame cannot change it while the result is being
sent. Bits 87:79 carry D from release 1.3 on. In release 1.2 they read 0.
List beats carry no D, and their bits 87:79 hold list fields as before.

List beats
----------

List beat b carries correspondence 2b in bits 63:0 and correspondence 2b+1 in
bits 127:64. Correspondences are in ascending query index. When C is odd the
upper half of the last beat is 0.

============ ===============================
bits (half)  field
============ ===============================
7:0          query index
16:8         map index
32:17        map ID
45:33        best descriptor distance
46           valid, 1 for a correspondence
63:47        0
============ ===============================

The stream follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is high it
stays high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the
beat is accepted, unless a core reset is asserted.

The start-of-result mark lets a receiver find the next result after a core
reset has cut one short. Bit 127 is 1 in beat 0 and 0 in every other beat of
a result, list beats included, so a receiver that sees the mark in the middle
of a result drops the partial one and starts again at the marked beat.

Registers
=========

The APB slave decodes ``apb_paddr`` as a byte address. All registers are 32
bits wide, and bits that no field uses read as 0 and ignore writes.

========= ============== ====== ============ =================================================
address   register       access reset value  fields
========= ============== ====== ============ =================================================
0x000     ID             RO     0x4B52020L   [31:16] 0x4B52, [15:8] version 0x02,
                                             [3:0] SCORING_LANES (L)
0x004     CONTROL        RW     0x00000000   [0] LIST_ENABLE
0x008     SEED           RW     0x00000001   [31:0] LFSR seed
0x00C     THRESHOLD      RW     0x00000100   [20:0] inlier threshold on the squared residual
0x010     BUDGET         RW     0x00000080   [8:0] number of hypotheses H
0x014     STATUS         RW1C   0x00000000   [0] DONE, [1] ERROR, [4] ERR_ORDER,
                                             [5] ERR_OVERFLOW, [6] ERR_TLAST, [7] ERR_SOF,
                                             [8] ERR_RESYNC
0x018     IRQ_ENABLE     RW     0x00000000   [0] DONE, [1] ERROR
========= ============== ====== ============ =================================================

The ID reset value ends in the lane count, 0x4B520202 at two lanes. Version
0x02 identifies release 1.3 and later. Release 1.2 reads version 0x01
(0x4B520102 at two lanes).

A write to BUDGET takes ``apb_pwdata`` as a 32-bit unsigned value, and a value
above 256 is stored as 256. The value read back is the value stored.

STATUS collects the events of finished frames. DONE is set at the end of every
frame, ERROR when any ERR flag was set in it, and each sticky ERR bit with its
flag. Writing 1 to a bit clears it, and writing 0 leaves it unchanged.

``irq`` is a register that holds the OR of STATUS[1:0] AND IRQ_ENABLE[1:0], so
it follows a change of either one ``apb_pclk`` cycle later.

Access timing and errors
------------------------

``apb_prdata`` and ``apb_pslverr`` are registered in the setup phase, and
``apb_pready`` comes from a register. A write takes effect at the edge that
ends its setup phase. A read, and a write to ID, STATUS, IRQ_ENABLE or an
unmapped address, completes in its first access cycle with no wait state. A
write to CONTROL, SEED, THRESHOLD or BUDGET waits until the core
holds the written value (see `Configuration`_). The wait depends on the phase
of the two clocks and is not fixed. It is at most 16 ``apb_pclk`` cycles plus
12 ``core_clk`` cycles.

An address other than the seven above, including one with ``apb_paddr[1:0]``
not 0, is unmapped. A read of it returns 0 with ``apb_pslverr`` = 1, and a write
is ignored with ``apb_pslverr`` = 1. A write to ID is ignored with
``apb_pslverr`` = 1. Every other access completes with ``apb_pslverr`` = 0.

Configuration
=============

CONTROL, SEED, THRESHOLD and BUDGET are held in the APB domain and copied into
the core as one word (LIST_ENABLE, SEED, THRESHOLD, BUDGET), so the core never
holds part of a write. A write to one of them completes only when the core
holds the written value. From three ``apb_pclk`` cycles after the core's
internal reset is asserted, or after the APB domain's internal reset is
released if that is later, until the core's release has reached the APB side,
a configuration write completes with no wait state, and one that is waiting
then completes. The core pulls a full copy of the configuration when its reset ends.

The core copies its configuration into a snapshot when it accepts a frame's
start-marked first beat, and the frame uses only that snapshot. As a result:

- A write that completes before a frame's first beat is accepted is used by
  that frame.
- A write whose setup phase comes after a frame's first beat is accepted is
  used from the next frame on.
- A write that is in progress when the first beat is accepted may be used by
  that frame or from the next one. The order is free, because the core can
  hold the new value up to about four ``apb_pclk`` cycles before the write
  completes.

For a beat kept by loader rule 4 the snapshot is taken when the beat is
handled, once the earlier result has left and the core holds a configuration
copy.

You can therefore write the configuration at any time. To make sure that a
frame uses a value, let the write complete before you send the frame.

Events
------

When the last beat of a frame's result has been accepted, the core sends an
event (DONE and the frame's ERR flags) to the APB side, which ORs it into
STATUS within two ``core_clk`` cycles plus four ``apb_pclk`` cycles, when no
earlier event is in flight. DONE is never set before the result has left. If a
frame ends while the previous frame's event is still in flight, the two events
are merged, so DONE is set once and the flags are ORed. You cannot count frames
by DONE.

Special cases
=============

============================ ==================================================================
case                         result
============================ ==================================================================
M = 0                        No query is accepted, C = 0, no model.
M = 1                        Every query is accepted, because the second distance is never valid.
Q = 0                        C = 0, no model.
odd Q                        The last matching pass has one query, and the result is as for
                             any other Q.
C below 3                    Every hypothesis is degenerate and scores 0, no model, D = H.
                             The list is sent when LIST is set and C is above 0.
H = 0                        No hypothesis is drawn or scored, no model, D = 0.
H above 256 (as written)     Stored and used as 256.
SEED = 0                     The LFSR stays at 0, every index is 0, and every hypothesis is
                             degenerate, so there is no model and D = H. The value is legal.
no model                     R = identity (1024 on the diagonal, 0 elsewhere), t = 0, count 0,
                             hypothesis index 0, MODEL_FOUND = 0. C, D, LIST, the flags and
                             the list are as usual.
============================ ==================================================================

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - A configuration write and a frame's first beat
     - The write is used by the frame when it completes before the first beat
       is accepted, and from the next frame when its setup phase comes after.
       For a write in progress at that moment the order is free (see
       `Configuration`_).
   * - A configuration write while a frame runs
     - The write completes normally. The running frame keeps its snapshot.
   * - A read of a configuration register while a frame runs
     - Returns the value last stored, which need not be the one the running
       frame uses.
   * - ``m_axis_tready`` low while a result is offered
     - The beat is held until it is accepted, for any length of time. The next
       frame's first beat is not accepted and the event is not sent until the
       last beat of the result has been accepted.
   * - A protocol error in mid-frame
     - Handled by the loader rules. Only ERR_TLAST and ERR_SOF end the frame.
       The frame still ends with a result that carries the flags, and its event
       sets them in STATUS.
   * - A STATUS write that clears a bit, in the same ``apb_pclk`` cycle as an
       event that sets it
     - The set wins and the bit stays 1.
   * - Two events before the first has reached STATUS
     - Merged, as under `Events`_.
   * - A core reset and an input or output transfer
     - See `Resets`_. No beat is accepted or offered while the core domain is
       in reset.
   * - An APB reset and an APB access
     - ``apb_pready`` stays low while the APB domain is in reset. An access
       still presented when the reset ends is then completed against the reset
       registers.
   * - A core reset and a configuration write
     - The write completes with no wait state once the APB side sees the reset
       (see `Configuration`_), and the value reaches the core in the full copy
       that it pulls after its reset.
   * - Either reset and an event in flight
     - The event may be lost. Whether it reaches STATUS is not specified.

Resets
======

Both resets are synchronized in their own domain, for assertion as well as
release. The domain's internal reset is asserted at the second or third rising
edge of its clock after the raw reset is asserted, and released at the second
or third edge after the raw reset is released. Outputs therefore change only at
clock edges. A transfer that completes before the internal reset is asserted is
handled normally and then lost with the frame that a core reset aborts. While a
domain is in reset, its control outputs are 0 (``s_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tlast`` for the core, ``apb_pready``,
``apb_pslverr`` and ``irq`` for APB), and ``m_axis_tdata`` and ``apb_prdata``
carry no meaning. Each clock must run while its reset is asserted. Either
clock may stop outside its reset. Transfers between the domains then wait for
it, and nothing is lost.

Minimum length
--------------

========================== ========================= =========================
reset                      ``core_clk`` cycles       ``apb_pclk`` cycles
========================== ========================= =========================
``core_rst_n`` alone       at least 48               at least 4
``apb_presetn`` alone      at least 48               at least 4
both together              at least 48 for each      at least 4 for each
========================== ========================= =========================

Both conditions hold together, with both clocks running. The two clocks may
have any ratio, each at or below its rated frequency. At the nominal clocks
48 ``core_clk`` cycles (42.6 ns) are the longer. The length is chosen so that
both sides of every crossing are idle before either reset ends. When both
resets are asserted they can start and end in any order.

Core reset alone
----------------

- The frame in progress is aborted. It produces no result and no event, and
  STATUS does not change. A result being sent stops where it is, without
  ``m_axis_tlast``, and the next result starts with beat 0. The D of that next
  result counts only the hypotheses of its frame. A beat kept by loader rule 4
  is lost with the reset.
- After the reset no frame is open, so the loader discards beats until a
  start-marked one, and that frame reports ERR_RESYNC if any beat was
  discarded. A beat discarded before the reset sets no flag after it.
- ``s_axis_tready`` rises only after the core has pulled a full copy of the
  configuration from the APB registers.
- The APB registers keep their values and the APB slave keeps working. A
  configuration write completes as given under `Configuration`_, and ``irq``
  follows STATUS as usual.
  An event still in flight may be lost.

APB reset alone
---------------

- The registers return to their reset values, STATUS is 0 and ``irq`` is low.
  ``apb_pready`` stays low until the APB domain is out of reset.
- A running frame carries on with its snapshot. Its beats are accepted and its
  result is sent, but its event may be lost while the core sees the APB domain
  in reset.
- The core drops its configuration copy and pulls a new one from the reset
  registers when the APB reset ends. Until it has the copy it starts no
  frame, not even from a beat kept by loader rule 4, so the next frame uses
  the reset values or values written after the reset.

Both resets together
--------------------

The frame in progress is aborted with no result and no event, every register
returns to its reset value, and ``irq`` is low. When both resets have ended,
the core pulls the reset configuration and then raises ``s_axis_tready``.

First access after a reset
--------------------------

An access presented in the first cycle after a raw reset is released is held,
not lost. An APB access completes once the APB domain is out of reset. An input
beat is accepted once the core is out of reset and, outside a frame, holds a
configuration copy.
No reset sets a STATUS or interrupt bit.
