// Triplet sampler

module kr_sampler #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   seed_select,
    input  logic [31:0]            cfg_seed,
    input  logic                   fill,
    input  logic [8:0]             corr_count,
    output logic [3*LANES*8-1:0]   draw_index,
    output logic [LANES-1:0]       draw_repeat
);

    localparam int DRAWS = 3 * LANES;
    localparam logic [31:0] TAPS = 32'h8020_0003;

    // Advance the Galois register by 32 single steps
    function automatic logic [31:0] advance(input logic [31:0] state);
        logic [31:0] next;
        next = state;
        for (int step = 0; step < 32; step++) begin
            next = (next >> 1) ^ ({32{next[0]}} & TAPS);
        end
        return next;
    endfunction

    // Rows of the 32-step transition matrix, so each next bit is one balanced
    // XOR of the state bits it depends on. Written as 32 serial steps, the
    // advance synthesized to an XOR chain about 30 gates deep.
    function automatic logic [31:0][31:0] transition_rows();
        logic [31:0][31:0] rows;
        logic [31:0] column;
        for (int source = 0; source < 32; source++) begin
            column = advance(32'd1 << source);
            for (int target = 0; target < 32; target++) begin
                rows[target][source] = column[target];
            end
        end
        return rows;
    endfunction

    localparam logic [31:0][31:0] TRANSITION = transition_rows();

    // Add three words without carry propagation
    function automatic logic [49:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
        logic [24:0] both;
        both = (a & b) | (a & c) | (b & c);
        return {both[23:0], 1'b0, a ^ b ^ c};
    endfunction

    // Reduce a byte times C to a sum and a carry row
    // Every row is at most the product, which fits in 17 bits, so the rows add to
    // the product exactly.
    function automatic logic [33:0] multiply_rows(input logic [7:0] multiplier, input logic [8:0] multiplicand);
        logic [24:0] row [8];
        logic [49:0] first;
        logic [49:0] second;
        logic [49:0] third;
        logic [49:0] fourth;
        logic [49:0] fifth;
        logic [49:0] sixth;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            row[bit_index] = multiplier[bit_index] ? (25'(multiplicand) << bit_index) : 25'd0;
        end
        first  = compress(row[0], row[1], row[2]);
        second = compress(row[3], row[4], row[5]);
        third  = compress(first[24:0], first[49:25], second[24:0]);
        fourth = compress(second[49:25], row[6], row[7]);
        fifth  = compress(third[24:0], third[49:25], fourth[24:0]);
        sixth  = compress(fifth[24:0], fifth[49:25], fourth[49:25]);
        return {sixth[41:25], sixth[16:0]};
    endfunction

    logic        draw_busy_q;
    logic [3:0]  draw_slot_q;
    logic        draw;
    logic [3:0]  slot;
    logic [31:0] lfsr_q;
    logic [31:0] lfsr_base;
    logic [31:0] lfsr_next;

    logic        product_pending_q;
    logic [3:0]  product_slot_q;
    logic        sum_pending_q;
    logic [3:0]  sum_slot_q;
    logic [33:0] high_rows;
    logic [33:0] low_rows;
    logic [49:0] joined_rows;
    logic [24:0] product_sum_q;
    logic [24:0] product_carry_q;
    logic [16:0] low_carry_q;
    logic [49:0] final_rows;
    logic [24:0] scaled;

    logic [7:0]  index_q [DRAWS];

    // Sequence one draw a cycle
    assign draw = fill | draw_busy_q;
    assign slot = fill ? 4'd0 : draw_slot_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            draw_busy_q <= 1'b0;
            draw_slot_q <= '0;
        end else if (draw) begin
            draw_busy_q <= (slot != 4'(DRAWS - 1));
            draw_slot_q <= slot + 4'd1;
        end
    end

    // Advance the seed in every idle cycle
    // The first draw of a frame then only keeps the value already loaded, so the
    // seed multiplexer follows the registered phase instead of match_done.
    assign lfsr_base = seed_select ? cfg_seed : lfsr_q;

    for (genvar target = 0; target < 32; target++) begin : gen_advance
        assign lfsr_next[target] = ^(lfsr_base & TRANSITION[target]);
    end

    always_ff @(posedge clk) begin
        if (seed_select || draw) begin
            lfsr_q <= lfsr_next;
        end
    end

    // Track each draw through the multiply
    always_ff @(posedge clk) begin
        if (rst) begin
            product_pending_q <= 1'b0;
            sum_pending_q     <= 1'b0;
        end else begin
            product_pending_q <= draw;
            sum_pending_q     <= product_pending_q;
        end
    end

    always_ff @(posedge clk) begin
        product_slot_q <= slot;
        sum_slot_q     <= product_slot_q;
    end

    // Multiply the upper half by C in two byte slices
    // The product stays in carry-save form, because C arrives from its register in
    // this cycle with a wide fanout. Three of the four slice words are joined here,
    // which leaves one compression and the carry-propagate add to the next stage.
    assign high_rows   = multiply_rows(lfsr_q[31:24], corr_count);
    assign low_rows    = multiply_rows(lfsr_q[23:16], corr_count);
    assign joined_rows = compress({high_rows[16:0], 8'd0}, {high_rows[33:17], 8'd0}, 25'(low_rows[16:0]));

    always_ff @(posedge clk) begin
        if (product_pending_q) begin
            product_sum_q   <= joined_rows[24:0];
            product_carry_q <= joined_rows[49:25];
            low_carry_q     <= low_rows[33:17];
        end
    end

    // Add the words and keep bits 23 to 16 of the full product
    assign final_rows = compress(product_sum_q, product_carry_q, 25'(low_carry_q));
    assign scaled     = final_rows[24:0] + final_rows[49:25];

    // Write the index to its slot
    for (genvar draw_number = 0; draw_number < DRAWS; draw_number++) begin : gen_index
        always_ff @(posedge clk) begin
            if (sum_pending_q && sum_slot_q == 4'(draw_number)) begin
                index_q[draw_number] <= scaled[23:16];
            end
        end

        assign draw_index[8*draw_number +: 8] = index_q[draw_number];
    end

    // Flag triplets with a repeated index

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_repeat
        assign draw_repeat[lane] = (index_q[3*lane] == index_q[3*lane+1])
                                 | (index_q[3*lane] == index_q[3*lane+2])
                                 | (index_q[3*lane+1] == index_q[3*lane+2]);
    end

endmodule
