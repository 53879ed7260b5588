============================
kirksville_reg specification
============================

kirksville_reg is the registration engine of the scanner's relocalization
processor. It matches the descriptors of a scanner frame against a stored
submap and estimates the rigid transform between the two point sets by RANSAC.
The block is a flat ASAP7 hard macro with one level, ``kirksville_reg``,
clocked at 1.125 GHz (888 ps). A frame arrives on a 256-bit AXI4-Stream from
the NoC router, and the result leaves on a 128-bit AXI4-Stream to the pose
tracker. You program it over APB on a 100 MHz clock that is asynchronous to the
core clock. Every result is bit-exact against the Python reference model in
``model/``.

The ports, stream formats, register map and the behaviour at the ports under
errors, conflicts and resets are given in `Interface <interface.rst>`__. The
solver's algorithm, number formats, cycle table and accuracy are given in
`Solver <solver.rst>`__.

Frame flow
==========

A frame passes through four phases in order, and frames never overlap.

1. Load. Each map entry (a descriptor beat, then a position beat) is written to
   the descriptor and position SRAMs, one beat a cycle.
2. Match. Queries are matched two at a time, one in each matcher lane. A pass
   streams entries 0 to M-1 from the descriptor SRAMs, one entry a cycle, and
   both lanes compare their query with that entry. The next two queries are
   staged while a pass runs, so passes follow each other without a bubble.
   Accepted pairs are written to the correspondence store in query order.
3. Hypothesize and score. Hypotheses are scored in groups of L, one in each
   scoring lane. A scoring pass first reads the 3L triplet words of the next
   group and then streams correspondences 0 to C-1, and every lane tests its
   hypothesis against each of them. The solver computes group g+1 while group g
   is scored.
4. Report. The best model is sent, followed by the correspondence list when the
   list is enabled.

Frame time
----------

The frame time is measured from the first input beat accepted to the last
output beat accepted. For Q queries, M map entries, C accepted correspondences,
H hypotheses and L scoring lanes it is at most::

    2M + ceil(Q/2)*max(M, 4) + (3L + 240) + ceil(H/L)*(3L + max(C, 242)) + 40

plus C cycles when the list is sent, because each listed correspondence takes
one store read. With H = 0 the first group's term is not spent. The terms are
the map load, the matching passes, the fetch and solve of the first group, the
scoring passes, and the pipeline fill and drain with the two result beats. A
pass is never shorter than four cycles because the next two queries arrive as
four input beats. The solver is hidden behind scoring whenever C is at least
242.

The reference workload is Q = 256, M = 128, every query accepted (C = 256),
H = 128 and L = 2.

=============================== ===================== ==========
term                            reference workload    cycles
=============================== ===================== ==========
map load                        2 x 128                   256
matching passes                 128 x 128              16,384
first group                     3 x 2 + 240               246
scoring passes                  64 x (6 + 256)         16,768
fill, drain and result                                     40
frame without the list                                 33,694
list                            256                       256
frame with the list                                    33,950
=============================== ===================== ==========

At 888 ps the reference frame takes about 29.9 us. The requirements' simpler
estimate, Q x M / 2 + H x C / L, gives 32,768 cycles. The 926 cycles more are
the map load (256), the triplet reads of every group (384), the first group
(246) and the fill and drain (40).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - unit
     - function
     - state
   * - input skid and loader
     - two-entry skid behind a registered ``s_axis_tready``, beat decode,
       SRAM writes, query staging
     - 2 beats, staging for 2 queries (2 x 300 bits)
   * - descriptor store
     - four ``fakeram_256x128`` (D0 to D3)
     - 128 Kbit
   * - position store
     - two ``fakeram_256x64`` (P0, P1)
     - 32 Kbit
   * - matcher lanes (2)
     - query register, per-element absolute difference, 32-element sum,
       top-two update
     - query (256 + 36 + 8 bits), distance, sum and carry words
   * - correspondence builder
     - reads P at each accepted best index at the end of a pass and writes one
       store word per accepted query
     -
   * - correspondence store
     - two ``fakeram_256x64`` side by side (C0, C1), read and written at one
       address
     - 256 x 128 bits
   * - sampler
     - 32-bit Galois LFSR and multiply-high index mapping
     - 32 bits
   * - solver
     - one sequencer and one datapath slice per scoring lane
     - one hypothesis per slice
   * - scoring lanes (L)
     - transform, residual, squared distance, inlier counter
     - hypothesis, coordinates, count
   * - best model
     - highest count, ties to the lower hypothesis index
     - one model
   * - output formatter
     - result beats, list packing, two-entry skid behind a registered
       ``m_axis_tready``
     - 2 beats
   * - APB registers
     - configuration, status and interrupt in the APB domain
     -
   * - crossings
     - four-phase handshakes for the configuration and the events
     -

