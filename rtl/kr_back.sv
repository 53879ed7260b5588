// RANSAC back end

module kr_back #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic [31:0]  cfg_seed,
    input  logic [20:0]  cfg_threshold,
    input  logic [8:0]   cfg_budget,
    input  logic         cfg_list_enable,

    input  logic         match_done,
    input  logic [8:0]   corr_count,
    input  logic [4:0]   frame_flags,

    output logic         store_rd_en,
    output logic [7:0]   store_rd_addr,
    input  logic [127:0] store_rd_data,

    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    output logic         frame_release,
    output logic [4:0]   release_flags
);

    logic                 seed_select;
    logic                 draw_fill;
    logic [8:0]           count;
    logic [3*LANES*8-1:0] draw_index;
    logic [LANES-1:0]     draw_repeat;

    logic                 triplet_load;
    logic [3:0]           triplet_slot;
    logic                 repeat_load;
    logic [LANES*108-1:0] tri_p;
    logic [LANES*108-1:0] tri_q;
    logic [LANES-1:0]     tri_repeat;

    logic                 solver_start;
    logic                 solver_busy;
    logic                 solver_done;
    logic [LANES*108-1:0] solver_rot;
    logic [LANES*42-1:0]  solver_trans;
    logic [LANES-1:0]     solver_degenerate;

    logic                 hyp_load;
    logic [LANES-1:0]     hyp_active;
    logic                 count_enable;
    logic                 count_restart;
    logic [LANES*108-1:0] lane_rot;
    logic [LANES*42-1:0]  lane_trans;
    logic [LANES-1:0]     lane_valid;
    logic [LANES*9-1:0]   lane_count;

    logic                 best_init;
    logic                 cand_load;
    logic                 cand_count_load;
    logic                 best_compare;
    logic [1:0]           best_lane;
    logic [7:0]           best_base;
    logic [107:0]         best_rot;
    logic [41:0]          best_trans;
    logic [8:0]           best_count;
    logic [7:0]           best_index;

    logic                 report_start;
    logic                 list_rd_req;
    logic [7:0]           list_rd_index;
    logic                 beat_valid;
    logic [127:0]         beat_data;
    logic                 beat_last;
    logic                 beat_ready;
    logic                 last_accepted;

    kr_ransac_ctrl #(.LANES(LANES)) u_ctrl (
        .clk             (clk),
        .rst             (rst),
        .match_done      (match_done),
        .corr_count      (corr_count),
        .cfg_budget      (cfg_budget),
        .seed_select     (seed_select),
        .draw_fill       (draw_fill),
        .count           (count),
        .draw_index      (draw_index),
        .store_rd_en     (store_rd_en),
        .store_rd_addr   (store_rd_addr),
        .triplet_load    (triplet_load),
        .triplet_slot    (triplet_slot),
        .repeat_load     (repeat_load),
        .solver_start    (solver_start),
        .solver_done     (solver_done),
        .hyp_load        (hyp_load),
        .hyp_active      (hyp_active),
        .count_enable    (count_enable),
        .count_restart   (count_restart),
        .best_init       (best_init),
        .cand_load       (cand_load),
        .cand_count_load (cand_count_load),
        .best_compare    (best_compare),
        .best_lane       (best_lane),
        .best_base       (best_base),
        .report_start    (report_start),
        .list_rd_req     (list_rd_req),
        .list_rd_index   (list_rd_index)
    );

    kr_sampler #(.LANES(LANES)) u_sampler (
        .clk         (clk),
        .rst         (rst),
        .seed_select (seed_select),
        .cfg_seed    (cfg_seed),
        .fill        (draw_fill),
        .corr_count  (count),
        .draw_index  (draw_index),
        .draw_repeat (draw_repeat)
    );

    kr_ransac_triplet #(.LANES(LANES)) u_triplet (
        .clk           (clk),
        .triplet_load  (triplet_load),
        .triplet_slot  (triplet_slot),
        .store_rd_data (store_rd_data),
        .repeat_load   (repeat_load),
        .draw_repeat   (draw_repeat),
        .tri_p         (tri_p),
        .tri_q         (tri_q),
        .tri_repeat    (tri_repeat)
    );

    kr_solver #(.LANES(LANES)) u_solver (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .start      (solver_start),
        .tri_p      (tri_p),
        .tri_q      (tri_q),
        .tri_repeat (tri_repeat),
        .busy       (solver_busy),
        .done       (solver_done),
        .rot        (solver_rot),
        .trans      (solver_trans),
        .degenerate (solver_degenerate)
    );

    // Scoring lanes, named one by one for the placement script
    if (LANES > 0) begin : lane0
        kr_score_lane u_score_lane0 (
            .clk           (clk),
            .test_mode     (test_mode),
            .hyp_load      (hyp_load),
            .hyp_rot_in    (solver_rot[0 +: 108]),
            .hyp_trans_in  (solver_trans[0 +: 42]),
            .hyp_valid_in  (hyp_active[0] && !solver_degenerate[0]),
            .store_rd_data (store_rd_data),
            .threshold     (cfg_threshold),
            .count_enable  (count_enable),
            .count_restart (count_restart),
            .hyp_rot       (lane_rot[0 +: 108]),
            .hyp_trans     (lane_trans[0 +: 42]),
            .hyp_valid     (lane_valid[0]),
            .count         (lane_count[0 +: 9])
        );
    end

    if (LANES > 1) begin : lane1
        kr_score_lane u_score_lane1 (
            .clk           (clk),
            .test_mode     (test_mode),
            .hyp_load      (hyp_load),
            .hyp_rot_in    (solver_rot[108 +: 108]),
            .hyp_trans_in  (solver_trans[42 +: 42]),
            .hyp_valid_in  (hyp_active[1] && !solver_degenerate[1]),
            .store_rd_data (store_rd_data),
            .threshold     (cfg_threshold),
            .count_enable  (count_enable),
            .count_restart (count_restart),
            .hyp_rot       (lane_rot[108 +: 108]),
            .hyp_trans     (lane_trans[42 +: 42]),
            .hyp_valid     (lane_valid[1]),
            .count         (lane_count[9 +: 9])
        );
    end

    if (LANES > 2) begin : lane2
        kr_score_lane u_score_lane2 (
            .clk           (clk),
            .test_mode     (test_mode),
            .hyp_load      (hyp_load),
            .hyp_rot_in    (solver_rot[216 +: 108]),
            .hyp_trans_in  (solver_trans[84 +: 42]),
            .hyp_valid_in  (hyp_active[2] && !solver_degenerate[2]),
            .store_rd_data (store_rd_data),
            .threshold     (cfg_threshold),
            .count_enable  (count_enable),
            .count_restart (count_restart),
            .hyp_rot       (lane_rot[216 +: 108]),
            .hyp_trans     (lane_trans[84 +: 42]),
            .hyp_valid     (lane_valid[2]),
            .count         (lane_count[18 +: 9])
        );
    end

    kr_best_model #(.LANES(LANES)) u_best (
        .clk             (clk),
        .test_mode       (test_mode),
        .best_init       (best_init),
        .cand_load       (cand_load),
        .cand_count_load (cand_count_load),
        .best_compare    (best_compare),
        .best_lane       (best_lane),
        .best_base       (best_base),
        .lane_rot        (lane_rot),
        .lane_trans      (lane_trans),
        .lane_valid      (lane_valid),
        .lane_count      (lane_count),
        .best_rot        (best_rot),
        .best_trans      (best_trans),
        .best_count      (best_count),
        .best_index      (best_index)
    );

    kr_output_formatter u_formatter (
        .clk            (clk),
        .rst            (rst),
        .report_start   (report_start),
        .best_rot       (best_rot),
        .best_trans     (best_trans),
        .best_count     (best_count),
        .best_index     (best_index),
        .corr_count     (count),
        .list_enable    (cfg_list_enable),
        .frame_flags    (frame_flags),
        .list_rd_req    (list_rd_req),
        .list_rd_index  (list_rd_index),
        .store_rd_data  (store_rd_data),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_ready     (beat_ready),
        .last_accepted  (last_accepted),
        .frame_release  (frame_release)
    );

    kr_output_skid u_skid (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (beat_valid),
        .in_data       (beat_data),
        .in_last       (beat_last),
        .in_ready      (beat_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .last_accepted (last_accepted)
    );

    assign release_flags = frame_flags;

endmodule
