// Output stream skid

module kr_output_skid (
    input  logic         clk,
    input  logic         rst,

    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic         in_last,
    output logic         in_ready,

    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         last_accepted
);

    logic         out_valid_q;
    logic [127:0] out_data_q;
    logic         out_last_q;
    logic         skid_valid_q;
    logic [127:0] skid_data_q;
    logic         skid_last_q;
    logic         push;
    logic         out_free;

    assign in_ready = !skid_valid_q;
    assign push     = in_valid && in_ready;
    assign out_free = m_axis_tready || !out_valid_q;

    // Refill the output register whenever its beat leaves
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q  <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (out_free) begin
            out_valid_q  <= skid_valid_q || push;
            skid_valid_q <= 1'b0;
        end else if (push) begin
            skid_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            out_data_q <= skid_valid_q ? skid_data_q : in_data;
            out_last_q <= skid_valid_q ? skid_last_q : in_last;
        end
    end

    // Load the skid on every offer while it is empty, so only the valid bit waits for m_axis_tready
    always_ff @(posedge clk) begin
        if (in_ready) begin
            skid_data_q <= in_data;
            skid_last_q <= in_last;
        end
    end

    // Drop valid in the first cycle of a reset
    // The last flag has no reset of its own, so it is shown only with valid,
    // which keeps it at 0 through a reset and before the first result.
    assign m_axis_tvalid = out_valid_q && !rst;
    assign m_axis_tdata  = out_data_q;
    assign m_axis_tlast  = out_last_q && m_axis_tvalid;
    assign last_accepted = m_axis_tvalid && m_axis_tready && out_last_q;

endmodule