D0 holds elements 0 to 15 of entries 0 to 255 and D2 the same elements of
entries 256 to 511. D1 and D3 hold elements 16 to 31 in the same way. P0 holds
the positions of entries 0 to 255 and P1 those of entries 256 to 511, each word
carrying x, y, z and the map ID. Coordinates are signed 12-bit values in units
of 0.5 mm throughout.

Each correspondence store word is 128 bits, C1 in the upper half and C0 in the
lower half.

====== ================ ===========================================
half   bits (in half)   field
====== ================ ===========================================
C0     11:0             query x
C0     23:12            query y
C0     35:24            query z
C0     43:36            query index
C0     56:44            best distance
C1     11:0             map x
C1     23:12            map y
C1     35:24            map z
C1     51:36            map ID
C1     60:52            map index
====== ================ ===========================================

All other bits are written as 0.

Stage timing budget
===================

At SS, 0.63 V and 100 C a core stage has about 665 ps for logic and wire.

============================================= ==========
item                                          ps
============================================= ==========
clock period                                        888
setup uncertainty                                   -27
5% derate on data and unshared clock paths          -53
clock to output of ``SDFHx1`` at SS                 -85
setup, including the scan multiplexer               -25
clock skew                                          -30
left for logic and wire                             668
============================================= ==========

The derate is 5% of about 750 ps of data path (clock to output plus logic),
which is 37 ps, plus 5% of about 300 ps of unshared launch and capture clock
path, which is 15 ps. The 668 ps that are left are rounded down to 665 ps.

A stage holds at most one 12 x 6 partial product, or one 20-bit carry-propagate
add with a multiplexer, or one CORDIC iteration. Placement showed that a 12 x 6
product with its own carry-propagate add takes about 840 ps at SS, so the
scoring lanes reduce each product to sum and carry rows in one stage and add
them in the next. The matcher's half-lane sums, the scoring lanes' row sums and
sums of squares and the sampler's multiply cross a stage boundary as sum and
carry words in the same way. Every SRAM output is registered with at most a 2:1
multiplexer in front, and every SRAM input is driven straight from a register.
The SRAM clock-to-output time is 218 ps in the kit's only timing view, which is
typical (0.7 V, 25 C). Sign-off adds a 10% derate, about 240 ps, but the SRAMs'
behaviour at SS is not modelled, so every SRAM path figure is an estimate. A
wire that crosses the die gets its own register stage. Placed timing at SS,
with scan flops, clock gates, derates and uncertainty, must come within 5% of
the period (44 ps) before routing starts.

LVT is the base flavour. Timing repair swaps cells to SLVT where a path needs
it, and the share must stay under 28% of cells.

Matcher
=======

Each matcher lane holds one query. Query pair k (queries 2k and 2k+1) is
matched in pass k, lane 0 taking query 2k and lane 1 query 2k+1 when it exists.

===== ==========================================================================
stage work
===== ==========================================================================
M0    entry address register drives the SRAM address, D0 and D1 (or D2 and D3)
      enabled together
M1    SRAM read, 2:1 bank select, descriptor registers
M2    absolute difference per element for both lanes, distance registers
      (8 bits per element)
M3    16 elements per half lane reduced to a sum word and a carry word,
      both registered (12 bits each)
M4    the four words of a lane compressed to two and added (one 13-bit add),
      distance register with its entry index
M5    top-two update (one-cycle loop)
===== ==========================================================================

The distance is the sum over the 32 elements of the absolute difference,
between 0 and 8,160. For each entry with distance d and index i the lane
updates its best and second distances as follows.

- If the best is not valid or d is below the best, the old best becomes the
  second (with its valid bit) and d becomes the best with index i.
- Otherwise, if the second is not valid or d is below the second, d becomes the
  second.

An equal distance never replaces the best, so the lower index wins a tie. At
the end of the pass the match is accepted when the best is valid and either
the second is not valid or ``5*best < 4*second``. With one entry the second
stays invalid and the match is accepted. With no entries no query is accepted.

The lane keeps its query's position (36 bits) and index (8 bits) until the
builder has written the correspondence, because the staging registers are
refilled early in the next pass.

No carry leaves bit 11 of a half lane's words, because each word is at most
the half's sum (16 x 255 = 4,080). The four words of a lane therefore add to
the distance exactly, and the only carry-propagate add of the sum is the one
in M4.

Transform convention
====================

