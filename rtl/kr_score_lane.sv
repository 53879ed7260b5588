// Hypothesis scoring lane

module kr_score_lane (
    input  logic         clk,
    input  logic         test_mode,

    input  logic         hyp_load,
    input  logic [107:0] hyp_rot_in,
    input  logic [41:0]  hyp_trans_in,
    input  logic         hyp_valid_in,

    input  logic [127:0] store_rd_data,
    input  logic [20:0]  threshold,
    input  logic         count_enable,
    input  logic         count_restart,

    output logic [107:0] hyp_rot,
    output logic [41:0]  hyp_trans,
    output logic         hyp_valid,
    output logic [8:0]   count
);

    logic hyp_clk;
    logic coord_clk;

    logic [8:0][11:0]  hyp_rot_q;
    logic [2:0][13:0]  hyp_trans_q;
    logic              hyp_valid_q;
    logic [71:0]       coord_q;

    logic [8:0][1:0][35:0] rows_q;
    logic [8:0][17:0]  product_low_q;
    logic [8:0][17:0]  product_high_q;
    logic [2:0][11:0]  map_s2_q;
    logic [2:0][11:0]  map_s3_q;
    logic [2:0][4:0]   residual_low_q;
    logic [2:0][16:4]  residual_sum_q;
    logic [2:0][16:4]  residual_carry_q;
    logic [2:0][11:0]  residual_q;
    logic [2:0][1:0][35:0] square_rows_q;
    logic [2:0][17:0]  square_low_q;
    logic [2:0][17:0]  square_high_q;
    logic [5:0]        margin_generate_q;
    logic [5:0]        margin_propagate_q;
    logic              margin_top_q;
    logic              inlier_q;
    logic [8:0]        count_q;

    logic [5:0][24:0]  square_words;
    logic [24:0]       square_sum_a;
    logic [24:0]       square_carry_a;
    logic [24:0]       square_sum_b;
    logic [24:0]       square_carry_b;
    logic [24:0]       square_sum_c;
    logic [24:0]       square_carry_c;
    logic [24:0]       square_sum_d;
    logic [24:0]       square_carry_d;
    logic [24:0]       margin_sum;
    logic [24:0]       margin_carry;
    logic [5:0]        group_generate;
    logic [5:0]        group_propagate;
    logic              top_carry;

    // Find the carries of three rows
    function automatic logic [16:0] majority(
        input logic [16:0] a,
        input logic [16:0] b,
        input logic [16:0] c
    );
        return (a & b) | (a & c) | (b & c);
    endfunction

    // Add three words without carry propagation
    // The carry word is shifted up, and carry_in fills its empty bit 0.
    function automatic logic [49:0] compress_25(
        input logic [24:0] a,
        input logic [24:0] b,
        input logic [24:0] c,
        input logic        carry_in
    );
        logic [24:0] both;
        both = (a & b) | (a & c) | (b & c);
        return {both[23:0], carry_in, a ^ b ^ c};
    endfunction

    function automatic logic [33:0] compress_17(
        input logic [16:0] a,
        input logic [16:0] b,
        input logic [16:0] c,
        input logic        carry_in
    );
        logic [16:0] both;
        both = (a & b) | (a & c) | (b & c);
        return {both[15:0], carry_in, a ^ b ^ c};
    endfunction

    // Reduce a 12 x 6 product to a sum and a carry row
    // The rows are exact modulo 2^18, which holds every 12 x 6 product. A negative
    // top bit adds the inverted multiplicand and puts the missing one into bit 0
    // of a carry row, where a carry never lands.
    function automatic logic [35:0] reduce_rows(
        input logic [11:0] multiplicand,
        input logic [5:0]  multiplier,
        input logic        top_negative
    );
        logic [17:0] wide;
        logic [17:0] row [6];
        logic [17:0] sum_a;
        logic [17:0] carry_a;
        logic [17:0] sum_b;
        logic [17:0] carry_b;
        logic [17:0] sum_c;
        logic [17:0] carry_c;
        logic [17:0] sum_d;
        logic [17:0] carry_d;
        logic        negate;

        // Form the partial products
        wide   = 18'(signed'(multiplicand));
        negate = top_negative && multiplier[5];
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            row[bit_index] = multiplier[bit_index] ? (wide << bit_index) : 18'd0;
        end
        if (negate) begin
            row[5] = ~(wide << 5);
        end else begin
            row[5] = multiplier[5] ? (wide << 5) : 18'd0;
        end

        // Add three rows at a time without carry propagation
        sum_a   = row[0] ^ row[1] ^ row[2];
        carry_a = {majority(row[0][16:0], row[1][16:0], row[2][16:0]), negate};
        sum_b   = row[3] ^ row[4] ^ row[5];
        carry_b = {majority(row[3][16:0], row[4][16:0], row[5][16:0]), 1'b0};
        sum_c   = sum_a ^ carry_a ^ sum_b;
        carry_c = {majority(sum_a[16:0], carry_a[16:0], sum_b[16:0]), 1'b0};
        sum_d   = sum_c ^ carry_c ^ carry_b;
        carry_d = {majority(sum_c[16:0], carry_c[16:0], carry_b[16:0]), 1'b0};
        return {carry_d, sum_d};
    endfunction

    // Hold the hypothesis behind its own clock gate
    kr_clock_gate u_hyp_gate (
        .clk       (clk),
        .enable    (hyp_load),
        .test_mode (test_mode),
        .gated_clk (hyp_clk)
    );

    always_ff @(posedge hyp_clk) begin
        hyp_rot_q   <= hyp_rot_in;
        hyp_trans_q <= hyp_trans_in;
        hyp_valid_q <= hyp_valid_in;
    end

    // S1 register the query and map positions
    // Each lane has its own coordinate register, which only runs while the lane
    // holds a valid hypothesis. Its own gated clock also keeps flat synthesis from
    // merging it with the other lanes' copies, each of which drives 36 multiplier
    // rows.
    kr_clock_gate u_coord_gate (
        .clk       (clk),
        .enable    (hyp_valid_q),
        .test_mode (test_mode),
        .gated_clk (coord_clk)
    );

    always_ff @(posedge coord_clk) begin
        coord_q <= {store_rd_data[99:64], store_rd_data[35:0]};
    end

    for (genvar row = 0; row < 3; row++) begin : gen_row
        logic signed [11:0] map_position;
        logic signed [13:0] translation;
        logic [2:0][16:0]   high_parts;
        logic [2:0][16:0]   low_parts;
        logic [2:0]         round_carries;
        logic [33:0]        high_rows;
        logic [33:0]        low_rows;
        logic [33:0]        offset_rows;
        logic [33:0]        first_rows;
        logic [33:0]        second_rows;
        logic [33:0]        third_rows;
        logic [33:0]        residual_rows;
        logic [4:0]         residual_low;
        logic [12:0]        residual_high;
        logic signed [16:0] row_sum;
        logic signed [11:0] residual;
        logic signed [17:0] square_low;
        logic signed [17:0] square_high;

        for (genvar column = 0; column < 3; column++) begin : gen_column
            localparam int ENTRY = 3 * row + column;

            logic signed [11:0] rotation;
            logic signed [17:0] product_low;
            logic signed [17:0] product_high;
            logic [4:0]         fraction_sum;

            // S2 reduce each 12 x 6 half to two rows
            assign rotation = hyp_rot_q[ENTRY];

            always_ff @(posedge clk) begin
                rows_q[ENTRY][0] <= reduce_rows(rotation, coord_q[12*column +: 6], 1'b0);
                rows_q[ENTRY][1] <= reduce_rows(rotation, coord_q[12*column+6 +: 6], 1'b1);
            end

            // S3 add the rows into the halves
            assign product_low  = 18'(rows_q[ENTRY][0][17:0]) + 18'(rows_q[ENTRY][0][35:18]) + 18'sd512;
            assign product_high = 18'(rows_q[ENTRY][1][17:0]) + 18'(rows_q[ENTRY][1][35:18]);

            always_ff @(posedge clk) begin
                product_low_q[ENTRY]  <= product_low;
                product_high_q[ENTRY] <= product_high;
            end

            // S4 split the rounded product into two parts and a carry
            // The product is high * 64 + low, with the half-up 512 already in low.
            // Its integer part is high[17:4] + low[17:10] plus the carry out of
            // high[3:0] + low[9:6], so the three terms enter the row sum directly
            // and the product is never added up on its own.
            assign high_parts[column]    = 17'(signed'(product_high_q[ENTRY][17:4]));
            assign low_parts[column]     = 17'(signed'(product_low_q[ENTRY][17:10]));
            assign fraction_sum          = 5'(product_high_q[ENTRY][3:0]) + 5'(product_low_q[ENTRY][9:6]);
            assign round_carries[column] = fraction_sum[4];
        end

        // S4 sum the row in carry-save form
        // Read the translation in S4. With one lane the next hypothesis is loaded
        // on the edge that ends S4 of the last query of a pass. The map position
        // enters inverted, and the one that completes its negation fills an empty
        // carry bit, as do the rounding carries.
        assign map_position = map_s3_q[row];
        assign translation  = hyp_trans_q[row];

        always_ff @(posedge clk) begin
            map_s2_q[row] <= coord_q[36 + 12*row +: 12];
            map_s3_q[row] <= map_s2_q[row];
        end

        assign high_rows     = compress_17(high_parts[0], high_parts[1], high_parts[2], round_carries[1]);
        assign low_rows      = compress_17(low_parts[0], low_parts[1], low_parts[2], round_carries[2]);
        assign offset_rows   = compress_17(17'(translation), ~17'(map_position), 17'(round_carries[0]), 1'b1);
        assign first_rows    = compress_17(high_rows[16:0], high_rows[33:17], low_rows[16:0], 1'b0);
        assign second_rows   = compress_17(low_rows[33:17], offset_rows[16:0], offset_rows[33:17], 1'b0);
        assign third_rows    = compress_17(first_rows[16:0], first_rows[33:17], second_rows[16:0], 1'b0);
        assign residual_rows = compress_17(third_rows[16:0], third_rows[33:17], second_rows[33:17], 1'b0);

        // Add the low four bits here to shorten the carry chain of S5
        assign residual_low = 5'(residual_rows[3:0]) + 5'(residual_rows[20:17]);

        always_ff @(posedge clk) begin
            residual_low_q[row]   <= residual_low;
            residual_sum_q[row]   <= residual_rows[16:4];
            residual_carry_q[row] <= residual_rows[33:21];
        end

        // S5 add the row, limited to 2047
        assign residual_high = residual_sum_q[row] + residual_carry_q[row] + 13'(residual_low_q[row][4]);
        assign row_sum       = {residual_high, residual_low_q[row][3:0]};

        always_comb begin
            if (row_sum > 17'sd2047) begin
                residual = 12'sd2047;
            end else if (row_sum < -17'sd2047) begin
                residual = -12'sd2047;
            end else begin
                residual = row_sum[11:0];
            end
        end

        always_ff @(posedge clk) begin
            residual_q[row] <= residual;
        end

        // S6 reduce each half of the square the same way
        always_ff @(posedge clk) begin
            square_rows_q[row][0] <= reduce_rows(residual_q[row], residual_q[row][5:0], 1'b0);
            square_rows_q[row][1] <= reduce_rows(residual_q[row], residual_q[row][11:6], 1'b1);
        end

        // S7 add the rows into halves
        assign square_low  = 18'(square_rows_q[row][0][17:0]) + 18'(square_rows_q[row][0][35:18]);
        assign square_high = 18'(square_rows_q[row][1][17:0]) + 18'(square_rows_q[row][1][35:18]);

        always_ff @(posedge clk) begin
            square_low_q[row]  <= square_low;
            square_high_q[row] <= square_high;
        end

        assign square_words[2*row]   = 25'(signed'(square_high_q[row])) << 6;
        assign square_words[2*row+1] = 25'(signed'(square_low_q[row]));
    end

    // S8 sum the squares less the threshold in carry-save form
    // The words are the sign-extended halves of the squares and the inverted
    // threshold, which is minus the threshold minus one, all modulo 2^25. The
    // margin is then negative exactly when the sum of squares is at most the
    // threshold.
    assign {square_carry_a, square_sum_a} = compress_25(square_words[0], square_words[2], square_words[4], 1'b0);
    assign {square_carry_b, square_sum_b} = compress_25(square_words[1], square_words[3], square_words[5], 1'b0);
    assign {square_carry_c, square_sum_c} = compress_25(square_sum_a, square_carry_a, square_sum_b, 1'b0);
    assign {square_carry_d, square_sum_d} = compress_25(square_sum_c, square_carry_c, square_carry_b, 1'b0);
    assign {margin_carry, margin_sum}     = compress_25(square_sum_d, square_carry_d, ~25'(threshold), 1'b0);

    // Reduce the carry into bit 24 to six 4-bit groups
    // Only the sign of the margin is needed, so the stage boundary falls inside its
    // carry lookahead and S9 resolves six group carries.
    for (genvar group = 0; group < 6; group++) begin : gen_group
        logic [3:0] carry_generate;
        logic [3:0] carry_propagate;

        assign carry_generate         = margin_sum[4*group +: 4] & margin_carry[4*group +: 4];
        assign carry_propagate        = margin_sum[4*group +: 4] | margin_carry[4*group +: 4];
        assign group_generate[group]  = carry_generate[3]
                                      | (carry_propagate[3] & carry_generate[2])
                                      | (&carry_propagate[3:2] & carry_generate[1])
                                      | (&carry_propagate[3:1] & carry_generate[0]);
        assign group_propagate[group] = &carry_propagate;
    end

    always_ff @(posedge clk) begin
        margin_generate_q  <= group_generate;
        margin_propagate_q <= group_propagate;
        margin_top_q       <= margin_sum[24] ^ margin_carry[24];
    end

    // S9 compare the squared residual with the threshold
    always_comb begin
        top_carry = 1'b0;
        for (int group = 0; group < 6; group++) begin
            top_carry = margin_generate_q[group] | (margin_propagate_q[group] & top_carry);
        end
    end

    always_ff @(posedge clk) begin
        inlier_q <= margin_top_q ^ top_carry;
    end

    // S10 count inliers
    always_ff @(posedge clk) begin
        if (count_enable) begin
            count_q <= (count_restart ? 9'd0 : count_q) + {8'd0, inlier_q};
        end
    end

    assign hyp_rot   = hyp_rot_q;
    assign hyp_trans = hyp_trans_q;
    assign hyp_valid = hyp_valid_q;
    assign count     = count_q;

endmodule
