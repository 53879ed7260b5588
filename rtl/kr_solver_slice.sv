// Solver datapath slice

module kr_solver_slice (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         start,
    input  logic [107:0] tri_p,
    input  logic [107:0] tri_q,
    input  logic         tri_repeat,
    input  logic         slice_enable,
    input  logic [1:0]   pivot_i,
    input  logic [1:0]   pivot_j,
    input  logic [2:0]   vector_mode,
    input  logic [4:0]   vector_first_shift,
    input  logic [3:0]   vector_second_shift,
    input  logic         vector_second_negate,
    input  logic [1:0]   apply_mode,
    input  logic         apply_k_zero,
    input  logic [4:0]   apply_first_shift,
    input  logic [3:0]   apply_second_shift,
    input  logic         apply_second_negate,
    input  logic         pair_load,
    input  logic         apply_write,
    input  logic [2:0]   mac_op,
    input  logic [1:0]   mac_row,
    input  logic [1:0]   mac_col,
    input  logic         or_accumulate,
    input  logic         norm_detect,
    input  logic         h_write,
    input  logic [1:0]   h_row,
    input  logic [1:0]   h_col,
    input  logic         cross_check,
    input  logic         cross_side,
    input  logic         rot_write,
    input  logic [1:0]   rot_row,
    input  logic [1:0]   rot_col,
    input  logic         trans_stage1,
    input  logic         trans_stage2,
    input  logic         trans_write,
    input  logic [1:0]   trans_index,
    input  logic         sign_compute,
    output logic [107:0] rot,
    output logic [41:0]  trans,
    output logic         degenerate
);

    localparam logic [2:0] VECTOR_SETUP = 3'd1;
    localparam logic [2:0] VECTOR_ITERATE = 3'd2;
    localparam logic [2:0] VECTOR_GAIN = 3'd3;
    localparam logic [2:0] VECTOR_WRITEBACK = 3'd4;
    localparam logic [1:0] APPLY_IDLE = 2'd0;
    localparam logic [1:0] APPLY_ITERATE = 2'd1;
    localparam logic [1:0] APPLY_GAIN = 2'd2;
    localparam logic [2:0] MAC_COVARIANCE = 3'd1;
    localparam logic [2:0] MAC_CROSS_P = 3'd2;
    localparam logic [2:0] MAC_CROSS_Q = 3'd3;
    localparam logic [2:0] MAC_ROTATION = 3'd4;
    localparam logic [2:0] MAC_TRANSLATION = 3'd5;
    localparam logic [19:0] UNIT = 20'h40000;

    // Vector pairs. The sum and difference pairs swap within themselves in a vector
    // step and with each other in the write-back, so the partner of index e is e ^ 1
    // and its opposite e ^ 2.
    localparam int SUM_X = 0;
    localparam int SUM_Y = 1;
    localparam int DIFF_X = 2;
    localparam int DIFF_Y = 3;

    logic gated_clk;
    logic capture_clk;

    logic [11:0] point_p_q [3][3];
    logic [11:0] point_q_q [3][3];
    logic        repeat_q;
    logic [19:0] h_q [3][3];
    logic [19:0] u_q [3][3];
    logic [19:0] v_q [3][3];
    logic [19:0] vector_q [4];
    logic        vector_sign_q [4];
    logic        sum_turn_q;
    logic        diff_turn_q;
    logic        collinear_p_q;
    logic        collinear_q_q;
    logic [26:0] or_q;
    logic [4:0]  norm_shift_q;
    logic [11:0] rot_q [3][3];
    logic [13:0] trans_q [3];

    // Gate the slice clock while the solver is idle
    kr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (slice_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // Capture the triplet behind its own gate, so that start drives no data multiplexer
    kr_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        for (int k = 0; k < 3; k++) begin
            for (int c = 0; c < 3; c++) begin
                point_p_q[k][c] <= tri_p[k*36 + c*12 +: 12];
                point_q_q[k][c] <= tri_q[k*36 + c*12 +: 12];
            end
        end
        repeat_q <= tri_repeat;
    end

    // Local controls

    // The slice decodes the sequencer's step into the controls of the next cycle, and
    // registers them next to the logic that uses them. Every operation therefore runs
    // one cycle after the sequencer step that issues it. Where one control serves many
    // words, each word or element has its own copy, which synthesis must keep.
    logic        start_q;
    logic        start_u_q;
    logic        start_v_q;
    logic        or_accumulate_q;
    logic        norm_detect_q;
    logic        cross_check_q;
    logic        cross_side_q;
    logic [8:0]  rot_select_q;
    logic        trans_stage1_q;
    logic        trans_stage2_q;
    logic [2:0]  trans_select_q;
    logic        sign_compute_q;

    function automatic logic [2:0] one_hot(input logic [1:0] index);
        one_hot = 3'(1 << index);
    endfunction

    // Decode a shift into the one-hot select positions of the element multiplexers
    function automatic logic [12:0] first_position(input logic [4:0] shift);
        first_position = {shift >= 5'd20, shift == 5'd18, shift == 5'd16, shift == 5'd14, shift == 5'd12, shift == 5'd10, shift == 5'd8, shift == 5'd6, shift == 5'd5, shift == 5'd4, shift == 5'd2, shift == 5'd1, shift == 5'd0};
    endfunction

    function automatic logic [12:0] partner_position(input logic [3:0] shift);
        partner_position = 13'(1 << shift);
    endfunction

    function automatic logic [2:0] own_position(input logic [3:0] shift);
        own_position = {shift == 4'd15, shift == 4'd10, shift == 4'd6};
    endfunction

    function automatic logic [3:0] row_major(input int entry);
        row_major = {2'(entry / 3), 2'(entry % 3)};
    endfunction

    // Decode every matrix write into one select per entry and source. Decoding from the
    // pivot pair, and not from the indices, leaves each entry only its possible sources.
    localparam int PIVOT_I [3] = '{0, 0, 1};
    localparam int PIVOT_J [3] = '{1, 2, 2};
    localparam int PIVOT_M [3] = '{2, 1, 0};

    logic [2:0] pivot_pair_d;
    logic [2:0] writeback_pair;
    logic [2:0] apply_pair;
    logic [8:0] h_select_d [3][3];
    logic [1:0] uv_select_d [3];

    assign pivot_pair_d = {pivot_i == 2'd1, pivot_i == 2'd0 && pivot_j == 2'd2, pivot_j == 2'd1};
    assign writeback_pair = (vector_mode == VECTOR_WRITEBACK) ? pivot_pair_d : 3'd0;
    assign apply_pair = apply_write ? pivot_pair_d : 3'd0;

    // Sources: 0 the normalized covariance, 1 + e vector element e, 5 to 8 the H pairs
    always_comb begin
        for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 3; c++) begin
                h_select_d[r][c][0] = h_write && (h_row == 2'(r)) && (h_col == 2'(c));
                h_select_d[r][c][8:1] = 8'd0;
                for (int p = 0; p < 3; p++) begin
                    h_select_d[r][c][1 + SUM_X] |= writeback_pair[p] && (r == PIVOT_I[p]) && (c == PIVOT_I[p]);
                    h_select_d[r][c][1 + SUM_Y] |= writeback_pair[p] && (r == PIVOT_I[p]) && (c == PIVOT_J[p]);
                    h_select_d[r][c][1 + DIFF_X] |= writeback_pair[p] && (r == PIVOT_J[p]) && (c == PIVOT_J[p]);
                    h_select_d[r][c][1 + DIFF_Y] |= writeback_pair[p] && (r == PIVOT_J[p]) && (c == PIVOT_I[p]);
                    h_select_d[r][c][5] |= apply_pair[p] && (r == PIVOT_I[p]) && (c == PIVOT_M[p]);
                    h_select_d[r][c][6] |= apply_pair[p] && (r == PIVOT_J[p]) && (c == PIVOT_M[p]);
                    h_select_d[r][c][7] |= apply_pair[p] && (r == PIVOT_M[p]) && (c == PIVOT_I[p]);
                    h_select_d[r][c][8] |= apply_pair[p] && (r == PIVOT_M[p]) && (c == PIVOT_J[p]);
                end
            end

            // A new start takes U and V over from any write still in flight
            uv_select_d[r] = 2'd0;
            for (int p = 0; p < 3; p++) begin
                uv_select_d[r][0] |= apply_pair[p] && (r == PIVOT_I[p]) && !start;
                uv_select_d[r][1] |= apply_pair[p] && (r == PIVOT_J[p]) && !start;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        or_accumulate_q <= or_accumulate;
        norm_detect_q <= norm_detect;
        cross_check_q <= cross_check;
        cross_side_q <= cross_side;
        for (int e = 0; e < 9; e++) begin
            rot_select_q[e] <= rot_write && ({rot_row, rot_col} == row_major(e));
        end
        trans_stage1_q <= trans_stage1;
        trans_stage2_q <= trans_stage2;
        trans_select_q <= trans_write ? one_hot(trans_index) : 3'd0;
        sign_compute_q <= sign_compute;
    end

    // Keep one start for the flags and one each for U and V, to split the load
    (* keep *)
    always_ff @(posedge gated_clk) begin
        start_q <= start;
        start_u_q <= start;
        start_v_q <= start;
    end

    // Jacobi rotations

    // Vector controls for the next cycle. The first term is always the element's own
    // value and the second its partner, its own value or its opposite. In the
    // write-back only the sum x element subtracts its own half, and the sum y element
    // its opposite half.
    logic        vector_writeback_d;
    logic [12:0] vector_first_select_d;
    logic [12:0] vector_partner_select_d;
    logic [2:0]  vector_own_select_d;
    logic        vector_gain_negate_d;
    logic        vector_iterate_d;
    logic        vector_update_d;

    assign vector_writeback_d = (vector_mode == VECTOR_WRITEBACK);
    assign vector_first_select_d = first_position(vector_first_shift);
    assign vector_partner_select_d = (vector_mode == VECTOR_ITERATE) ? partner_position(vector_second_shift) : 13'd0;
    assign vector_own_select_d = (vector_mode == VECTOR_GAIN) ? own_position(vector_second_shift) : 3'd0;
    assign vector_gain_negate_d = (vector_mode == VECTOR_GAIN) && vector_second_negate;
    assign vector_iterate_d = (vector_mode == VECTOR_ITERATE);
    assign vector_update_d = (vector_mode == VECTOR_ITERATE) || (vector_mode == VECTOR_GAIN);

    // Select the pivot block, with one select copy per word
    logic [1:0]  block_a_select_q;
    logic [2:0]  block_b_select_q;
    logic [2:0]  block_c_select_q;
    logic [1:0]  block_d_select_q;
    logic [19:0] block_a;
    logic [19:0] block_b;
    logic [19:0] block_c;
    logic [19:0] block_d;

    (* keep *)
    always_ff @(posedge gated_clk) begin
        block_a_select_q <= {pivot_pair_d[2], !pivot_pair_d[2]};
        block_b_select_q <= pivot_pair_d;
        block_c_select_q <= pivot_pair_d;
        block_d_select_q <= {!pivot_pair_d[0], pivot_pair_d[0]};
    end

    // Select one of two or three words by a one-hot code
    function automatic logic [19:0] select_two(input logic [1:0] select, input logic [19:0] first, input logic [19:0] second);
        select_two = ({20{select[0]}} & first) | ({20{select[1]}} & second);
    endfunction

    function automatic logic [19:0] select_three(input logic [2:0] select, input logic [19:0] first, input logic [19:0] second, input logic [19:0] third);
        select_three = ({20{select[0]}} & first) | ({20{select[1]}} & second) | ({20{select[2]}} & third);
    endfunction

    assign block_a = select_two(block_a_select_q, h_q[0][0], h_q[1][1]);
    assign block_b = select_three(block_b_select_q, h_q[0][1], h_q[0][2], h_q[1][2]);
    assign block_c = select_three(block_c_select_q, h_q[1][0], h_q[2][0], h_q[2][1]);
    assign block_d = select_two(block_d_select_q, h_q[1][1], h_q[2][2]);

    // Vector pairs
    logic [19:0] vector_setup_value [4];
    logic [19:0] vector_result [4];
    logic [19:0] vector_d [4];
    logic        vector_load [4];

    for (genvar e = 0; e < 4; e++) begin : g_vector
        localparam bit IS_X = (e == SUM_X) || (e == DIFF_X);
        localparam bit SUBTRACT = (e == SUM_X) || (e == DIFF_Y);

        logic [19:0] setup_right;
        logic        setup_q;
        logic        update_q;
        logic [19:0] value_q;
        logic        sign_q;
        logic        direction_q;

        // Form d - a, c + b, d + a or c - b from the pivot block
        assign setup_right = IS_X ? block_a : block_b;

        kr_solver_adder #(.WIDTH(20)) u_setup (
            .left     (IS_X ? block_d : block_c),
            .right    (SUBTRACT ? ~setup_right : setup_right),
            .carry_in (SUBTRACT),
            .sum      (vector_setup_value[e])
        );

        // Step, correct the gain or halve into the pivot block
        kr_solver_element #(.VECTOR(1'b1)) u_element (
            .clk                (gated_clk),
            .base               (vector_q[e]),
            .partner            ({vector_sign_q[e ^ 1], vector_q[e ^ 1][18:0]}),
            .opposite           (vector_q[e ^ 2]),
            .direction          (direction_q ^ (e == SUM_Y || e == DIFF_Y)),
            .base_enable_d      (!vector_writeback_d),
            .first_select_d     (vector_first_select_d),
            .first_negate_d     ((e == SUM_X) || !vector_writeback_d),
            .partner_select_d   (vector_partner_select_d),
            .own_select_d       (vector_own_select_d),
            .opposite_select_d  (vector_writeback_d),
            .second_negate_d    (vector_gain_negate_d || (vector_writeback_d && (e == SUM_Y))),
            .direction_negate_d (vector_iterate_d),
            .result             (vector_result[e])
        );

        // Load the pair from the block or from its own element
        (* keep *)
        always_ff @(posedge gated_clk) begin
            setup_q <= (vector_mode == VECTOR_SETUP);
            update_q <= vector_update_d;
        end

        assign vector_d[e] = setup_q ? vector_setup_value[e] : vector_result[e];
        assign vector_load[e] = setup_q || update_q;

        // The sign of the pair's y value sets the direction of each step. Every element
        // and the update decode keep their own copy of it, apart from the data bit. The
        // partner element also reads its own copy of the sign, which has the most loads.
        // These registers stay out of arrays, because synthesis would turn an array into
        // a memory and drop the attribute that keeps the copies.
        (* keep *)
        always_ff @(posedge gated_clk) begin
            if (vector_load[e]) begin
                value_q <= vector_d[e];
                sign_q <= vector_d[e][19];
            end
            if (vector_load[e | 1]) begin
                direction_q <= vector_d[e | 1][19];
            end
        end

        assign vector_q[e] = value_q;
        assign vector_sign_q[e] = sign_q;
    end

    (* keep *)
    always_ff @(posedge gated_clk) begin
        if (vector_load[SUM_Y]) begin
            sum_turn_q <= vector_d[SUM_Y][19];
        end
        if (vector_load[DIFF_Y]) begin
            diff_turn_q <= vector_d[DIFF_Y][19];
        end
    end

    // Update controls for the next cycle. The right angle turns when both vector
    // directions agree, the left when they differ. Side 0 holds the H row pair and U,
    // side 1 the H column pair and V.
    logic        turn_left;
    logic [1:0]  apply_turn_d;
    logic [12:0] apply_first_select_d [2];
    logic [12:0] apply_partner_select_d [2];
    logic [2:0]  apply_own_select_d;
    logic [1:0]  apply_x_negate_d;
    logic [1:0]  apply_y_negate_d;
    logic        apply_update_d;

    assign turn_left = sum_turn_q ^ diff_turn_q;
    assign apply_turn_d[0] = (apply_mode == APPLY_GAIN) || ((apply_mode == APPLY_ITERATE) && turn_left);
    assign apply_turn_d[1] = (apply_mode == APPLY_GAIN) || ((apply_mode == APPLY_ITERATE) && !turn_left);
    assign apply_own_select_d = (apply_mode == APPLY_GAIN) ? own_position(apply_second_shift) : 3'd0;
    assign apply_update_d = (apply_mode != APPLY_IDLE) && !pair_load;

    // The updates never shift their first term by one, so that line is left out
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            apply_first_select_d[s] = (apply_turn_d[s] || ((apply_mode == APPLY_ITERATE) && !apply_k_zero)) ? (first_position(apply_first_shift) & ~13'd2) : 13'd0;
            apply_partner_select_d[s] = ((apply_mode == APPLY_ITERATE) && apply_turn_d[s]) ? partner_position(apply_second_shift) : 13'd0;
            apply_x_negate_d[s] = apply_turn_d[s] && ((apply_mode == APPLY_GAIN) ? apply_second_negate : !sum_turn_q);
            apply_y_negate_d[s] = apply_turn_d[s] && ((apply_mode == APPLY_GAIN) ? apply_second_negate : sum_turn_q);
        end
    end

    // Apply pairs: index 0 and 1 are the H row and column pairs, 2 to 4 are U, 5 to 7 are V
    logic [19:0] pair_x_result [8];
    logic [19:0] pair_y_result [8];

    for (genvar n = 0; n < 8; n++) begin : g_pair
        localparam int SIDE = (n == 0 || (n >= 2 && n <= 4)) ? 0 : 1;

        logic [19:0] x_q;
        logic [19:0] y_q;
        logic        x_sign_q;
        logic        y_sign_q;

        // Rotate against the sum direction, scale only, or correct the gain
        kr_solver_element u_x (
            .clk                (gated_clk),
            .base               (x_q),
            .partner            ({y_sign_q, y_q[18:0]}),
            .opposite           (20'd0),
            .direction          (1'b0),
            .base_enable_d      (1'b1),
            .first_select_d     (apply_first_select_d[SIDE]),
            .first_negate_d     (apply_turn_d[SIDE]),
            .partner_select_d   (apply_partner_select_d[SIDE]),
            .own_select_d       (apply_own_select_d),
            .opposite_select_d  (1'b0),
            .second_negate_d    (apply_x_negate_d[SIDE]),
            .direction_negate_d (1'b0),
            .result             (pair_x_result[n])
        );

        kr_solver_element u_y (
            .clk                (gated_clk),
            .base               (y_q),
            .partner            ({x_sign_q, x_q[18:0]}),
            .opposite           (20'd0),
            .direction          (1'b0),
            .base_enable_d      (1'b1),
            .first_select_d     (apply_first_select_d[SIDE]),
            .first_negate_d     (apply_turn_d[SIDE]),
            .partner_select_d   (apply_partner_select_d[SIDE]),
            .own_select_d       (apply_own_select_d),
            .opposite_select_d  (1'b0),
            .second_negate_d    (apply_y_negate_d[SIDE]),
            .direction_negate_d (1'b0),
            .result             (pair_y_result[n])
        );

        // Load the pair once per pivot, so the selection stays out of the iteration loop.
        // The H pairs take one of three entries, the U and V pairs one of two columns.
        logic [19:0] x_loaded;
        logic [19:0] y_loaded;
        logic        x_load;
        logic        y_load;
        logic        x_update_q;
        logic        y_update_q;

        if (n < 2) begin : g_h_load
            logic [2:0] x_load_q;
            logic [2:0] y_load_q;

            (* keep *)
            always_ff @(posedge gated_clk) begin
                x_load_q <= {3{pair_load}} & pivot_pair_d;
                y_load_q <= {3{pair_load}} & pivot_pair_d;
            end

            if (n == 0) begin : g_row
                assign x_loaded = select_three(x_load_q, h_q[0][2], h_q[0][1], h_q[1][0]);
                assign y_loaded = select_three(y_load_q, h_q[1][2], h_q[2][1], h_q[2][0]);
            end else begin : g_column
                assign x_loaded = select_three(x_load_q, h_q[2][0], h_q[1][0], h_q[0][1]);
                assign y_loaded = select_three(y_load_q, h_q[2][1], h_q[1][2], h_q[0][2]);
            end
            assign x_load = |x_load_q;
            assign y_load = |y_load_q;
        end else begin : g_matrix_load
            localparam int ROW = (n - 2) % 3;

            logic [1:0]  x_load_q;
            logic [1:0]  y_load_q;
            logic [19:0] column [3];

            (* keep *)
            always_ff @(posedge gated_clk) begin
                x_load_q <= {pair_load && pivot_pair_d[2], pair_load && !pivot_pair_d[2]};
                y_load_q <= {pair_load && !pivot_pair_d[0], pair_load && pivot_pair_d[0]};
            end

            if (n < 5) begin : g_u
                assign column = u_q[ROW];
            end else begin : g_v
                assign column = v_q[ROW];
            end
            assign x_loaded = select_two(x_load_q, column[0], column[1]);
            assign y_loaded = select_two(y_load_q, column[1], column[2]);
            assign x_load = |x_load_q;
            assign y_load = |y_load_q;
        end

        (* keep *)
        always_ff @(posedge gated_clk) begin
            x_update_q <= apply_update_d;
            y_update_q <= apply_update_d;
        end

        // Give the partner element its own copy of each sign bit
        (* keep *)
        always_ff @(posedge gated_clk) begin
            if (x_load || x_update_q) begin
                x_q <= x_loaded | ({20{x_update_q}} & pair_x_result[n]);
                x_sign_q <= x_loaded[19] | (x_update_q & pair_x_result[n][19]);
            end
            if (y_load || y_update_q) begin
                y_q <= y_loaded | ({20{y_update_q}} & pair_y_result[n]);
                y_sign_q <= y_loaded[19] | (y_update_q & pair_y_result[n][19]);
            end
        end
    end

    // Multiply-accumulate

    // Operation of the next cycle
    logic       op_covariance;
    logic       op_cross_p;
    logic       op_cross_q;
    logic       op_rotation;
    logic       op_translation;
    logic [2:0] row_hot;
    logic [2:0] col_hot;

    assign op_covariance = (mac_op == MAC_COVARIANCE);
    assign op_cross_p = (mac_op == MAC_CROSS_P);
    assign op_cross_q = (mac_op == MAC_CROSS_Q);
    assign op_rotation = (mac_op == MAC_ROTATION);
    assign op_translation = (mac_op == MAC_TRANSLATION);
    assign row_hot = one_hot(mac_row);
    assign col_hot = one_hot(mac_col);

    // Coordinate c when it lies the given offset past the column
    function automatic logic column_past(input logic [2:0] hot, input int c, input int offset);
        column_past = hot[(c + 3 - offset) % 3];
    endfunction

    // Sign-extend a coordinate and shift it into place
    function automatic logic [19:0] place(input logic [11:0] value, input int shift);
        place = 20'(signed'(value)) << shift;
    endfunction

    logic [2:0]  sign_d;
    logic [26:0] product [3];

    for (genvar l = 0; l < 3; l++) begin : g_multiplier
        // The first two multipliers also form the cross products. Each term takes one
        // coordinate of the edges from point 2, offset from the column.
        localparam bit CROSS = (l < 2);
        localparam int A_LEFT_POINT = (l == 0) ? 0 : 2;
        localparam int A_RIGHT_POINT = (l == 0) ? 2 : 0;
        localparam int A_OFFSET = (l == 0) ? 1 : 2;
        localparam int B_OFFSET = (l == 0) ? 2 : 1;

        // One select line per candidate word, index 3k + c for coordinate c of point k:
        //   a left:   P << 7, Q << 7, V rows with the sign, negated R rows << 7
        //   a right:  negated P << 7, negated Q << 7, 64
        //   b first:  P << 7, P << 6, Q << 6, U rows
        //   b second: negated P << 6, negated Q << 6, P << 6, 32
        //   b third:  negated P << 6, P << 6
        logic [23:0] a_left_select_d;
        logic [18:0] a_right_select_d;
        logic [29:0] b_first_select_d;
        logic [27:0] b_second_select_d;
        logic [17:0] b_third_select_d;
        logic [23:0] a_left_select_q;
        logic [18:0] a_right_select_q;
        logic [29:0] b_first_select_q;
        logic [27:0] b_second_select_q;
        logic [17:0] b_third_select_q;
        logic        a_carry_q;
        logic        a_sign_carry_q;
        logic        b_carry_low_q;
        logic        b_carry_high_q;
        logic        sign_row0_q;
        logic        sign_row1_q;
        logic        sign_row2_q;
        logic [19:0] a_left;
        logic [19:0] a_right;
        logic        a_carry;
        logic [19:0] b_first;
        logic [19:0] b_second;
        logic [19:0] b_third;
        logic [20:0] a_wide;
        logic [19:0] b_compressed_sum;
        logic [19:0] b_compressed_carry;
        logic [20:0] b_wide;
        logic [12:0] multiplicand_q;
        logic [13:0] multiplier_q;

        // Decode the candidates of the next operation
        always_comb begin
            for (int k = 0; k < 3; k++) begin
                for (int c = 0; c < 3; c++) begin
                    a_left_select_d[3*k + c] = CROSS && op_cross_p && (k == A_LEFT_POINT) && column_past(col_hot, c, A_OFFSET);
                    a_left_select_d[9 + 3*k + c] = (op_covariance && (k == l) && col_hot[c])
                        || (CROSS && op_cross_q && (k == A_LEFT_POINT) && column_past(col_hot, c, A_OFFSET));
                    a_right_select_d[3*k + c] = CROSS && op_cross_p && (k == A_RIGHT_POINT) && column_past(col_hot, c, A_OFFSET);
                    a_right_select_d[9 + 3*k + c] = CROSS && op_cross_q && (k == A_RIGHT_POINT) && column_past(col_hot, c, A_OFFSET);
                    b_first_select_d[3*k + c] = op_covariance && (k == l) && row_hot[c];
                    b_first_select_d[9 + 3*k + c] = (CROSS && op_cross_p && (k == 1) && column_past(col_hot, c, B_OFFSET))
                        || (op_translation && (k == 0) && (c == l));
                    b_first_select_d[18 + 3*k + c] = CROSS && op_cross_q && (k == 1) && column_past(col_hot, c, B_OFFSET);
                    b_second_select_d[3*k + c] = (op_covariance && (k == (l + 1) % 3) && row_hot[c])
                        || (CROSS && op_cross_p && (k == 2) && column_past(col_hot, c, B_OFFSET));
                    b_second_select_d[9 + 3*k + c] = CROSS && op_cross_q && (k == 2) && column_past(col_hot, c, B_OFFSET);
                    b_second_select_d[18 + 3*k + c] = op_translation && (k == 1) && (c == l);
                    b_third_select_d[3*k + c] = op_covariance && (k == (l + 2) % 3) && row_hot[c];
                    b_third_select_d[9 + 3*k + c] = op_translation && (k == 2) && (c == l);
                end
            end
            for (int r = 0; r < 3; r++) begin
                a_left_select_d[18 + r] = op_rotation && row_hot[r];
                a_left_select_d[21 + r] = op_translation && row_hot[r];
                b_first_select_d[27 + r] = op_rotation && col_hot[r];
            end
            a_right_select_d[18] = op_rotation;
            b_second_select_d[27] = op_rotation;
        end

        // Register every select next to its multiplexer, one copy per word
        (* keep *)
        always_ff @(posedge gated_clk) begin
            a_left_select_q <= a_left_select_d;
            a_right_select_q <= a_right_select_d;
            b_first_select_q <= b_first_select_d;
            b_second_select_q <= b_second_select_d;
            b_third_select_q <= b_third_select_d;
            a_carry_q <= (CROSS && (op_cross_p || op_cross_q)) || op_translation;
            a_sign_carry_q <= op_rotation;
            b_carry_low_q <= op_covariance || (CROSS && (op_cross_p || op_cross_q));
            b_carry_high_q <= op_covariance;
        end

        // Keep the reflection sign of this column once per V row
        (* keep *)
        always_ff @(posedge gated_clk) begin
            if (sign_compute_q) begin
                sign_row0_q <= sign_d[l];
                sign_row1_q <= sign_d[l];
                sign_row2_q <= sign_d[l];
            end
        end

        // Select the operands
        always_comb begin
            a_left = 20'd0;
            a_right = {13'd0, a_right_select_q[18], 6'd0};
            b_first = 20'd0;
            b_second = {14'd0, b_second_select_q[27], 5'd0};
            b_third = 20'd0;
            for (int k = 0; k < 3; k++) begin
                for (int c = 0; c < 3; c++) begin
                    a_left |= {20{a_left_select_q[3*k + c]}} & place(point_p_q[k][c], 7);
                    a_left |= {20{a_left_select_q[9 + 3*k + c]}} & place(point_q_q[k][c], 7);
                    a_right |= {20{a_right_select_q[3*k + c]}} & ~place(point_p_q[k][c], 7);
                    a_right |= {20{a_right_select_q[9 + 3*k + c]}} & ~place(point_q_q[k][c], 7);
                    b_first |= {20{b_first_select_q[3*k + c]}} & place(point_p_q[k][c], 7);
                    b_first |= {20{b_first_select_q[9 + 3*k + c]}} & place(point_p_q[k][c], 6);
                    b_first |= {20{b_first_select_q[18 + 3*k + c]}} & place(point_q_q[k][c], 6);
                    b_second |= {20{b_second_select_q[3*k + c]}} & ~place(point_p_q[k][c], 6);
                    b_second |= {20{b_second_select_q[9 + 3*k + c]}} & ~place(point_q_q[k][c], 6);
                    b_second |= {20{b_second_select_q[18 + 3*k + c]}} & place(point_p_q[k][c], 6);
                    b_third |= {20{b_third_select_q[3*k + c]}} & ~place(point_p_q[k][c], 6);
                    b_third |= {20{b_third_select_q[9 + 3*k + c]}} & place(point_p_q[k][c], 6);
                end
            end
            a_left |= {20{a_left_select_q[18]}} & (v_q[0][l] ^ {20{sign_row0_q}});
            a_left |= {20{a_left_select_q[19]}} & (v_q[1][l] ^ {20{sign_row1_q}});
            a_left |= {20{a_left_select_q[20]}} & (v_q[2][l] ^ {20{sign_row2_q}});
            for (int r = 0; r < 3; r++) begin
                a_left |= {20{a_left_select_q[21 + r]}} & ~place(rot_q[r][l], 7);
                b_first |= {20{b_first_select_q[27 + r]}} & u_q[r][l];
            end
            a_carry = a_carry_q | (a_sign_carry_q & sign_row0_q);
        end

        // Add with the carries in the free low bit and the appended bit. Every operand
        // sits 7 (a) or 6 (b) bits up, so the same upper bits feed the multiplier.
        assign a_wide = {a_left, 1'b1} + {a_right, a_carry};
        assign b_compressed_sum = b_first ^ b_second ^ b_third;
        assign b_compressed_carry = (b_first & b_second) | (b_first & b_third) | (b_second & b_third);
        assign b_wide = {b_compressed_sum, 1'b1} + {b_compressed_carry[18:0], b_carry_low_q, b_carry_high_q};

        always_ff @(posedge gated_clk) begin
            multiplicand_q <= a_wide[20:8];
            multiplier_q <= b_wide[20:7];
        end

        kr_solver_multiplier u_multiplier (
            .clk          (gated_clk),
            .multiplicand (multiplicand_q),
            .multiplier   (multiplier_q),
            .product      (product[l])
        );
    end

    // Rounding constants and the map sum enter through the addend
    logic [8:0]  addend_select_q;
    logic        addend_rotation_q;
    logic        addend_translation_q;
    logic [13:0] addend_terms [3];
    logic [13:0] addend_compressed_sum;
    logic [12:0] addend_compressed_carry;
    logic [13:0] addend_sum;
    logic [27:0] addend_d;
    logic [27:0] addend_q [3];

    (* keep *)
    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 3; k++) begin
            addend_select_q[3*k +: 3] <= op_translation ? row_hot : 3'd0;
        end
        addend_rotation_q <= op_rotation;
        addend_translation_q <= op_translation;
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            addend_terms[k] = 14'd0;
            for (int c = 0; c < 3; c++) begin
                addend_terms[k] |= {14{addend_select_q[3*k + c]}} & 14'(signed'(point_q_q[k][c]));
            end
        end
        addend_compressed_sum = addend_terms[0] ^ addend_terms[1] ^ addend_terms[2];
        addend_compressed_carry = (addend_terms[0][12:0] & addend_terms[1][12:0]) | (addend_terms[0][12:0] & addend_terms[2][12:0]) | (addend_terms[1][12:0] & addend_terms[2][12:0]);
        addend_sum = addend_compressed_sum + {addend_compressed_carry, addend_translation_q};
        addend_d = {{4{addend_sum[13]}}, addend_sum, addend_translation_q, 9'd0} | {15'd0, addend_rotation_q, 12'd0};
    end

    always_ff @(posedge gated_clk) begin
        addend_q[0] <= addend_d;
        addend_q[1] <= addend_q[0];
        addend_q[2] <= addend_q[1];
    end

    // Accumulate in two halves so no carry chain exceeds 16 bits
    logic [15:0] low_terms [4];
    logic [13:0] high_terms [4];
    logic [15:0] low_first_sum;
    logic [15:0] low_first_carry;
    logic [15:0] low_second_sum;
    logic [15:0] low_second_carry;
    logic [13:0] high_first_sum;
    logic [13:0] high_first_carry;
    logic [13:0] high_second_sum;
    logic [13:0] high_second_carry;
    logic [15:0] low_d;
    logic [13:0] high_d;
    logic [15:0] low_q;
    logic [13:0] high_q;
    logic [27:0] mac_result_d;
    logic [27:0] mac_result_q;

    always_comb begin
        low_terms[0] = 16'(addend_q[2][13:0]);
        high_terms[0] = addend_q[2][27:14];
        for (int l = 0; l < 3; l++) begin
            low_terms[1 + l] = 16'(product[l][13:0]);
            high_terms[1 + l] = 14'(signed'(product[l][26:14]));
        end
        low_first_sum = low_terms[0] ^ low_terms[1] ^ low_terms[2];
        low_first_carry = ((low_terms[0] & low_terms[1]) | (low_terms[0] & low_terms[2]) | (low_terms[1] & low_terms[2])) << 1;
        low_second_sum = low_first_sum ^ low_first_carry ^ low_terms[3];
        low_second_carry = ((low_first_sum & low_first_carry) | (low_first_sum & low_terms[3]) | (low_first_carry & low_terms[3])) << 1;
        low_d = low_second_sum + low_second_carry;
        high_first_sum = high_terms[0] ^ high_terms[1] ^ high_terms[2];
        high_first_carry = ((high_terms[0] & high_terms[1]) | (high_terms[0] & high_terms[2]) | (high_terms[1] & high_terms[2])) << 1;
        high_second_sum = high_first_sum ^ high_first_carry ^ high_terms[3];
        high_second_carry = ((high_first_sum & high_first_carry) | (high_first_sum & high_terms[3]) | (high_first_carry & high_terms[3])) << 1;
        high_d = high_second_sum + high_second_carry;
        mac_result_d = {high_q + 14'(low_q[15:14]), low_q[13:0]};
    end

    always_ff @(posedge gated_clk) begin
        low_q <= low_d;
        high_q <= high_d;
        mac_result_q <= mac_result_d;
    end

    // Result destinations

    logic [4:0]  top_bit;
    logic [19:0] normalized;
    logic        cross_fits;
    logic [11:0] rot_value;

    // Find the highest magnitude bit of the first pass
    always_comb begin
        top_bit = 5'd0;
        for (int b = 0; b < 27; b++) begin
            if (or_q[b]) begin
                top_bit = 5'(b + 1);
            end
        end
    end

    // Shift the largest magnitude to bit 15, truncating
    assign normalized = 20'(($signed(mac_result_q) <<< norm_shift_q) >>> 11);
    assign cross_fits = (&mac_result_q[27:10]) | ~(|mac_result_q[27:10]);

    // Saturate the rotation entry to 12 bits
    always_comb begin
        if ($signed(mac_result_q[27:13]) > 15'sd2047) begin
            rot_value = 12'h7FF;
        end else if ($signed(mac_result_q[27:13]) < -15'sd2048) begin
            rot_value = 12'h800;
        end else begin
            rot_value = mac_result_q[24:13];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start_q) begin
            or_q <= 27'd0;
        end else if (or_accumulate_q) begin
            or_q <= or_q | (mac_result_q[26:0] ^ {27{mac_result_q[27]}});
        end
        if (norm_detect_q) begin
            norm_shift_q <= 5'd27 - top_bit;
        end
        if (start_q) begin
            collinear_p_q <= 1'b1;
            collinear_q_q <= 1'b1;
        end else if (cross_check_q) begin
            if (cross_side_q) begin
                collinear_q_q <= collinear_q_q & cross_fits;
            end else begin
                collinear_p_q <= collinear_p_q & cross_fits;
            end
        end
        for (int e = 0; e < 9; e++) begin
            if (rot_select_q[e]) begin
                rot_q[e / 3][e % 3] <= rot_value;
            end
        end
    end

    // Reflection signs

    logic [19:0] singular [3];
    logic [19:0] singular_magnitude [3];
    logic [2:0]  negative;
    logic [2:0]  smallest;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            singular[k] = h_q[k][k];
            negative[k] = singular[k][19];
            singular_magnitude[k] = singular[k] ^ {20{singular[k][19]}};
        end
        if (singular_magnitude[0] <= singular_magnitude[1] && singular_magnitude[0] <= singular_magnitude[2]) begin
            smallest = 3'b001;
        end else if (singular_magnitude[1] <= singular_magnitude[2]) begin
            smallest = 3'b010;
        end else begin
            smallest = 3'b100;
        end
    end

    assign sign_d = (^negative) ? (negative ^ smallest) : negative;

    // Matrix registers

    for (genvar r = 0; r < 3; r++) begin : g_h_row
        for (genvar c = 0; c < 3; c++) begin : g_h_column
            logic [8:0]  select_q;
            logic [19:0] h_d;

            (* keep *)
            always_ff @(posedge gated_clk) begin
                select_q <= h_select_d[r][c];
            end

            assign h_d = ({20{select_q[0]}} & normalized)
                | ({20{select_q[1 + SUM_X]}} & vector_result[SUM_X])
                | ({20{select_q[1 + SUM_Y]}} & vector_result[SUM_Y])
                | ({20{select_q[1 + DIFF_X]}} & vector_result[DIFF_X])
                | ({20{select_q[1 + DIFF_Y]}} & vector_result[DIFF_Y])
                | ({20{select_q[5]}} & pair_x_result[0])
                | ({20{select_q[6]}} & pair_y_result[0])
                | ({20{select_q[7]}} & pair_x_result[1])
                | ({20{select_q[8]}} & pair_y_result[1]);

            always_ff @(posedge gated_clk) begin
                if (|select_q) begin
                    h_q[r][c] <= h_d;
                end
            end
        end
    end

    // Return the rotated columns, or start both rotations from the identity
    for (genvar r = 0; r < 3; r++) begin : g_uv_row
        for (genvar c = 0; c < 3; c++) begin : g_uv_column
            localparam logic [19:0] IDENTITY = (r == c) ? UNIT : 20'd0;

            logic [1:0] u_select_q;
            logic [1:0] v_select_q;

            (* keep *)
            always_ff @(posedge gated_clk) begin
                u_select_q <= uv_select_d[c];
                v_select_q <= uv_select_d[c];
            end

            always_ff @(posedge gated_clk) begin
                if (start_u_q || (|u_select_q)) begin
                    u_q[r][c] <= ({20{u_select_q[0]}} & pair_x_result[2 + r]) | ({20{u_select_q[1]}} & pair_y_result[2 + r]) | ({20{start_u_q}} & IDENTITY);
                end
                if (start_v_q || (|v_select_q)) begin
                    v_q[r][c] <= ({20{v_select_q[0]}} & pair_x_result[5 + r]) | ({20{v_select_q[1]}} & pair_y_result[5 + r]) | ({20{start_v_q}} & IDENTITY);
                end
            end
        end
    end

    // Translation

    logic [17:0] scaled;
    logic [15:0] offset_d;
    logic [15:0] offset_q;
    logic [5:0]  quotient_high_d;
    logic [1:0]  remainder_high_d;
    logic [5:0]  quotient_high_q;
    logic [1:0]  remainder_high_q;
    logic [7:0]  dividend_low_q;
    logic [7:0]  quotient_low_d;
    logic [13:0] quotient;

    // Divide a radix-4 digit, with the running remainder, by three
    function automatic logic [3:0] divide_digit(input logic [1:0] remainder, input logic [1:0] digit);
        case ({remainder, digit})
            4'd0: divide_digit = {2'd0, 2'd0};
            4'd1: divide_digit = {2'd0, 2'd1};
            4'd2: divide_digit = {2'd0, 2'd2};
            4'd3: divide_digit = {2'd1, 2'd0};
            4'd4: divide_digit = {2'd1, 2'd1};
            4'd5: divide_digit = {2'd1, 2'd2};
            4'd6: divide_digit = {2'd2, 2'd0};
            4'd7: divide_digit = {2'd2, 2'd1};
            4'd8: divide_digit = {2'd2, 2'd2};
            4'd9: divide_digit = {2'd3, 2'd0};
            4'd10: divide_digit = {2'd3, 2'd1};
            default: divide_digit = {2'd3, 2'd2};
        endcase
    endfunction

    // Limit to the 14-bit range and offset to a non-negative dividend
    assign scaled = mac_result_q[27:10];

    always_comb begin
        if ($signed(scaled) < -18'sd24576) begin
            offset_d = 16'd0;
        end else if ($signed(scaled) > 18'sd24575) begin
            offset_d = 16'd49151;
        end else begin
            offset_d = 16'(scaled + 18'd24576);
        end
    end

    // Divide the upper byte. The dividend is below 49152, so its top digit is the first remainder.
    always_comb begin
        logic [1:0] remainder;
        remainder = offset_q[15:14];
        for (int d = 2; d >= 0; d--) begin
            {quotient_high_d[2*d +: 2], remainder} = divide_digit(remainder, offset_q[8 + 2*d +: 2]);
        end
        remainder_high_d = remainder;
    end

    // Divide the lower byte
    always_comb begin
        logic [1:0] remainder;
        remainder = remainder_high_q;
        for (int d = 3; d >= 0; d--) begin
            {quotient_low_d[2*d +: 2], remainder} = divide_digit(remainder, dividend_low_q[2*d +: 2]);
        end
    end

    assign quotient = {quotient_high_q, quotient_low_d};

    always_ff @(posedge gated_clk) begin
        if (trans_stage1_q) begin
            offset_q <= offset_d;
        end
        if (trans_stage2_q) begin
            quotient_high_q <= quotient_high_d;
            remainder_high_q <= remainder_high_d;
            dividend_low_q <= offset_q[7:0];
        end
        for (int i = 0; i < 3; i++) begin
            if (trans_select_q[i]) begin
                trans_q[i] <= {~quotient[13], quotient[12:0]};
            end
        end
    end

    // Outputs

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                rot[12*(3*i + j) +: 12] = rot_q[i][j];
            end
            trans[14*i +: 14] = trans_q[i];
        end
    end

    assign degenerate = repeat_q | collinear_p_q | collinear_q_q;

endmodule