Every unit uses one convention: a map point is R times the query point plus t.
With p the query position and q the map position, the residual of a
correspondence is ``r = R*p + t - q``. R is row-major with nine signed 12-bit
elements and 10 fraction bits, and t has three signed 14-bit elements in units
of 0.5 mm.

Sampler
=======

The sampler is a 32-bit Galois LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1, in the right-shifting Galois form that is shown in
"Desenvolvimento de um Sistema em Chip de processamento online para Manutenção
Inteligente", section 5.4.2. One step is::

    out = s[0]
    s   = s >> 1
    if out: s = s ^ 0x80200003

The LFSR is loaded with the snapshot's SEED at the start of each frame and does
not advance before the first draw. A draw advances it 32 steps in one cycle and
maps the upper 16 bits to an index in [0, C) by multiply-high, rounded down::

    index = (s[31:16] * C) >> 16

Hypothesis h (0 to H-1) takes draws 3h, 3h+1 and 3h+2 as its triplet.

In hardware the LFSR register is loaded in every cycle in which the scoring
control is idle, with the snapshot's SEED already advanced by one draw. The
first draw of a frame, which falls in the last idle cycle, finds that value in
place, so the seed multiplexer is driven from the registered phase and not
from the end of matching. Every later draw advances the register from its own
value. The indices are the same as with a seed loaded at the frame start.

The multiply-high takes two cycles after a draw. The first forms the two byte
slices s[31:24] x C and s[23:16] x C as sum and carry words and joins three
of the four. The second compresses the rest to two words and makes one
carry-propagate add, whose bits 23 to 16 are the index. The decision to draw
the next group's triplets comes from a budget compare that is registered one
cycle earlier, which keeps the compare off the LFSR's load enable.

Solver
======

The solver turns each triplet into a hypothesis (R, t) and flags degenerate
triplets (a repeated index, or a collinear triplet on either side). It has one
datapath slice per scoring lane, all run in lockstep by one sequencer, and a
group of L hypotheses is ready at most 240 cycles after its triplets are read.
That latency is the 240 in the frame-time formula. See `Solver <solver.rst>`__
for the algorithm, formats, cycle table and accuracy.

Scoring
=======

Each scoring lane holds one hypothesis and tests it against one correspondence
a cycle.

===== ==========================================================================
stage work
===== ==========================================================================
S0    correspondence address
S1    SRAM read into each lane's coordinate registers
S2    nine products R(i,j) * p(j), each split into two 12 x 6 halves, and each
      half reduced to a sum row and a carry row
S3    sum and carry rows added into the two halves, with the rounding constant
      512 added into the low half
S4    integer part of each rounded product taken as two parts and a carry,
      each row summed with t and -q in carry-save form, the low four bits
      added, row sum and carry words registered
S5    row sum and carry words added, each component limited to +-2047
S6    three squares of the limited components, split and reduced as in S2
S7    sum and carry rows added into the two halves of each square
S8    the six half squares and the inverted threshold compressed to a sum and
      a carry word, carry generate and propagate of six 4-bit groups registered
S9    group carries resolved into the sign of the margin, inlier flag
S10   inlier counter (one-cycle loop)
===== ==========================================================================

Each product is a signed 24-bit value with 10 fraction bits and is rounded on
its own, ``(x + 512) >> 10`` with an arithmetic shift, before the three rounded
products of a row are summed. Rounding the row sum instead gives different
inlier decisions near the threshold. The lane never adds up a product on its
own. With the product split as high x 64 + low and 512 already in the low
half, the rounded value is high[17:4] + low[17:10] plus the carry out of
high[3:0] + low[9:6], and these three terms enter the row sum directly.

A correspondence is an inlier when ``r_x^2 + r_y^2 + r_z^2 <= THRESHOLD``. The
threshold is a 21-bit field, so it is at most 2,097,151, which is below
2047^2 = 4,190,209. A component that reaches the limit therefore always fails
the test, and limiting never changes a decision. Three limited squares sum to
at most 12,570,627, which fits in 24 bits. The lane does not form the sum
itself. It adds the inverted threshold to the squares in 25 bits, which gives
the margin s - THRESHOLD - 1, and the correspondence is an inlier exactly when
the margin is negative. Only the sign bit of the margin is resolved.

The count of a hypothesis is its number of inliers over all C correspondences
(0 to 256). A degenerate hypothesis occupies its lane slot, scores 0 and counts
against the budget H (0 to 256).

Best model
----------

Hypotheses are scored in index order. A count replaces the best model only
when it is strictly greater, so a tie goes to the lower hypothesis index. A
model is found when the best count is above 0. If no model is found the result
carries R = I, t = 0, a count of 0 and hypothesis index 0, as given in
`Interface <interface.rst>`__ with the other special cases (H = 0, C below 3 and
a zero seed).

