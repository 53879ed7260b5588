// Matcher lane

module kr_match_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic         query_load,
    input  logic [255:0] load_desc,
    input  logic [35:0]  load_position,
    input  logic [7:0]   load_index,
    input  logic         load_valid,

    input  logic [255:0] desc,
    input  logic         entry_update,
    input  logic         entry_first,
    input  logic [8:0]   entry_index,
    input  logic         result_capture,

    output logic         result_accept,
    output logic [35:0]  result_position,
    output logic [7:0]   result_query_index,
    output logic [12:0]  result_distance,
    output logic [8:0]   result_map_index
);

    logic [255:0] query_q;
    logic [35:0]  query_position_q;
    logic [7:0]   query_index_q;
    logic         query_valid_q;
    logic [255:0] dist_q;
    logic [11:0]  low_sum_word_q;
    logic [11:0]  low_carry_word_q;
    logic [11:0]  high_sum_word_q;
    logic [11:0]  high_carry_word_q;
    logic [12:0]  distance_q;
    logic [8:0]   entry_index_q;
    logic         entry_update_q;
    logic         entry_first_q;
    logic         capture_q;
    logic [35:0]  pass_position_q;
    logic [7:0]   pass_index_q;
    logic         pass_valid_q;
    logic         result_accept_q;
    logic [35:0]  result_position_q;
    logic [7:0]   result_query_index_q;
    logic [12:0]  result_distance_q;
    logic [8:0]   result_map_index_q;

    logic         query_clk;
    logic [255:0] difference;
    logic [11:0]  low_sum_word;
    logic [11:0]  low_carry_word;
    logic [11:0]  high_sum_word;
    logic [11:0]  high_carry_word;
    logic [12:0]  first_sum;
    logic [12:0]  first_carry;
    logic [12:0]  second_sum;
    logic [12:0]  second_carry;
    logic [12:0]  best_distance;
    logic [8:0]   best_index;
    logic         best_valid;
    logic [12:0]  second_distance;
    logic         second_valid;
    logic [15:0]  best_times5;
    logic [15:0]  second_times4;
    logic         accept;

    function automatic logic [11:0] majority(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // Load the query
    kr_clock_gate u_query_gate (
        .clk       (clk),
        .enable    (query_load),
        .test_mode (test_mode),
        .gated_clk (query_clk)
    );

    always_ff @(posedge query_clk) begin
        query_q <= load_desc;
        query_position_q <= load_position;
        query_index_q <= load_index;
        query_valid_q <= load_valid;
    end

    // M2 absolute differences
    for (genvar element = 0; element < 32; element++) begin : g_element
        logic [8:0] up;
        logic [7:0] down;

        assign up = {1'b0, query_q[8*element +: 8]} - {1'b0, desc[8*element +: 8]};
        assign down = desc[8*element +: 8] - query_q[8*element +: 8];
        assign difference[8*element +: 8] = up[8] ? down : up[7:0];
    end

    always_ff @(posedge clk) begin
        dist_q <= difference;
    end

    // M3 partial sums as sum and carry words
    kr_match_sum16 u_low_sum (
        .values     (dist_q[127:0]),
        .sum_word   (low_sum_word),
        .carry_word (low_carry_word)
    );

    kr_match_sum16 u_high_sum (
        .values     (dist_q[255:128]),
        .sum_word   (high_sum_word),
        .carry_word (high_carry_word)
    );

    always_ff @(posedge clk) begin
        low_sum_word_q <= low_sum_word;
        low_carry_word_q <= low_carry_word;
        high_sum_word_q <= high_sum_word;
        high_carry_word_q <= high_carry_word;
    end

    // M4 distance with its entry
    // Compress the four words to two, then make the one carry-propagate add of the
    // distance. The words add to at most 8160, so 13 bits hold every word exactly.
    assign first_sum = {1'b0, low_sum_word_q ^ low_carry_word_q ^ high_sum_word_q};
    assign first_carry = {majority(low_sum_word_q, low_carry_word_q, high_sum_word_q), 1'b0};
    assign second_sum = first_sum ^ first_carry ^ {1'b0, high_carry_word_q};
    assign second_carry = {majority(first_sum[11:0], first_carry[11:0], high_carry_word_q), 1'b0};

    // Each lane keeps its own copies of the entry flags, so the top-two loop and the
    // result registers are driven from flops beside them and not across the die.
    always_ff @(posedge clk) begin
        distance_q <= second_sum + second_carry;
        entry_index_q <= entry_index;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_update_q <= 1'b0;
            entry_first_q <= 1'b0;
            capture_q <= 1'b0;
        end else begin
            entry_update_q <= entry_update;
            entry_first_q <= entry_first;
            capture_q <= result_capture;
        end
    end

    // M5 top-two update
    kr_top_two u_top_two (
        .clk             (clk),
        .rst             (rst),
        .update          (entry_update_q),
        .first           (entry_first_q),
        .distance        (distance_q),
        .index           (entry_index_q),
        .best_distance   (best_distance),
        .best_index      (best_index),
        .best_valid      (best_valid),
        .second_distance (second_distance),
        .second_valid    (second_valid)
    );

    // Hold the query position for the builder
    // The query register is reloaded for the next pass before this pass ends, so the
    // position and index move along with the pass and stay until the next result.
    always_ff @(posedge clk) begin
        if (entry_first_q) begin
            pass_position_q <= query_position_q;
            pass_index_q <= query_index_q;
            pass_valid_q <= query_valid_q;
        end
    end

    // Decide acceptance
    assign best_times5 = {1'b0, best_distance, 2'b00} + {3'b000, best_distance};
    assign second_times4 = {1'b0, second_distance, 2'b00};
    assign accept = pass_valid_q & best_valid & (~second_valid | (best_times5 < second_times4));

    always_ff @(posedge clk) begin
        if (rst) begin
            result_accept_q <= 1'b0;
        end else if (capture_q) begin
            result_accept_q <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_q) begin
            result_position_q <= pass_position_q;
            result_query_index_q <= pass_index_q;
            result_distance_q <= best_distance;
            result_map_index_q <= best_index;
        end
    end

    assign result_accept = result_accept_q;
    assign result_position = result_position_q;
    assign result_query_index = result_query_index_q;
    assign result_distance = result_distance_q;
    assign result_map_index = result_map_index_q;

endmodule
