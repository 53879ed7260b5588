// Sixteen-element distance sum

module kr_match_sum16 (
    input  logic [127:0] values,
    output logic [11:0]  sum_word,
    output logic [11:0]  carry_word
);

    // Reduce to a sum word and a carry word
    // Every row is at most the total, and 16 x 255 fits in 12 bits, so no row ever
    // carries out of bit 11. The two words therefore add to the total exactly, and
    // the final add is left to the next stage.
    logic [11:0] row0 [16];
    logic [11:0] row1 [11];
    logic [11:0] row2 [8];
    logic [11:0] row3 [6];
    logic [11:0] row4 [4];
    logic [11:0] row5 [3];
    logic [11:0] row6 [2];

    function automatic logic [11:0] carry_row(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            row0[k] = {4'b0000, values[8*k +: 8]};
        end

        for (int k = 0; k < 5; k++) begin
            row1[2*k] = row0[3*k] ^ row0[3*k+1] ^ row0[3*k+2];
            row1[2*k+1] = carry_row(row0[3*k], row0[3*k+1], row0[3*k+2]);
        end
        row1[10] = row0[15];

        for (int k = 0; k < 3; k++) begin
            row2[2*k] = row1[3*k] ^ row1[3*k+1] ^ row1[3*k+2];
            row2[2*k+1] = carry_row(row1[3*k], row1[3*k+1], row1[3*k+2]);
        end
        row2[6] = row1[9];
        row2[7] = row1[10];

        for (int k = 0; k < 2; k++) begin
            row3[2*k] = row2[3*k] ^ row2[3*k+1] ^ row2[3*k+2];
            row3[2*k+1] = carry_row(row2[3*k], row2[3*k+1], row2[3*k+2]);
        end
        row3[4] = row2[6];
        row3[5] = row2[7];

        for (int k = 0; k < 2; k++) begin
            row4[2*k] = row3[3*k] ^ row3[3*k+1] ^ row3[3*k+2];
            row4[2*k+1] = carry_row(row3[3*k], row3[3*k+1], row3[3*k+2]);
        end

        row5[0] = row4[0] ^ row4[1] ^ row4[2];
        row5[1] = carry_row(row4[0], row4[1], row4[2]);
        row5[2] = row4[3];

        row6[0] = row5[0] ^ row5[1] ^ row5[2];
        row6[1] = carry_row(row5[0], row5[1], row5[2]);
    end

    assign sum_word = row6[0];
    assign carry_word = row6[1];

endmodule