When scoring of a frame begins, only the best count and hypothesis index are
cleared. R and t sit behind their own clock gate and are written only when a
hypothesis replaces the best. While the best count is 0 the best model shows
R = I and t = 0 in their place. A hypothesis replaces the best only with a
count of at least 1, so a count of 0 always means that no model was found.

Degenerate count
----------------

The RANSAC control keeps D, the number of degenerate hypotheses of the frame
(kirksville_reg interface, section Beat 1), in a 9-bit register
(``degenerate_count_q``). The register is cleared when matching ends, by the
strobe that also clears the best count and index. In the cycle in which a
group enters the scoring lanes, the number of its lanes whose hypothesis lies
within the budget H and is flagged by its solver slice (a repeated index, or
a collinear triplet on either side) is registered (``degenerate_step_q``), and
the count adds it in the next cycle. The budget compare and a 9-bit add in
one cycle missed the period by about 40 ps on the layout's estimate. The
report starts many cycles after the last group has entered the lanes, so the
extra cycle never shows at the port. The output formatter takes the register
straight into bits 87:79 of result beat 1. The count adds no cycle to the
frame.

The special cases come out of the same rule.

- With H = 0 the control goes from the end of matching straight to the
  report. No group loads, so D stays at the 0 that the end of matching left.
- With H = 256 and two lanes, both lanes of all 128 groups lie within the
  budget. With three lanes the last group holds hypothesis 255 in lane 0, and
  lanes 1 and 2 lie outside the budget and are not counted. D is at most 256,
  which fits the 9 bits.
- With C below 3 every index is below C, so the three draws of a triplet take
  at most two values and always repeat one. The sampler's repeat flag then
  marks every hypothesis, and D = H. With C = 0 every index is 0.
- With SEED = 0 the LFSR stays at 0, every index is 0, and the repeat flag
  again marks every hypothesis.
- Back-to-back frames do not disturb D. The register holds its value from the
  last group until the next frame's matching ends, and that can only happen
  after the last beat of the result has been accepted, because the loader
  handles no beat of the next frame before then. A start-marked beat that
  ends a frame early (ERR_SOF) is accepted at once, but it is kept and
  handled only once the result has left. The formatter therefore needs no
  copy of D.
- A core reset clears the register in any phase, together with the rest of the
  frame state. The aborted frame sends no result, and the next frame counts
  from 0.

The count is a load-enabled register on the ungated core clock, like the
frame sizes that the RANSAC control captures. No existing gate fits a count
that loads for each group and clears when matching ends. The hypothesis gates
of the scoring lanes and the candidate gate of the best model open for each
group but not when matching ends, and with H = 0 no group loads at all, so a count
cleared through them would keep the previous frame's value. A lane's
coordinate gate is closed exactly while the lane holds a degenerate hypothesis.
The gates of the best model open when matching ends and when a hypothesis
replaces the best, so they miss most of the increments. A gate of its own
would save little on eleven flops.

Scoring lanes and size
======================

The parameter ``SCORING_LANES`` (1 to 3, default 2) sets the scoring lanes and
the solver slices together, so a group of L hypotheses is always solved in one
solver latency. The value is read back in the ID register.

The requirements estimate 50,000 cells at two lanes, about 8,000 for each
scoring lane and 7,000 for each solver slice. The plan sets the value, after
the first synthesis, to the one whose cell count is nearest 50,000.

====== ================ ================ ===================
L      cells (estimate) reference frame  cells (synthesized)
====== ================ ================ ===================
1      35,000           50,075 cycles    58,156
2      50,000           33,694 cycles    97,724
3      65,000           28,324 cycles    136,873
====== ================ ================ ===================

The synthesized counts are from the project's synthesis script at SS in LVT,
ABC buffers included. Each added lane with its solver slice costs about 39,500
cells, of which the solver slice is about 30,000 (its twenty CORDIC element
updates and three multipliers), four times the estimate.

The design is kept at two lanes. One lane comes nearest 50,000 cells, but its
reference frame of about 50,075 cycles misses the specification's limit of
35,000 cycles, while three lanes exceed the specification's size ceiling of
100,000 cells. The design is neither shrunk nor padded toward the estimate.

The planned size is therefore corrected to about 93,000 cells at two lanes.
Sign-off counts 92,843 cells in run r10's netlist, after the flow has removed
the ABC buffers, and each solver slice is about 25,000 of them. The size check
of sign-off passes at that count, and the README keeps the planned and the
measured size side by side.

