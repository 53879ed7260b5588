=============
Design review
=============

Before design work started, the plan was reviewed against the requirements by
working concrete cases through it: ordinary frames, limits, errors and mode
changes, and the area, pin, timing, clock and power budgets. Each fault below
was shown with a failing case, and the plan was fixed before the RTL was
written. Rows R1 to R17 come from that review. Rows S1 to S4 are later cases
that changed the architecture and were reviewed in the same way. Rows E1 to E6
come from the review of release 1.3's change, the degenerate-hypothesis count
in result beat 1, and of its plan as an ECO on release 1.2's final database.
That review worked the count through H = 0 and 256, C below 3, SEED = 0, one to
three lanes and back-to-back frames without finding a fault, so those rows
concern the ECO's mechanics and budgets. Release 1.3 is laid out by a full run
of the patched sources instead (runs r19 and r20, with equal figures), so
rows E1, E4, E5 and E6 name what covers them in those runs, and the ECO trial on release 1.2's database is
recorded in ``runs/r17e_eco_trial.rst``. Rows P1 to P3 are faults at release
1.2's ports, found after its release and mended in release 1.3.

The testbench runs named below are those of the top-level testbench. The
placement run is the flow through global placement with its placed timing and
congestion, and the sign-off run is ``make signoff`` on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Two shared solver contexts of 250 cycles give one hypothesis per 125
       cycles. At L = 3 and C = 256 a scoring pass takes 265 cycles while its
       three hypotheses need about 375, so the reference frame takes 33,000 to
       38,000 cycles instead of 28,185. At L = 2 and C = 128 each group waits
       about 114 cycles.
     - One solver slice per scoring lane, all in lockstep under one sequencer,
       with a group latency of at most 240 cycles. The frame-time formula uses
       ``3L + max(C, 242)`` per group.
     - workload (frame cycles against the formula), list (a frame with C about
       Q/2)
   * - R2
     - serious
     - Three unrolled CORDIC vectoring iterations in one stage are three
       dependent 20-bit additions. One takes 300 to 450 ps at SS in LVT, so a
       stage needs 900 to 1,350 ps against about 665 ps.
     - One iteration a cycle. The vectorings use double rotations, so each
       direction bit drives the single rotations one cycle later.
     - placement run (placed timing at SS with the solver's worst paths)
   * - R3
     - serious
     - The squares took 12-bit operands, but a residual can reach about 13,800.
       With R = I, t = 0, p = (2047, 0, 0) and q = (-2048, 0, 0) the residual
       4,095 wraps to -1, squares to 1 and counts as an inlier.
     - Each residual component is limited to +-2047. The threshold is a 21-bit
       field below 2047^2, so the limit never changes a decision, and the sum
       of squares fits in 24 bits.
     - residual (THRESHOLD at its field maximum, bit-exact against the model)
   * - R4
     - serious
     - Rounding the row sum and rounding each product disagree. Row
       (724, 724, 0) with p = (100, 100, 0) gives 142 by products and 141 by
       the sum, which flips decisions near the threshold.
     - Each product is rounded half up to an integer before the three are
       summed.
     - model unit test of this case, residual (bit-exact inlier counts)
   * - R5
     - serious
     - The query position left the staging registers when the next pair was
       staged, about 4 cycles into a pass, but the builder writes the
       correspondence about 132 cycles later. Every correspondence carried the
       next pair's position.
     - Each matcher lane keeps its query's position and index until its
       correspondence is written.
     - list (distinct query positions, list compared with the model)
   * - R6
     - serious
     - A synchronous-reset ``s_axis_tready`` stays 1 until the edge after
       ``core_rst_n`` falls, so the loader takes a beat while in reset.
       ``m_axis_tvalid`` hands out a beat the same way. An APB access in the
       first cycle after ``apb_presetn`` rises completes against logic that the
       synchronizer still holds in reset.
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are gated by the
       synchronized reset. The APB slave holds ``apb_pready`` low until its
       logic is out of reset, then completes the access.
     - reset_stream, apb (an access in the first cycle after each reset)
   * - R7
     - serious
     - Toggle crossings lose state when one side resets. A core reset after an
       odd number of configuration writes leaves the default seed in the core
       while APB reads back the programmed one. A core reset after a finished
       frame flips the done toggle and raises DONE and ``irq`` for an aborted
       frame. An APB reset does the same from the other side.
     - Four-phase handshakes whose idle state is the reset state of both
       sides, held idle while either domain is in reset. After a core reset
       the core pulls a full configuration copy before it takes a beat. No
       reset sets a status or interrupt bit.
     - reset_cdc (each reset in every cycle of a configuration and an event
       transfer), reset_min
   * - R8
     - serious
     - Stitching by location orders the two stages of each synchronizer at
       random, so a first stage can feed another flop's scan input or end a
       chain. The crossing check rejects this, and all five synchronizers come
       out right in about one run in 32.
     - Each synchronizer is stitched as a fixed segment, first stage then
       second, and no chain ends on a first stage.
     - sign-off run (crossings on the stitched netlist), scan shift simulation
       through every chain
   * - R9
     - serious
     - M6 and M8 are both horizontal. Without M7 straps the M9 power pins reach
       the lower grid only where an M8 strap lies over an M6 strap, so the grid
       is not joined and the grid check fails.
     - Vertical M7 straps, with cut pitches set for the M6 to M7 and M8 to M9
       vias and a resistance set on M8 and M9.
     - sign-off run (power grid and static IR drop)
   * - R10
     - serious
     - 5 ns input delay and 5 ns output delay on the 10 ns APB clock leave no
       time for a path from ``apb_paddr`` through the read multiplexer to
       ``apb_prdata``, or from ``apb_penable`` to ``apb_pready``.
     - ``apb_prdata`` and ``apb_pslverr`` are registered in the setup phase,
       and ``apb_pready`` comes from a register.
     - sign-off run (timing in ``func`` mode at every corner)
   * - R11
     - serious
     - With P1 under D1 the core had to be 126 um tall before halos, while the
       54% outline gives 126 to 130 um. D0 flush on the west edge blocked the
       M4 input pins above it.
     - No SRAM stands above or below a descriptor SRAM. The position pair
       sits flush north-east and the correspondence pair flush south-east.
       Pins use only the free parts of the west and east edges.
     - CI floorplan check (macros, pin sides, tap rows, keep-out), placement
       run (congestion at global route)
   * - R12
     - minor
     - ``scan_out`` was driven by functional flops in ``func`` mode with no
       budget, so CI fails on an unconstrained output.
     - Each ``scan_out`` bit is ANDed with ``test_mode``, so it is constant in
       ``func`` mode.
     - CI check for unconstrained endpoints, sign-off run
   * - R13
     - minor
     - The list takes one store read per correspondence, so it costs C cycles,
       not C/2. The fixed term missed the first group's fetch and solve, about
       246 cycles.
     - The formula is revised. The reference frame takes about 33,690 cycles,
       or 33,950 with the list.
     - workload, list (both against the formula)
   * - R14
     - minor
     - Behind a registered ``m_axis_tready`` a one-entry output skid cannot
       tell whether its beat was taken, so it loses a beat or runs at half
       rate.
     - Two-entry skids on both streams.
     - backpressure (random back-pressure on the output and gaps on the input,
       against the model)
   * - R15
     - minor
     - A second distance of "infinity" coded as 8,191 rejects a one-entry
       submap whose best distance is 6,553 or more.
     - The second distance has a valid bit.
     - small (one entry and a distant query)
   * - R16
     - minor
     - The stage budget assumed 60 ps clock to output and 20 ps skew, but
       ``SDFHx1`` gives 69 to 85 ps at SS and the tree target is 30 ps.
     - The budget is revised to about 665 ps a stage.
     - placement run (placed timing at SS)
   * - R17
     - minor
     - A zero seed locks the LFSR at zero, and H = 0 is undefined. With M below
       4 a pass is limited by the four input beats of the next two queries.
     - The interface defines both values. The formula uses ``max(M, 4)``.
     - small (zero seed, H = 0, M = 1)
   * - S1
     - serious
     - After a core reset in mid-frame the loader took the tail of the aborted
       frame as a new frame. A core reset between the two result beats left
       the pose tracker with a packet that never got ``m_axis_tlast``.
     - A start-of-frame mark in ``s_axis_tuser[2]`` and a start-of-result mark
       in bit 127 of beat 0. After a reset the loader discards beats until a
       marked one.
     - reset_stream, errors
   * - S2
     - serious
     - The direction of the transform was not defined, so the solver, the
       scoring lanes and the model could each take R and t the other way
       round.
     - One convention everywhere: map point = R * query point + t.
     - bit-exact comparison with the model in every testbench run, solver unit
       tests
   * - S3
     - serious
     - An asynchronous reset assertion changed the handshake outputs between
       clock edges, so a transfer could be seen as complete on one side and
       not on the other.
     - Reset assertion is synchronized too, and the added cycles are included
       in the minimum reset length.
     - reset_stream, and a check in every run that ``s_axis_tready``,
       ``m_axis_tvalid``, ``apb_pready`` and ``irq`` change only at their
       clock's rising edge
   * - S4
     - minor
     - When a configuration write met a frame start it was not defined which
       configuration the frame used.
     - ``s_axis_tready`` is low from ``s_axis_tlast`` until the result has
       left, the snapshot is taken at the frame's first beat, and a
       configuration write completes only once the core holds the value.
     - apb
   * - E1
     - serious
     - Release 1.2 cannot be promised to rebuild byte for byte. ``pin_access``
       at the start of global routing numbers access classes in the order in
       which its threads finish, and a second global route of r17's clock tree
       database gave a database 72 bytes longer with the same figures, so every
       later database may differ from r17's, the final one included.
     - Byte identity is required up to the clock tree repair database, and from
       global routing on r17's printed figures and identical dumps in name
       order. The ECO's frozen start is the final database of the same run.
     - run r18's record (part 1 rebuilt release 1.2 with databases
       byte-identical to r17's through the clock tree repair and equal dumps
       after it)
   * - E2
     - serious
     - Chain 7 is the APB clock's chain (184 flops), and chains 0 to 6 hold 2,002
       or 2,003 flops each. The count's drivers sit beside the APB band, so a
       nearest-chain or shortest-chain rule picks chain 7. Shift timing between
       the clocks is a false path, so sign-off passes while a tester's shift
       is corrupted.
     - New core flops go only into the core clock's chains 0 to 6, and the scan
       table's lengths and inversions are brought up to date.
     - scan shift simulation through all eight chains of run r20's final
       netlist, whose flow stitches each clock's flops into its own chains,
       and the scan chain table of its hand-off views
   * - E3
     - serious
     - No existing clock gate can hold a count that loads for each hypothesis
       group and clears at the frame start. The hypothesis and candidate gates
       have no frame-start clear, the coordinate gate is closed exactly for
       degenerate hypotheses, and the best-model gates miss the increments.
       With H = 0 no group loads, so a count cleared through the hypothesis
       gate would keep the previous frame's value.
     - The count is a load-enabled register on an ungated leaf, clocked in the
       layout as the patched RTL clocks it, and the specification says why it
       has no gate.
     - the ECO level's testbench: runs small and limits, each with an H = 0
       frame right after frames with D of 255 and 256, reset_stream with a
       core reset in each phase of a frame, and the bit-exact comparison of D
       in every run
   * - E4
     - serious
     - A 90-minute ECO stage has no room for two routing rounds. One detailed
       routing iteration of r12's ECO trial took 21 minutes, and r17's ECO
       stage without routing took 18 minutes.
     - One detailed route. Delay cells and buffers go in before it, on the
       global routing estimate with a margin, and only flavour swaps repair
       timing after it. The stage's bound is 2 hours.
     - trial r17e's stage times. A full run has no such stage.
   * - E5
     - serious
     - Upsizing a start cell that abuts its neighbour makes detailed placement
       move it, which fails the frozen placement check, and locking it leaves
       an overlap.
     - A start cell is resized only where the larger cell fits in its own place
       (a flavour swap always does), and elsewhere a new cell does the work.
     - trial r17e (no start cell moved). A full run has no start cells.
   * - E6
     - minor
     - Without ``logic`` among the kept items nothing checks that the unchanged
       part still equals release 1.2. A skew trim after the ECO would change
       tree cells and fail the frozen clock tree item. CI would run no mutants
       or coverage on the changed RTL.
     - CI runs the patched level's testbench, coverage and mutants, and the
       early sign-off run on its placed design. In a full run the final
       netlist is proved equal to the patched RTL's synthesized netlist.
     - CI, and sign-off's equiv and rtl checks in runs r19 and r20
   * - P1
     - serious
     - An APB address with ``apb_paddr[1:0]`` not 0 acted as its aligned
       register. A read of 0x001 returned the ID with ``apb_pslverr`` 0, and a
       write to 0x00B changed SEED. The unread-input allow for the two bits
       had hidden it from sign-off's structure check.
     - An address with ``apb_paddr[1:0]`` not 0 is unmapped, and the two bits
       left the allow.
     - apb_misaligned (each register at offsets 1 to 3), sign-off's structure
       check
   * - P2
     - serious
     - During an APB reset ``s_axis_tready`` stayed low for a running frame,
       because the input port waited for the configuration copy at every
       beat. A frame's second half waited out the whole reset.
     - The port waits for the copy only outside a frame.
     - apb_reset_stream (the second half through a 5,000-cycle APB reset)
   * - P3
     - serious
     - A beat kept by loader rule 4 started its frame on the configuration
       from before an APB reset, because the loader started a frame without
       looking at the copy, and the kept beat had passed the port's wait
       before the reset.
     - The loader starts a frame only while the core holds a copy.
     - kept_beat_reset (the earlier result released inside and after an APB
       reset, and configuration written while it is held)
