// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

    logic         core_clk = 1'b0;
    logic         apb_pclk = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    logic [7:0]   apb_mask;
    logic [7:0]   core_mask;
    logic [31:0]  core_state;
    logic [31:0]  apb_state;
    int           cycles;
    int           seed;
    int           core_cycle = 0;
    int           apb_cycle = 0;
    int           samples;
    string        samples_path;

    logic [127:0] m_axis_tdata;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic         s_axis_tready;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;

    // Leave both resets released. In shift every scan flop takes SI, and the
    // reset synchronizers are scan flops like the rest.
    kirksville_reg dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .s_axis_tdata  (256'd0),
        .s_axis_tuser  (3'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (1'b1),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run both clocks at 100 MHz, out of phase
    always #5 core_clk = !core_clk;

    initial begin
        #3;
        forever #5 apb_pclk = !apb_pclk;
    end

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state ^ (state << 13);
        value = value ^ (value >> 17);
        return value ^ (value << 5);
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("apb_mask=%h", apb_mask)) apb_mask = 8'h80;
        if (!$value$plusargs("samples=%s", samples_path)) samples_path = "samples.txt";
        core_mask = ~apb_mask;
        core_state = 32'h2545f491 ^ seed;
        apb_state = 32'h9e3779b9 ^ seed;
        samples = $fopen(samples_path, "w");
        if (samples == 0) begin
            $display("scan_shift_tb: cannot open %s", samples_path);
            $fatal(1);
        end
        $display("scan_shift_tb: shifting %0d cycles, seed %0d", cycles, seed);
    end

    // Sample each domain's outputs before its falling edge moves the inputs
    always @(negedge core_clk) begin
        core_state = next_random(core_state);
        $fdisplay(samples, "core %h %b %b", core_mask, (scan_in & apb_mask) | (core_state[7:0] & core_mask), scan_out);
        scan_in = (scan_in & apb_mask) | (core_state[7:0] & core_mask);
        core_cycle = core_cycle + 1;
        if (core_cycle % 1000 == 0) $display("scan_shift_tb: cycle %0d", core_cycle);
        if (core_cycle == cycles) begin
            $fclose(samples);
            $display("scan_shift_tb: done");
            $finish;
        end
    end

    always @(negedge apb_pclk) begin
        apb_state = next_random(apb_state);
        $fdisplay(samples, "apb %h %b %b", apb_mask, (scan_in & core_mask) | (apb_state[7:0] & apb_mask), scan_out);
        scan_in = (scan_in & core_mask) | (apb_state[7:0] & apb_mask);
        apb_cycle = apb_cycle + 1;
    end

endmodule