Clocks and modes
================

============ ============== ============================================ =========
SDC clock    port           ``func``                                     ``shift``
============ ============== ============================================ =========
``core_clk`` ``core_clk``   888 ps, uncertainty 27 ps setup, 10 ps hold  10 ns
``apb_clk``  ``apb_pclk``   10 ns                                        10 ns
============ ============== ============================================ =========

The two clocks are asynchronous. In ``func`` mode ``scan_en`` and
``test_mode`` are 0. In ``shift`` mode both are 1 by case analysis and both
clocks run at 100 MHz. Setup is signed off at SS, 0.63 V and 100 C, and hold at
SS and FF. Cells and nets carry 5% derates, and the SRAMs carry 10% because
their only timing view is typical.

Every crossing between the domains is a four-phase request and acknowledge
handshake through two-stage synchronizers (``kr_sync``), whose idle state is
the reset state of both sides. The APB side sends the configuration as one
63-bit word (LIST_ENABLE, SEED, THRESHOLD, BUDGET), and the core takes a
snapshot of it when a frame starts. At the end of each frame the core holds an
event (DONE and the error flags) until the APB side acknowledges it. Events
that finish while one is in flight are merged.

Resets
======

``core_rst_n`` and ``apb_presetn`` are raw active-low inputs. Each is
synchronized in its own domain by ``kr_reset_sync``, two plain flip-flops
without an asynchronous clear, and the inverted output of the second is the
domain's active-high synchronous reset. Assertion and release are both
synchronous, so no output changes between clock edges, and each clock must run
while its reset is asserted. Every other flip-flop has a synchronous reset from
its own domain or no reset (datapath registers).

Each domain also sees the other's reset through a synchronizer, and its
crossing flops are held idle while either domain is in reset. ``s_axis_tready``,
``m_axis_tvalid`` and ``apb_pready`` are gated by their own domain's reset, so
no port completes a transfer while the logic behind it is in reset. No reset
sets a status or interrupt bit.

A core reset alone aborts the frame, and the core pulls a full copy of the
configuration before it accepts a beat again. An APB reset alone restores the
register defaults and holds ``irq`` low, and a running frame finishes with its
snapshot. Both resets together clear the whole block, and the core pulls the
default configuration once both have ended. A reset must be asserted for at least 48 ``core_clk`` cycles and at
least 4 ``apb_pclk`` cycles, with both clocks running. Within that time each
domain resets its own logic (two synchronizer cycles and one more) and the
other domain's synchronizer sees the reset, so both sides of every crossing are
idle before either reset ends. At the nominal clocks the 48 core cycles
(42.6 ns) are the longer of the two. The behaviour of each reset at the ports
is given in `Interface <interface.rst>`__.

Scan and clock gating
=====================

The design has full scan with eight chains. Chains 0 to 6 are on ``core_clk``
and chain 7 on ``apb_clk``. They are stitched by location after global
placement, and stitched again in the same ports, lengths and segments once the
clock tree is built, so that consecutive flops share a leaf of the tree
wherever they can. A shift path between two flops of one leaf meets hold with
no delay cell, and a crossing from one leaf to another is chosen where the
capture clock arrives at most 8 ps after the launch clock. Stitched before the
tree only, the chains in run r15 crossed leaves at 8,575 of their 14,201
links, and 4,820 of the run's 8,528 hold cells sat on shift paths. On r15's
tree the second stitch left 824 crossings, and the hold repair after it found
1,729 endpoints under its margin instead of 4,584. Each synchronizer is stitched
as a fixed segment, first stage then second, and no chain ends on a first
stage. Each ``scan_out`` bit is ANDed with ``test_mode``, so it is constant in
``func`` mode. ASAP7 scan flops have no asynchronous reset, which is why every
reset in the design is synchronous, including the reset synchronizers.

Clock gates (``ICGx1_ASAP7_75t_L`` behind ``kr_clock_gate``) sit on every
enabled register bank: query, staging, descriptor, hypothesis, the coordinate
registers of each scoring lane, solver slices, best model and the configuration
snapshot. The degenerate count has no gate (see Degenerate count). A scoring
lane's coordinate gate is open while the lane holds a hypothesis that is within
the budget and not degenerate. Each lane has its own
gate, so synthesis keeps each lane's coordinate register apart instead of
merging it with the other lanes' copies. The best model has one gate for its
count and index and one for R and t. ``test_mode`` drives the test enable of
every gate, so all gated clocks run during scan. A register behind a gate
either has no reset or its gate enable includes the reset.

Floorplan
=========

