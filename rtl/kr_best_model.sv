// Best model register

module kr_best_model #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 test_mode,

    input  logic                 best_init,
    input  logic                 cand_load,
    input  logic                 cand_count_load,
    input  logic                 best_compare,
    input  logic [1:0]           best_lane,
    input  logic [7:0]           best_base,

    input  logic [LANES*108-1:0] lane_rot,
    input  logic [LANES*42-1:0]  lane_trans,
    input  logic [LANES-1:0]     lane_valid,
    input  logic [LANES*9-1:0]   lane_count,

    output logic [107:0]         best_rot,
    output logic [41:0]          best_trans,
    output logic [8:0]           best_count,
    output logic [7:0]           best_index
);

    localparam logic [107:0] IDENTITY = {12'd1024, 12'd0, 12'd0,
                                         12'd0, 12'd1024, 12'd0,
                                         12'd0, 12'd0, 12'd1024};

    logic cand_clk;
    logic best_clk;
    logic model_clk;
    logic update;
    logic found;

    logic [107:0] picked_rot;
    logic [41:0]  picked_trans;
    logic         picked_valid;
    logic [8:0]   picked_count;

    logic [107:0] cand_rot_q   [LANES];
    logic [41:0]  cand_trans_q [LANES];
    logic         cand_valid_q [LANES];
    logic [8:0]   cand_count_q [LANES];

    logic [107:0] best_rot_q;
    logic [41:0]  best_trans_q;
    logic [8:0]   best_count_q;
    logic [7:0]   best_index_q;

    // Keep the retiring group after its lanes reload
    kr_clock_gate u_cand_gate (
        .clk       (clk),
        .enable    (cand_load),
        .test_mode (test_mode),
        .gated_clk (cand_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_cand
        always_ff @(posedge cand_clk) begin
            cand_rot_q[lane]   <= lane_rot[108*lane +: 108];
            cand_trans_q[lane] <= lane_trans[42*lane +: 42];
            cand_valid_q[lane] <= lane_valid[lane];
        end

        always_ff @(posedge clk) begin
            if (cand_count_load) begin
                cand_count_q[lane] <= lane_count[9*lane +: 9];
            end
        end
    end

    // Pick the lane under comparison
    always_comb begin
        picked_rot   = '0;
        picked_trans = '0;
        picked_valid = 1'b0;
        picked_count = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (best_lane == 2'(lane)) begin
                picked_rot   = cand_rot_q[lane];
                picked_trans = cand_trans_q[lane];
                picked_valid = cand_valid_q[lane];
                picked_count = cand_count_q[lane];
            end
        end
    end

    // Replace the best only on a strictly higher count
    assign update = best_compare && picked_valid && (picked_count > best_count_q);

    // Clear the count and index at the frame start
    // Only the count and index are cleared. R and t are replaced by the identity and
    // zero at the output while the count is zero, which keeps the frame-start strobe
    // off 150 data bits.
    kr_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (best_init || update),
        .test_mode (test_mode),
        .gated_clk (best_clk)
    );

    always_ff @(posedge best_clk) begin
        if (best_init) begin
            best_count_q <= '0;
            best_index_q <= '0;
        end else begin
            best_count_q <= picked_count;
            best_index_q <= best_base + 8'(best_lane);
        end
    end

    // Keep the winning model
    kr_clock_gate u_model_gate (
        .clk       (clk),
        .enable    (update),
        .test_mode (test_mode),
        .gated_clk (model_clk)
    );

    always_ff @(posedge model_clk) begin
        best_rot_q   <= picked_rot;
        best_trans_q <= picked_trans;
    end

    // Report the identity until a model is found
    // A model only replaces the best with a count of at least one, so a zero count
    // means that no model was found.
    assign found      = best_count_q != '0;
    assign best_rot   = found ? best_rot_q : IDENTITY;
    assign best_trans = found ? best_trans_q : '0;
    assign best_count = best_count_q;
    assign best_index = best_index_q;

endmodule
