// RANSAC pass sequencer

module kr_ransac_ctrl #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 match_done,
    input  logic [8:0]           corr_count,
    input  logic [8:0]           cfg_budget,

    output logic                 seed_select,
    output logic                 draw_fill,
    output logic [8:0]           count,
    input  logic [3*LANES*8-1:0] draw_index,

    output logic                 store_rd_en,
    output logic [7:0]           store_rd_addr,

    output logic                 triplet_load,
    output logic [3:0]           triplet_slot,
    output logic                 repeat_load,

    output logic                 solver_start,
    input  logic                 solver_done,

    output logic                 hyp_load,
    output logic [LANES-1:0]     hyp_active,
    output logic                 count_enable,
    output logic                 count_restart,

    output logic                 best_init,
    output logic                 cand_load,
    output logic                 cand_count_load,
    output logic                 best_compare,
    output logic [1:0]           best_lane,
    output logic [7:0]           best_base,

    output logic                 report_start,
    input  logic                 list_rd_req,
    input  logic [7:0]           list_rd_index
);

    localparam int DRAWS = 3 * LANES;
    localparam int SCORE_DEPTH = 11;

    // Pass landmarks, counted from the first triplet read
    localparam logic [8:0] K_CHECK   = 9'(DRAWS);
    localparam logic [8:0] K_RELOAD  = 9'(DRAWS + 1);
    localparam logic [8:0] K_START   = 9'(DRAWS + 2);
    localparam logic [8:0] K_COUNTS  = 9'(DRAWS + SCORE_DEPTH);
    localparam logic [8:0] K_COMPARE = 9'(DRAWS + SCORE_DEPTH + 1);
    localparam logic [8:0] K_RETIRED = 9'(DRAWS + SCORE_DEPTH + LANES);
    localparam logic [9:0] LANE_STEP = 10'(LANES);

    typedef enum logic [2:0] {
        IDLE,
        START,
        PROLOGUE,
        SCORE,
        DRAIN
    } phase_t;

    phase_t     phase_q;
    logic [8:0] k_q;
    logic [8:0] base_q;
    logic [8:0] count_q;
    logic [8:0] budget_q;
    logic [8:0] pass_last_q;
    logic       ready_q;
    logic       report_start_q;
    logic       fill_more_q;

    logic       frame_begin;
    logic       reading;
    logic       has_triplets;
    logic       stall;
    logic       advance;
    logic       triplet_rd;
    logic       stream_rd;
    logic       retire;
    logic       fill_next;
    logic [9:0] next_base;
    logic [9:0] fill_base;
    logic [7:0] stream_address;
    logic [7:0] triplet_address;
    logic [7:0] slot_index [DRAWS];

    logic       triplet_valid_q [2];
    logic [3:0] triplet_slot_q  [2];
    logic       score_valid_q   [SCORE_DEPTH];
    logic       score_first_q   [SCORE_DEPTH];

    assign frame_begin = (phase_q == IDLE) && match_done;
    assign reading     = (phase_q == PROLOGUE) || (phase_q == SCORE);
    assign next_base   = {1'b0, base_q} + LANE_STEP;

    // Decide what this pass reads and starts
    assign has_triplets = (phase_q == PROLOGUE)
                        || ((phase_q == SCORE) && (next_base < {1'b0, budget_q}));
    assign fill_base    = (phase_q == PROLOGUE) ? LANE_STEP : next_base + LANE_STEP;
    assign fill_next    = reading && (k_q == K_CHECK) && advance && fill_more_q;

    // Compare the next group with the budget a cycle ahead
    // The phase and base cannot change between the last triplet read and the
    // check, so the registered result is exact and the long compare stays off
    // the sampler's load enable.
    always_ff @(posedge clk) begin
        fill_more_q <= fill_base < {1'b0, budget_q};
    end

    // Hold the stream until the solver has delivered this group
    assign stall   = (phase_q == SCORE) && (k_q == K_CHECK) && !(ready_q || solver_done);
    assign advance = !stall;

    assign triplet_rd     = reading && has_triplets && (k_q < K_CHECK);
    assign stream_address = 8'(k_q - K_CHECK);
    assign stream_rd      = (phase_q == SCORE) && advance && (k_q >= K_CHECK)
                          && ({1'b0, k_q} < {1'b0, K_CHECK} + {1'b0, count_q});
    assign retire         = ((phase_q == SCORE) && (base_q != '0)) || (phase_q == DRAIN);

    // Sequence the phases
    always_ff @(posedge clk) begin
        if (rst) begin
            phase_q        <= IDLE;
            k_q            <= '0;
            base_q         <= '0;
            report_start_q <= 1'b0;
        end else begin
            report_start_q <= 1'b0;
            case (phase_q)
                IDLE: begin
                    if (match_done) begin
                        k_q    <= '0;
                        base_q <= '0;
                        if (cfg_budget == '0) begin
                            report_start_q <= 1'b1;
                        end else begin
                            phase_q <= START;
                        end
                    end
                end
                START: begin
                    k_q <= k_q + 9'd1;
                    if (k_q == 9'd1) begin
                        phase_q <= PROLOGUE;
                        k_q     <= '0;
                    end
                end
                PROLOGUE: begin
                    k_q <= k_q + 9'd1;
                    if (k_q == K_START) begin
                        phase_q <= SCORE;
                        k_q     <= '0;
                    end
                end
                SCORE: begin
                    if (advance) begin
                        k_q <= k_q + 9'd1;
                    end
                    if (k_q == pass_last_q) begin
                        base_q <= next_base[8:0];
                        if (next_base < {1'b0, budget_q}) begin
                            k_q <= '0;
                        end else begin
                            phase_q <= DRAIN;
                            k_q     <= K_CHECK;
                        end
                    end
                end
                DRAIN: begin
                    k_q <= k_q + 9'd1;
                    if (k_q == K_RETIRED) begin
                        phase_q        <= IDLE;
                        report_start_q <= 1'b1;
                    end
                end
                default: begin
                    phase_q <= IDLE;
                end
            endcase
        end
    end

    // Capture the frame sizes
    always_ff @(posedge clk) begin
        if (frame_begin) begin
            count_q     <= corr_count;
            budget_q    <= cfg_budget;
            pass_last_q <= ((corr_count > 9'd242) ? corr_count : 9'd242) + 9'(DRAWS - 1);
        end
    end

    // Track the solver result
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else if (solver_done) begin
            ready_q <= 1'b1;
        end else if (solver_start) begin
            ready_q <= 1'b0;
        end
    end

    // Drive the store read port
    for (genvar slot = 0; slot < DRAWS; slot++) begin : gen_slot
        assign slot_index[slot] = draw_index[8*slot +: 8];
    end

    always_comb begin
        triplet_address = '0;
        for (int slot = 0; slot < DRAWS; slot++) begin
            if (k_q[3:0] == 4'(slot)) begin
                triplet_address = slot_index[slot];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            store_rd_en <= 1'b0;
        end else begin
            store_rd_en <= triplet_rd || stream_rd || list_rd_req;
        end
    end

    always_ff @(posedge clk) begin
        if (triplet_rd) begin
            store_rd_addr <= triplet_address;
        end else if (stream_rd) begin
            store_rd_addr <= stream_address;
        end else begin
            store_rd_addr <= list_rd_index;
        end
    end

    // Delay the read tags to the data and counter stages
    always_ff @(posedge clk) begin
        if (rst) begin
            triplet_valid_q[0] <= 1'b0;
            triplet_valid_q[1] <= 1'b0;
        end else begin
            triplet_valid_q[0] <= triplet_rd;
            triplet_valid_q[1] <= triplet_valid_q[0];
        end
    end

    always_ff @(posedge clk) begin
        triplet_slot_q[0] <= k_q[3:0];
        triplet_slot_q[1] <= triplet_slot_q[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int stage = 0; stage < SCORE_DEPTH; stage++) begin
                score_valid_q[stage] <= 1'b0;
            end
        end else begin
            score_valid_q[0] <= stream_rd;
            for (int stage = 1; stage < SCORE_DEPTH; stage++) begin
                score_valid_q[stage] <= score_valid_q[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        score_first_q[0] <= (k_q == K_CHECK);
        for (int stage = 1; stage < SCORE_DEPTH; stage++) begin
            score_first_q[stage] <= score_first_q[stage-1];
        end
    end

    // Lane and best-model strobes
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_active
        assign hyp_active[lane] = ({1'b0, base_q} + 10'(lane)) < {1'b0, budget_q};
    end

    assign seed_select     = (phase_q == IDLE);
    assign draw_fill       = (frame_begin && (cfg_budget != '0)) || fill_next;
    assign count           = count_q;
    assign triplet_load    = triplet_valid_q[1];
    assign triplet_slot    = triplet_slot_q[1];
    assign repeat_load     = triplet_rd && (k_q == K_CHECK - 9'd1);
    assign solver_start    = reading && has_triplets && (k_q == K_START);
    assign hyp_load        = (phase_q == SCORE) && (k_q == K_RELOAD);
    assign count_enable    = score_valid_q[SCORE_DEPTH-1];
    assign count_restart   = score_first_q[SCORE_DEPTH-1];
    assign best_init       = frame_begin;
    assign cand_load       = ((phase_q == SCORE) || (phase_q == DRAIN)) && (k_q == K_RELOAD);
    assign cand_count_load = retire && (k_q == K_COUNTS);
    assign best_compare    = retire && (k_q >= K_COMPARE) && (k_q <= K_RETIRED);
    assign best_lane       = 2'(k_q - K_COMPARE);
    assign best_base       = 8'(base_q - 9'(LANES));
    assign report_start    = report_start_q;

endmodule