The outline is fixed at RTL freeze: the die is 253.80 x 170.64 um (43,308 um2)
and the core is 249.48 x 166.32 um (4,620 sites by 616 rows), with its origin
at (2.16, 2.16) um. The 2.16 um margin keeps the grid's straps clear of the
pins. The core was sized from the synthesized netlist for a rectangle 1.5 times
as wide as tall in which cells, taps and macros fill 54% of the core. The SRAM
area comes from the abstract views (16.72 um wide, 84 um or 42 um tall).

================================= ===================================
item                              area
================================= ===================================
four ``fakeram_256x128``          4 x 16.72 x 84 = 5,618 um2
four ``fakeram_256x64``           4 x 16.72 x 42 = 2,809 um2
standard cells with scan flops    13,877 um2
about 6,150 taps                  about 180 um2
total                             about 22,480 um2
core                              41,494 um2 (54.2%)
================================= ===================================

The outline is set in ``flow/floorplan.mk`` and no longer follows the netlist,
so a netlist change shows up as a change of the utilization that the floorplan
stage reports. The plan assumed 5,200 um2 of cells and a core of about
194 x 130 um; the design synthesized to about 2.7 times that cell area.

Keep-out
--------

The keep-out K is 20 x 20 um, centered at a third of the die's width and half
its height, which puts it at x 74.59 to 94.59 and y 75.32 to 95.32 um. It
carries a hard placement blockage and routing blockages on M1 to M4, and is
reserved for the chip's process and thermal monitor.

Macros
------

Every SRAM has all its pins on one vertical edge in M4, so macros stand in R0
or MY only, in pairs whose pins face a shared channel at least 15 um wide. At
the real outline every channel is 30 um wide, so that the descriptor channels
hold the matcher datapath of their half as well as its slice columns. An
84 um macro always spans mid-height, so the descriptor SRAMs stand beside K,
never across it, and no SRAM stands above or below a descriptor SRAM. A macro
sits flush with the core edge or at least 14 um from it, so that every row
gets taps.

The macros stand as below, in die coordinates. The
contents are those that the plan gives each region. Apart from the seated
bit slices, the placer decides where logic lands.

=================================== ================ ============= ====================================================
region                              x (um)           y (um)        contents
=================================== ================ ============= ====================================================
D0 MY, west channel, D2 R0          2.2-18.9,        84.5-168.5    low-half descriptor register, low halves of both
                                    18.9-48.9,                     lanes' query and distance registers, low sum and
                                    48.9-65.6                      carry words
around K                            65.6-103.6       75.3-168.5    top-two units, match control
D1 MY, east channel, D3 R0          103.6-120.3,     84.5-168.5    the same for the high halves
                                    120.3-150.3,
                                    150.3-167.0
south strip                         2.2-188.2        2.2-84.5      input skid, loader and query staging (west), solver
                                                                   slices (middle), APB registers, crossings and
                                                                   sampler (east)
P0 MY, channel, P1 R0               188.2-204.9,     126.5-168.5   correspondence builder below the channel
                                    204.9-234.9,
                                    234.9-251.6
C0 MY, channel, C1 R0               188.2-204.9,     2.2-44.2      coordinate registers of every scoring lane
                                    204.9-234.9,
                                    234.9-251.6
east middle                         167.0-251.6      44.2-126.5    scoring lanes, best model, output skid
=================================== ================ ============= ====================================================

Splitting each descriptor into halves held by two pairs of SRAMs turns the
256-bit fan-out to both lanes into two local 128-bit fan-outs, one on each side
of K. Only the partial sums cross K, as the 12-bit sum and carry words of each
half lane, on M5 and above. The write data for the high halves and the
positions cross the die on M5 to M7 with one register stage. The position and
correspondence SRAMs face each other across the east middle, where the builder
reads one pair and writes the other, and the scoring lanes read the second.

Bit slices
----------

A Python script on OpenDB places the slice registers by their netlist names,
so it survives resynthesis and ECOs. Bit i of the descriptor, query and
distance registers stands in its channel at the height of the ``rd_out`` pin
that feeds it, one column per register. The coordinate registers stand in the
C channel in the same way, and the hypothesis registers in columns next to
their multipliers. The script seats the registers as fixed cells before
global placement, so that the placer draws each slice's logic into the
channel beside it, and runs again after global placement and after every
repair. A check then reports each register's distance from its site, which
must not exceed 2 um. The position and correspondence channels carry a soft
placement blockage, and the descriptor channels are open to the placer.

Pins
----

