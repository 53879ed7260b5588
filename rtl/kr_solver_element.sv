// Solver element update

module kr_solver_element #(
    parameter bit VECTOR = 1'b0
) (
    input  logic        clk,
    input  logic [19:0] base,
    input  logic [19:0] partner,
    input  logic [19:0] opposite,
    input  logic        direction,
    input  logic        base_enable_d,
    input  logic [12:0] first_select_d,
    input  logic        first_negate_d,
    input  logic [12:0] partner_select_d,
    input  logic [2:0]  own_select_d,
    input  logic        opposite_select_d,
    input  logic        second_negate_d,
    input  logic        direction_negate_d,
    output logic [19:0] result
);

    // Shift of each one-hot select position. The last first position stands for every
    // shift of 20 or more, which leaves only sign bits. A partner position p shifts by p.
    localparam int FIRST_SHIFTS [13] = '{0, 1, 2, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20};
    localparam int OWN_SHIFTS [3] = '{6, 10, 15};
    localparam int OPPOSITE_SHIFT = 1;

    logic [12:0] first_select_q;
    logic        first_negate_q;
    logic [12:0] partner_select_q;
    logic [2:0]  own_select_q;
    logic        second_negate_q;
    logic        base_enable;
    logic        opposite_select;
    logic        second_negate;
    logic [20:0] first_shifted;
    logic [20:0] second_shifted;
    logic [19:0] base_term;
    logic [19:0] first_term;
    logic [19:0] second_term;
    logic        first_carry;
    logic        second_carry;
    logic [19:0] compressed_sum;
    logic [18:0] compressed_carry;

    // Every element registers its own copy of the controls, so that each copy drives only
    // this element's multiplexers. Keep the copies, or synthesis merges them again.
    (* keep *)
    always_ff @(posedge clk) begin
        first_select_q <= first_select_d;
        first_negate_q <= first_negate_d;
        partner_select_q <= partner_select_d;
        own_select_q <= own_select_d;
        second_negate_q <= second_negate_d;
    end

    // Base enable, opposite term and direction sign of the vector pairs
    if (VECTOR) begin : g_vector
        logic base_enable_q;
        logic opposite_select_q;
        logic direction_negate_q;

        (* keep *)
        always_ff @(posedge clk) begin
            base_enable_q <= base_enable_d;
            opposite_select_q <= opposite_select_d;
            direction_negate_q <= direction_negate_d;
        end

        assign base_enable = base_enable_q;
        assign opposite_select = opposite_select_q;
        assign second_negate = second_negate_q | (direction_negate_q & direction);
    end else begin : g_update
        assign base_enable = 1'b1;
        assign opposite_select = 1'b0;
        assign second_negate = second_negate_q;
    end

    // Shift with the first dropped bit kept for rounding
    always_comb begin
        first_shifted = 21'd0;
        second_shifted = 21'd0;
        for (int p = 0; p < 13; p++) begin
            first_shifted |= {21{first_select_q[p]}} & 21'($signed({base, 1'b0}) >>> FIRST_SHIFTS[p]);
        end
        for (int p = 0; p < 13; p++) begin
            second_shifted |= {21{partner_select_q[p]}} & 21'($signed({partner, 1'b0}) >>> p);
        end
        for (int p = 0; p < 3; p++) begin
            second_shifted |= {21{own_select_q[p]}} & 21'($signed({base, 1'b0}) >>> OWN_SHIFTS[p]);
        end
        second_shifted |= {21{opposite_select}} & 21'($signed({opposite, 1'b0}) >>> OPPOSITE_SHIFT);
    end

    // Negate as ones' complement plus the inverted round bit
    assign base_term = {20{base_enable}} & base;
    assign first_term = first_shifted[20:1] ^ {20{first_negate_q}};
    assign second_term = second_shifted[20:1] ^ {20{second_negate}};
    assign first_carry = first_shifted[0] ^ first_negate_q;
    assign second_carry = second_shifted[0] ^ second_negate;

    // Compress the three terms to two
    assign compressed_sum = base_term ^ first_term ^ second_term;
    assign compressed_carry = (base_term[18:0] & first_term[18:0]) | (base_term[18:0] & second_term[18:0]) | (first_term[18:0] & second_term[18:0]);

    // Add once, with one carry in the free low bit and the other as carry-in
    kr_solver_adder #(.WIDTH(20)) u_adder (
        .left     (compressed_sum),
        .right    ({compressed_carry, first_carry}),
        .carry_in (second_carry),
        .sum      (result)
    );

endmodule
