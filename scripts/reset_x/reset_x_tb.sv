// Four-state reset bench

`timescale 1ps / 1ps

module reset_x_tb;

    localparam int CORE_HALF_PERIOD = 444;
    localparam int APB_HALF_PERIOD = 5000;
    localparam int APB_PHASE = 1700;
    localparam int CORE_RESET_CYCLES = 48;
    localparam int APB_RESET_CYCLES = 4;
    localparam int CHECK_FROM_EDGE = 3;
    localparam int CORE_CYCLES_AFTER = 2000;
    localparam int APB_CYCLES_AFTER = 100;
    localparam int MAX_REPORTS = 10;

    logic         core_clk = 1'b0;
    logic         apb_pclk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         apb_presetn = 1'b0;
    logic         hold_core_reset;
    logic         hold_apb_reset;

    logic         s_axis_tready;
    logic [127:0] m_axis_tdata;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;
    logic [7:0]   scan_out;

    int           core_edges = 0;
    int           apb_edges = 0;
    int           core_release_edge = -1;
    int           apb_release_edge = -1;
    int           ready_edge = -1;
    int           core_samples = 0;
    int           apb_samples = 0;
    int           unknowns = 0;
    logic         released = 1'b0;

    // Every input sits at its idle value, and the output stream's receiver is ready
    kirksville_reg dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .s_axis_tdata  (256'd0),
        .s_axis_tuser  (3'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (apb_presetn),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Run the core clock at 1.125 GHz and the APB clock at 100 MHz
    always #(CORE_HALF_PERIOD) core_clk = !core_clk;

    initial begin
        #(APB_PHASE);
        forever #(APB_HALF_PERIOD) apb_pclk = !apb_pclk;
    end

    // Count edges from the start, with both resets asserted at time 0
    always @(posedge core_clk) core_edges <= core_edges + 1;
    always @(posedge apb_pclk) apb_edges <= apb_edges + 1;

    initial begin
        hold_core_reset = $test$plusargs("skip_core_reset");
        hold_apb_reset = $test$plusargs("skip_apb_reset");
        core_rst_n = hold_core_reset;
        apb_presetn = hold_apb_reset;
        $display("reset_x_tb: resets asserted for %0d core and %0d APB cycles%0s%0s", CORE_RESET_CYCLES,
                 APB_RESET_CYCLES, hold_core_reset ? ", core reset left off" : "",
                 hold_apb_reset ? ", APB reset left off" : "");

        // Release both once each has seen its minimum number of edges
        wait (core_edges >= CORE_RESET_CYCLES && apb_edges >= APB_RESET_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        apb_presetn = 1'b1;
        released = 1'b1;
        core_release_edge = core_edges;
        apb_release_edge = apb_edges;
        $display("reset_x_tb: released after %0d core and %0d APB edges at %0t ps", core_edges, apb_edges, $time);

        wait (core_edges >= core_release_edge + CORE_CYCLES_AFTER && apb_edges >= apb_release_edge + APB_CYCLES_AFTER);
        @(negedge core_clk);
        $display("reset_x_tb: sampled %0d core and %0d APB cycles", core_samples, apb_samples);
        if (ready_edge < 0) begin
            $display("reset_x_tb: s_axis_tready did not rise");
        end else begin
            $display("reset_x_tb: s_axis_tready rose %0d core cycles after release", ready_edge - core_release_edge);
        end
        $display("reset_x_tb: final s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b irq %b scan_out %b",
                 s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, irq, scan_out);
        $display("reset_x_tb: unknown samples %0d", unknowns);
        $finish;
    end

    // Sample each domain's control outputs between its edges, once its own
    // reset has reached the logic
    always @(negedge core_clk) begin
        if (core_edges >= CHECK_FROM_EDGE) begin
            core_samples = core_samples + 1;
            check("s_axis_tready", s_axis_tready);
            check("m_axis_tvalid", m_axis_tvalid);
            check("m_axis_tlast", m_axis_tlast);
            check("scan_out", ^scan_out);
            if (released && ready_edge < 0 && s_axis_tready === 1'b1) ready_edge = core_edges;
        end
    end

    always @(negedge apb_pclk) begin
        if (apb_edges >= CHECK_FROM_EDGE) begin
            apb_samples = apb_samples + 1;
            check("apb_pready", apb_pready);
            check("apb_pslverr", apb_pslverr);
            check("irq", irq);
        end
    end

    task automatic check(input string name, input logic value);
        if ($isunknown(value)) begin
            unknowns = unknowns + 1;
            if (unknowns <= MAX_REPORTS) begin
                $display("reset_x_tb: %0s is %b at %0t ps, %0s", name, value, $time, released ? "after release" : "in reset");
            end
        end
    endtask

endmodule