The input stream's pins are placed on the free 46 um of the west edge below
D0, and the output stream's pins on the free 46 um of the east edge between C1
and P1, in M4 and M6. One 46 um edge offers about 958 M4 tracks at 48 nm and
718 M6 tracks at 64 nm, against 262 input pins and 131 output pins. The APB,
interrupt, scan, clock and reset pins are on the south edge, with
``core_clk`` near x = W/2, scan to the west of it and APB and ``irq`` to the
east.

Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry power. The grid has rails on M1
and M2, straps on M5 (vertical) and M6 (horizontal), vertical M7 straps that
carry M8 down to M6, and M8 and M9 straps. The M9 stripes are the block's power
pins. M6 and M8 are both horizontal, so the M7 straps are what join the upper
and lower grids. The SRAMs join the grid by M5 straps over their M4 supply
pins.

Static IR drop must stay within 3% per rail at SS, which is 18.9 mV of the
0.63 V supply. The analysis assumes 2.0 mW for each 256x128 SRAM and 1.2 mW for
each 256x64 SRAM, 12.8 mW in all, so the IR-drop result is an estimate.

Clock tree
==========

The core clock tree is built from the south pin to the registers and the SRAM
clock pins alike. The SRAM clock pins are held off the tree while it is built,
and each SRAM then gets a branch of its own, tapped from the register tree
three levels above the registers and ending in a buffer beside its clock pin.
The tree buffers are SLVT, except for the leaf drivers that the stage and the
ECO stage slow by flavour, and the delay cells in front of early leaves, as
below.

============================= ================================
target                        value
============================= ================================
skew                          under 30 ps
insertion delay               under 300 ps
slew at every clock tree pin  under 60 ps
============================= ================================

