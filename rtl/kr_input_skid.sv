// Input stream skid

module kr_input_skid (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic [255:0] s_axis_tdata,
    input  logic [2:0]   s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    input  logic         cfg_valid,
    input  logic         frame_release,

    output logic         head_valid,
    output logic [255:0] head_data,
    output logic [1:0]   head_type,
    output logic         head_mark,
    output logic         head_last,
    input  logic         pop
);

    logic         ready_q;
    logic         head_full_q;
    logic         spare_full_q;
    logic [7:0]   select_q;
    logic         active_q;
    logic         end_seen_q;
    logic         double_end_q;
    logic [1:0]   ends_q;

    logic [255:0] head_data_q;
    logic [1:0]   head_type_q;
    logic         head_mark_q;
    logic         head_last_q;
    logic [255:0] spare_data_q;
    logic [1:0]   spare_type_q;
    logic         spare_mark_q;
    logic         spare_last_q;

    logic         push;
    logic         port_mark;
    logic         port_ends;
    logic [1:0]   ends_released;
    logic         room_left;
    logic         push_fills;
    logic         spare_fill;
    logic         ready_base;
    logic         ready_kept;
    logic         ready_ended;
    logic         ready_next;
    logic         head_keep;
    logic         head_full_next;
    logic         spare_full_next;
    logic         head_enable;
    logic         spare_enable;
    logic         head_clk;
    logic         spare_clk;

    assign s_axis_tready = ready_q & ~rst;
    assign push = s_axis_tvalid & s_axis_tready;
    assign port_mark = s_axis_tuser[2];

    // Find frame ends at the port
    // Inside a frame a marked beat or tlast ends it. Outside, only a marked beat with
    // tlast does. A marked beat with tlast inside a frame ends two frames.
    assign port_ends = (port_mark & s_axis_tlast) | (active_q & (port_mark | s_axis_tlast));

    // Fold the reset into the state terms
    // push is low in reset, so these flops clear without a reset multiplexer on the
    // port paths.
    always_ff @(posedge clk) begin
        active_q <= active_q ? ~((push & s_axis_tlast) | rst) : (push & port_mark & ~s_axis_tlast);
        end_seen_q <= push & port_ends;
        double_end_q <= push & port_mark & s_axis_tlast & active_q;
    end

    // Count frame ends not yet released
    // The count is updated a cycle after the beat, and end_seen_q holds the ready low
    // in between, so the port terms stay out of the adder.
    assign ends_released = (frame_release && ends_q != 2'd0) ? ends_q - 2'd1 : ends_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            ends_q <= 2'd0;
        end else begin
            ends_q <= ends_released + {1'b0, end_seen_q} + {1'b0, double_end_q};
        end
    end

    // Track the head and spare entries
    // The loader always reads the head register. A beat that arrives while the head
    // stays full waits in the spare, which moves into the head on the next pop.
    assign head_keep = ~pop | spare_full_q;
    assign spare_fill = push & head_full_q & head_keep;
    assign head_full_next = push | (head_full_q & head_keep & ~rst);
    assign spare_full_next = spare_fill | (spare_full_q & ~pop & ~rst);

    always_ff @(posedge clk) begin
        head_full_q <= head_full_next;
        spare_full_q <= spare_full_next;
    end

    // Copy the spare flag per 32-bit group of the head multiplexers
    // Each copy runs the spare_full_q update on its own output, so no two copies
    // share their input nets and flat synthesis keeps all eight instead of merging
    // them into one flop with the full fanout.
    for (genvar group = 0; group < 8; group++) begin : g_select
        always_ff @(posedge clk) begin
            select_q[group] <= spare_fill | (select_q[group] & ~pop & ~rst);
        end
    end

    // Register the ready
    // The three candidates come from state alone, so ready_next is a single OAI221 of
    // the port terms. tvalid passes one gate, and tlast or the mark pass two.
    assign room_left = ~(head_full_q & spare_full_q) | pop;
    assign push_fills = (head_full_q ^ spare_full_q) & ~pop;
    assign ready_base = ~rst & cfg_valid & room_left & ~end_seen_q & (ends_released == 2'd0);
    assign ready_kept = ready_base & ~(s_axis_tready & push_fills);
    assign ready_ended = ready_base & ~s_axis_tready;
    assign ready_next = ~((s_axis_tvalid | ~ready_base) & (port_ends | ~ready_kept) & ~ready_ended);

    always_ff @(posedge clk) begin
        ready_q <= ready_next;
    end

    // Store the beats
    assign head_enable = (push & ~head_full_q) | (pop & (spare_full_q | push));
    assign spare_enable = push & head_full_q & head_keep;

    kr_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_enable),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    kr_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_enable),
        .test_mode (test_mode),
        .gated_clk (spare_clk)
    );

    for (genvar group = 0; group < 8; group++) begin : g_head
        always_ff @(posedge head_clk) begin
            head_data_q[32*group +: 32] <= select_q[group] ? spare_data_q[32*group +: 32] : s_axis_tdata[32*group +: 32];
        end
    end

    always_ff @(posedge head_clk) begin
        head_type_q <= select_q[0] ? spare_type_q : s_axis_tuser[1:0];
        head_mark_q <= select_q[0] ? spare_mark_q : port_mark;
        head_last_q <= select_q[0] ? spare_last_q : s_axis_tlast;
    end

    always_ff @(posedge spare_clk) begin
        spare_data_q <= s_axis_tdata;
        spare_type_q <= s_axis_tuser[1:0];
        spare_mark_q <= port_mark;
        spare_last_q <= s_axis_tlast;
    end

    // Present the head beat
    assign head_valid = head_full_q;
    assign head_data = head_data_q;
    assign head_type = head_type_q;
    assign head_mark = head_mark_q;
    assign head_last = head_last_q;

endmodule