The targets are measured at TT on the final layout by the project's clock
tree check. The stage balances on estimated wires, and extracted wires widen
the spread most on long, slow nets high in the tree, so a tree net whose
slew at SS reaches 45 ps on the estimate is split into groups, and a slow net
with fewer than four loads gets a repeater halfway to each far load. The
stage balances the registers to within 8 ps of the latest, because the check
compares the earliest early arrival with the latest late one, which at one
corner differ by about 7 ps through the range of the clock pins'
capacitance. Each early leaf gets the slowest delay cell that does not carry
its registers past the latest: the kit's hold cells HB4xp67 to HB1xp67 in
LVT (about 45, 35, 26 and 15 ps on the stage's balancing arrival) or a BUFx2
in SLVT (about 9 ps), and the stage measures each cell's delay again after
every round. The latest registers sit about 290 ps into the tree, and most
leaves arrive 30 to 60 ps earlier, so the delay cells are the tree's largest
group of cells. In run r15 the stage used 1,949 SLVT BUFx4 buffers of about
15 ps each, which drew 3.5 mW of the 29.4 mW that the block draws outside its
SRAMs. In a trial of the stage on r15's placed database the cells above took
1,174 cells to balance the same tree, to within 13.8 ps instead of 17.7 ps.
The ECO stage then trims the skew on the extracted wires of the
routed database (see Timing ECO). The constraints set no clock-path transition limit, so slew at the
other corners is judged only by the sign-off command's slew check. The APB
clock tree is small and local, because the APB registers and the APB side of
the crossings sit together in the east of the south strip.

The tree builder moves each clock gate next to the registers that it drives
and tells its sinks apart by clock pin position. The coordinate registers of
the two scoring lanes stand in neighbouring bit-slice columns, so the builder
can put both lanes' coordinate gates on one spot and connect only one of
them. The clock-tree stage therefore connects a gate left without a clock to
the clock net of the gate on its spot, and stops if there is none. Holding
the gates in place avoids the drop, but nearly triples the builder's
balancing delay buffers on the core clock, against an insertion delay that is
already close to its target.

Tie cells. Synthesis maps each constant to one tie cell for the whole block,
and the tie-low net drives 34 write-data pins of the four SRAMs in the east
half (``u_front.u_corr0``, ``u_corr1``, ``u_pos0``, ``u_pos1``) and six register
inputs of the scoring lanes, from one TIELOx1 in the south-west corner.
Repair leaves tie nets alone, and in run r16 the six register pins read
401 ps of slew against the 320 ps limit after routing. Before its repair,
the clock tree stage's repair step therefore gives every load of a tie net
that lies more than 20 um from each tie cell of the net a tie cell of its
own at its pin, which the loads within 20 um of it share, taking loads in
name order, and removes a tie cell left without loads; detailed placement
then legalizes the new cells. On run r16's database five TIELOx1 cells,
one beside each SRAM's pins and one beside the six registers, took the 40
loads, and the first cell was removed.

Timing ECO
==========

The ECO stage times the routed database on extracted wires, setup at SS and
hold at FF, trims the core clock's skew, and repairs what misses in two steps.

Skew trim. In a session of its own at TT, on the same extracted wires and
without derates, as the clock tree check measures, the stage takes every leaf
driver of the core clock whose registers arrive more than 28 ps (the 30 ps
target less 2 ps) before the latest register, and gives it the next slower
flavour (SLVT to LVT, LVT to RVT). A leaf driver that is RVT already passes
the swap to the buffer that feeds it alone, where the tree has one. A swap
that makes the leaf's registers the latest of the tree, or leaves them over
50 ps of clock-pin slew, is taken back. Where that chain has no slower
flavour left either, the nearest buffer up the tree that has one takes the
next slower flavour although it feeds other leaves too, one such buffer at a
time, and keeps it only where no register of the clock then arrives later
than the latest before and neither a register's clock-pin slew nor the
slew at a pin that the buffer drives passes 50 ps. (In run r16 the
trim stopped at 32.0 ps, because its earliest registers hung on a partial
leaf's delay buffer that was RVT already and shared its leaf buffer with
another group.) Rounds go on until the skew is within
28 ps or no leaf is left to slow. The latest registers cannot be made earlier
this way, since the buffers above them are SLVT already. The swaps keep every
wire, and the flavour swaps for timing below start from the trimmed tree. In
run r15, 139 swaps took the skew from 34.7 ps to 28.0 ps, which the clock tree
check then measured on the final layout.

1. Flavour swaps, which need no new routing. The SLVT, LVT and RVT cells of
   one function and size have the same outline and pin shapes, and differ
   only in their threshold implant layers, which the kit's layout rules ask
   only not to overlap. For each endpoint that misses setup by less than a
   4 ps margin (2 ps above the sign-off target of 2 ps; in run r16, with a
   2 ps margin, the swaps stopped at +2.1 ps and sign-off read +2.07 ps), the cell with the largest stage delay on its worst data path
   takes the next faster flavour, if the hold slack through it stays above
   10 ps. For each endpoint under the 5 ps hold margin, the cell with the
   largest stage delay on its worst data path takes the next slower flavour,
   if the setup slack through it stays above 20 ps. The launching clock's
   tree is never swapped. Rounds go on until no endpoint is under its margin
   or no cell is left to swap.
2. With full repair only (``ECO_REPAIR = full``): driver upsizing for slew,
   delay buffers for the hold misses that are left and setup repair, then a
   detailed route of the changed nets, of their cells' row neighbours' nets
   (up to 8 pins, no clock net), and of the nets of every cell whose pin the
   router finds without an access point.

Hold repair in the clock tree and global routing stages places the kit's
delay cells HB1xp67 to HB4xp67 in LVT, which every other repair leaves out.
An HB4xp67 gives about 35 ps at FF in the area of a BUFx3, where the BUFx2
that repair chose before gives about 12 ps, so one cell does the work of
about three. On r15's tree without the second stitch, repair put in 3,816
HB4xp67 cells where it had put in 6,515 BUFx2 cells.

RVT cells are placed only by the hold swaps: every earlier stage keeps them
out. The final database, the stream-out, the hand-off views and the own
checks read the RVT libraries too, at FF the one that sign-off reads
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120``). An SRAM write-data pin asks
50 ps of hold, and the SRAM clock pins sit about 30 ps after the registers
that feed them, so a register and one inverter in front of such a pin are
the paths that miss hold by a few picoseconds after detailed routing. The
global routing stage therefore gives the SRAM inputs a hold margin of their
own: every SRAM input under 16 ps of hold on the global routes, with more than
60 ps of setup slack, gets an HB4xp67 delay cell beside its pin ahead of the
stage's hold rounds (241 inputs in run r13).

RTL freeze
==========

The RTL is frozen at commit ca0b573, the RTL of runs r05 to r07. The RTL
changes that the placed and routed runs called for (the fan-out copies of the
wide control registers, the carry-save words between stages and the
``m_axis_tlast`` hold) are in it, and coverage of 90% of lines and branches
runs in CI. A later change to ``rtl/`` needs a reason from a timing or
sign-off report, a review finding or a failing test, named in its commit
message.

One change has been made since the freeze. A frame of a single start-marked
descriptor beat with ``s_axis_tlast``, sent as the first frame after a core
reset, gave its result twice with BUDGET at 0 (two result beats 0), against
the rule that every frame that starts ends with exactly one result. The
matcher controller no longer signals the end of matching in a frame's first
cycle. The bench's ``reset_stream`` run found the fault and checks the fix.
Runs r05 to r10 are of the RTL before this change.
