diff -ruN a/tb/kirksville_reg_tb.sv b/tb/kirksville_reg_tb.sv
--- a/tb/kirksville_reg_tb.sv
+++ b/tb/kirksville_reg_tb.sv
@@ -1499,17 +1499,314 @@
         expect_reg(ADDR_STATUS, 32'h0, "STATUS after the APB reset");
     endtask
 
-    // Each test is its own process, which keeps the generated code of each small
-    bit test_started = 1'b0;
-    bit test_finished = 1'b0;
+    // Misaligned addresses of every register
+    task automatic test_apb_misaligned();
+        logic [11:0] address [7];
+        logic [31:0] value [7];
+        logic [31:0] data;
+        logic [31:0] written;
+        logic [31:0] status;
+        logic [11:0] target;
+        bit slave_error;
+        bit aborted;
+        int errors_before;
+
+        // Leave flags in STATUS, so that a write aliased to it would clear them
+        load_case("err_tlast");
+        if (case_in_count == 0) return;
+        program_case_config();
+        clear_status();
+        clear_stream();
+        queue_input(1, case_in_count);
+        expect_case_output();
+        wait_output(case_timeout(), case_name);
+        status = case_status();
+        wait_status(status, case_name);
+
+        // Give every register a value that an aliased read or write would show
+        address = '{ADDR_ID, ADDR_CONTROL, ADDR_SEED, ADDR_THRESHOLD, ADDR_BUDGET, ADDR_STATUS, ADDR_IRQ_ENABLE};
+        value = '{{ID_PREFIX, ID_VERSION, 4'h0, 4'(lanes)}, 32'h1, 32'hDEAD_BEEF, 32'h0013_5A5C, 32'd77, status, 32'h3};
+        for (int index = 1; index < 5; index++) write_reg(address[index], value[index]);
+        write_reg(ADDR_IRQ_ENABLE, value[6]);
+
+        foreach (address[index]) begin
+            errors_before = error_count;
+            for (int offset = 1; offset < 4; offset++) begin
+                target = address[index] | 12'(offset);
+
+                // Read, which must return 0 with pslverr and no wait state
+                apb_access(1'b0, target, '0, 1'b0, data, slave_error, aborted);
+                if (aborted || !slave_error || data !== 32'h0 || apb_response_cycles != 2) begin
+                    fail($sformatf("read of 0x%03h: data 0x%08h, pslverr %0d, %0d wait states", target, data, slave_error,
+                        apb_response_cycles - 2));
+                end
 
-    initial begin
+                // Write a value that differs from the register's, all ones for STATUS
+                written = (address[index] == ADDR_STATUS) ? 32'hFFFF_FFFF : ~value[index];
+                apb_access(1'b1, target, written, 1'b0, data, slave_error, aborted);
+                if (aborted || !slave_error || apb_response_cycles != 2) begin
+                    fail($sformatf("write of 0x%08h to 0x%03h: pslverr %0d, %0d wait states", written, target, slave_error,
+                        apb_response_cycles - 2));
+                end
+                foreach (address[other]) expect_reg(address[other], value[other], $sformatf("after a write to 0x%03h", target));
+            end
+            if (error_count == errors_before) begin
+                note($sformatf("0x%03h plus 1 to 3: reads gave 0 and writes changed nothing, each with pslverr and no wait state",
+                    address[index]));
+            end
+        end
+        expect_irq(1'b1, "STATUS and IRQ_ENABLE after the misaligned writes");
+
+        write_reg(ADDR_IRQ_ENABLE, 32'h0);
+        clear_status();
+    endtask
+
+    // APB reset of several thousand core cycles
+    localparam int LONG_APB_RESET = 5000;
+
+    // Send small_a in two halves with a pause between them, during an APB reset if
+    // asked. The reset pass measures the pause and the plain pass repeats it, so
+    // that both offer the second half to a core in the same state.
+    task automatic split_frame(input bit reset_apb, inout int pause, output int cycles);
+        int half;
+        int reset_start;
+        int resume;
+
+        load_case("small_a");
+        if (case_in_count == 0) return;
+        program_case_config();
+        clear_status();
+        half = case_in_count / 2;
+        clear_stream();
+        queue_input(1, half);
+        expect_case_output();
+        while (stream_next < half) @(negedge core_clk);
+
+        // Resume once the APB domain has been in reset for 48 core and 4 APB cycles
+        reset_start = core_cycle;
+        if (reset_apb) begin
+            apb_presetn <= 1'b0;
+            wait (apb_in_reset);
+            wait_core_cycles(reset_cycles);
+            repeat (4) @(posedge apb_pclk);
+            @(negedge core_clk);
+            pause = core_cycle - reset_start;
+        end else begin
+            wait_core_cycles(pause);
+        end
+
+        // Offer the rest back to back and count the cycles to its last beat
+        resume = core_cycle;
+        queue_input(half + 1, case_in_count);
+        while (stream_next < stream_count && (!reset_apb || core_cycle - reset_start < LONG_APB_RESET)) @(negedge core_clk);
+        cycles = core_cycle - resume;
+        if (!reset_apb) begin
+            wait_output(case_timeout(), "small_a in two halves");
+            wait_status(case_status(), "small_a in two halves");
+            clear_status();
+            return;
+        end
+        if (stream_next < stream_count) begin
+            fail($sformatf("%0d of the %0d beats offered during the APB reset were taken in %0d core cycles", stream_next - half,
+                case_in_count - half, LONG_APB_RESET - pause));
+        end else begin
+            note($sformatf("APB reset %0d core cycles old: the last %0d beats were taken in %0d cycles", pause, case_in_count - half,
+                cycles));
+        end
+
+        // Wait for the result, which must leave before the reset ends
+        while (expect_next < expect_count && core_cycle - reset_start < LONG_APB_RESET) @(negedge core_clk);
+        if (expect_next < expect_count) begin
+            fail($sformatf("%0d of %0d output beats of small_a were sent during the APB reset", expect_next, expect_count));
+            apb_presetn <= 1'b1;
+            wait_output(case_timeout(), "small_a after the APB reset");
+            clear_status();
+            return;
+        end
+        note($sformatf("small_a's result was sent %0d core cycles into the APB reset", core_cycle - reset_start));
+
+        // Offer the next frame, which must wait for the end of the reset and then use the reset values
+        load_case("kept_beat_reset");
+        clear_stream();
+        queue_input(1, case_in_count);
+        expect_case_output();
+        while (core_cycle - reset_start < LONG_APB_RESET) @(negedge core_clk);
+        if (stream_next != 0) fail("the next frame's first beat was taken during the APB reset");
+        apb_presetn <= 1'b1;
+        resume = core_cycle;
+        while (stream_next == 0 && core_cycle - resume < 4000) @(negedge core_clk);
+        note($sformatf("the next frame's first beat was taken %0d core cycles after the APB reset ended", core_cycle - resume));
+        wait_output(case_timeout(), case_name);
+        expect_defaults("defaults after a long APB reset");
+        wait_status(case_status(), case_name);
+        clear_status();
+    endtask
+
+    task automatic test_apb_reset_stream();
+        int pause;
+        int cycles_reset;
+        int cycles_plain;
+
+        note("second half of small_a during a long APB reset");
+        pause = 0;
+        split_frame(1'b1, pause, cycles_reset);
+        note("second half of small_a after the same pause, without a reset");
+        split_frame(1'b0, pause, cycles_plain);
+        if (cycles_reset != cycles_plain) begin
+            fail($sformatf("the second half took %0d core cycles during the APB reset and %0d without", cycles_reset, cycles_plain));
+        end else begin
+            note($sformatf("the second half took %0d core cycles with and without the APB reset", cycles_plain));
+        end
+    endtask
+
+    // Frame B's first beat ends frame A under loader rule 4 and is kept while A's
+    // result is held. The configuration then changes before the result leaves:
+    // by a long APB reset (way 0), by an APB reset of the minimum length that ends
+    // a few cycles earlier (way 1), or by configuration writes (way 2).
+    task automatic kept_beat_round(input int way, input int delay);
+        string second;
+        int first_inputs;
+        int first_outputs;
+        int limit;
+        int waited;
+        int reset_start;
+        int hold;
+        logic [31:0] written [4];
+        logic [31:0] status;
+        logic [31:0] data;
+        logic [127:0] beat;
+        logic [127:0] expected;
+        bit slave_error;
+        bit aborted;
+
+        // Queue A and B, and expect A's result on the kept_beat configuration
+        load_case("kept_beat");
+        if (case_in_count == 0) return;
+        program_case_config();
+        clear_status();
+        tracker_mode = 2;
+        first_inputs = 0;
+        for (int index = 2; index <= case_in_count; index++) begin
+            if (first_inputs == 0 && case_in[index][258]) first_inputs = index - 1;
+        end
+        first_outputs = 0;
+        for (int index = 1; index <= case_out_count; index++) begin
+            if (first_outputs == 0 && case_out[index][128]) first_outputs = index;
+        end
+        for (int index = 0; index < first_outputs; index++) expect_beat[index] = case_out[index + 1];
+        status = case_status();
+        router_enable = 1'b0;
+        clear_stream();
+        queue_input(1, case_in_count);
+
+        // Expect B's result on the configuration that it must see
+        second = (way == 2) ? "kept_beat_written" : "kept_beat_reset";
+        load_case(second);
+        if (case_in_count == 0) return;
+        for (int index = 0; index < 4; index++) written[index] = case_cfg[index];
+        if (way != 2 && {written[0], written[1], written[2], written[3]} !== {RESET_SEED, RESET_THRESHOLD, RESET_BUDGET, RESET_CONTROL}) begin
+            fail({second, " is not made for the reset configuration"});
+        end
+        for (int index = 0; index < case_out_count; index++) expect_beat[first_outputs + index] = case_out[index + 1];
+        expect_next = 0;
+        expect_count = first_outputs + case_out_count;
+        output_complete = 1'b0;
+        limit = case_timeout() + 20000;
+        router_enable = 1'b1;
+
+        // Assert the APB reset as A's first beat is offered, then wait for A's result
+        if (way == 0) begin
+            while (!s_axis_tvalid) @(negedge core_clk);
+            apb_presetn <= 1'b0;
+            reset_start = core_cycle;
+        end
+        waited = 0;
+        while (!m_axis_tvalid && waited < limit) begin
+            @(negedge core_clk);
+            waited = waited + 1;
+        end
+        if (stream_next != first_inputs + 1) begin
+            fail($sformatf("%0d input beats taken while A's result is held, expected %0d", stream_next, first_inputs + 1));
+        end
+
+        // Change the configuration, then release A's result
+        case (way)
+            0: begin
+                hold = 300 + random_below(1701);
+                tracker_mode = 0;
+                wait_core_cycles(hold);
+                if (expect_next != first_outputs) begin
+                    fail($sformatf("%0d output beats sent before the APB reset ended, expected %0d", expect_next, first_outputs));
+                end
+                note($sformatf("A's result released %0d core cycles before the end of an APB reset %0d core cycles long", hold,
+                    core_cycle - reset_start));
+                apb_presetn <= 1'b1;
+            end
+            1: begin
+                apply_reset(1'b0, 1'b1, 1'b0);
+                wait_core_cycles(delay);
+                tracker_mode = 0;
+                note($sformatf("A's result released %0d core cycles after an APB reset of the minimum length", delay));
+            end
+            default: begin
+                program_config(written[0], written[1], written[2], written[3]);
+                tracker_mode = 0;
+                note("A's result released after configuration writes");
+            end
+        endcase
+
+        // Check B's beat 1 as it leaves, then the rest of both results
+        while (!(expect_next == first_outputs + 1 && m_axis_tvalid && m_axis_tready) && waited < limit) begin
+            @(negedge core_clk);
+            waited = waited + 1;
+        end
+        beat = m_axis_tdata;
+        expected = expect_beat[first_outputs + 1][127:0];
+        if (beat[73] !== expected[73] || beat[87:79] !== expected[87:79]) begin
+            fail($sformatf("B's beat 1 has LIST %0d D %0d, expected LIST %0d D %0d", beat[73], beat[87:79], expected[73],
+                expected[87:79]));
+        end
+        wait_output(limit, {"kept_beat and ", second});
+        note($sformatf("B's result: %0d beats checked, beat 1 has LIST %0d D %0d and %0d inliers", expect_count - first_outputs,
+            beat[73], beat[87:79], beat[50:42]));
+
+        // Check the registers, where A's event may be lost in an APB reset
+        if (way == 2) begin
+            wait_status(status, second);
+        end else begin
+            expect_defaults({second, " after the APB reset"});
+            repeat (EVENT_WAIT) @(posedge apb_pclk);
+            apb_access(1'b0, ADDR_STATUS, '0, 1'b0, data, slave_error, aborted);
+            if (aborted || slave_error || !(data === STATUS_DONE || data === status)) begin
+                fail($sformatf("STATUS reads 0x%03h, expected 0x%03h or 0x%03h", data, STATUS_DONE, status));
+            end
+        end
+        clear_status();
+        tracker_mode = 0;
+    endtask
+
+    task automatic test_kept_beat_reset();
+        kept_beat_round(0, 0);
+        kept_beat_round(1, 0);
+        kept_beat_round(1, 1 + random_below(19));
+        kept_beat_round(1, 20);
+        kept_beat_round(2, 0);
+    endtask
+
+    // Each test is its own process, which keeps the generated code of each small.
+    // A run can name several tests (+test=apb,apb_misaligned), which run in turn.
+    bit    test_started = 1'b0;
+    bit    test_finished = 1'b0;
+    string test_names [$];
+
+    always begin
         wait (test_started);
         if (test_name == "workload") test_workload();
         test_finished = test_finished | (test_name == "workload");
+        wait (!test_started);
     end
 
-    initial begin
+    always begin
         wait (test_started);
         if (test_name == "list") test_list();
         if (test_name == "residual") test_residual();
@@ -1518,43 +1815,73 @@
         if (test_name == "errors") test_errors();
         if (test_name == "backpressure") test_backpressure();
         test_finished = test_finished | (test_name inside {"list", "residual", "small", "limits", "errors", "backpressure"});
+        wait (!test_started);
     end
 
-    initial begin
+    always begin
         wait (test_started);
         if (test_name == "reset_stream") test_reset_stream();
         test_finished = test_finished | (test_name == "reset_stream");
+        wait (!test_started);
     end
 
-    initial begin
+    always begin
         wait (test_started);
         if (test_name == "reset_cdc") test_reset_cdc();
         test_finished = test_finished | (test_name == "reset_cdc");
+        wait (!test_started);
     end
 
-    initial begin
+    always begin
         wait (test_started);
         if (test_name == "reset_min") test_reset_min();
         test_finished = test_finished | (test_name == "reset_min");
+        wait (!test_started);
     end
 
-    initial begin
+    always begin
         wait (test_started);
         if (test_name == "apb") test_apb();
         test_finished = test_finished | (test_name == "apb");
+        wait (!test_started);
     end
 
-    initial begin
+    always begin
         wait (test_started);
-        if (!(test_name inside {"workload", "list", "residual", "small", "limits", "errors", "backpressure",
-                                "reset_stream", "reset_cdc", "reset_min", "apb"})) begin
-            fail({"unknown test ", test_name});
-            test_finished = 1'b1;
-        end
+        if (test_name == "apb_misaligned") test_apb_misaligned();
+        test_finished = test_finished | (test_name == "apb_misaligned");
+        wait (!test_started);
     end
 
+    always begin
+        wait (test_started);
+        if (test_name == "apb_reset_stream") test_apb_reset_stream();
+        test_finished = test_finished | (test_name == "apb_reset_stream");
+        wait (!test_started);
+    end
+
+    always begin
+        wait (test_started);
+        if (test_name == "kept_beat_reset") test_kept_beat_reset();
+        test_finished = test_finished | (test_name == "kept_beat_reset");
+        wait (!test_started);
+    end
+
+    function automatic bit known_test(string name);
+        return name inside {"workload", "list", "residual", "small", "limits", "errors", "backpressure", "reset_stream",
+                            "reset_cdc", "reset_min", "apb", "apb_misaligned", "apb_reset_stream", "kept_beat_reset"};
+    endfunction
+
+    function automatic real test_watchdog_ns(string name);
+        if (name == "workload") return 100000.0;
+        if (name == "reset_cdc") return 1500000.0;
+        return 400000.0;
+    endfunction
+
     // Main sequence
     initial begin
+        string tests;
+        int start;
         int core_high_ps;
         int apb_phase_ps;
         real watchdog_ns;
@@ -1567,13 +1894,25 @@
         if (random_state == 0) random_state = 32'h2545_F491;
         void'(random_word());
 
+        // Split the test list at commas
+        tests = test_name;
+        start = 0;
+        for (int index = 0; index <= tests.len(); index++) begin
+            if (index == tests.len() || tests[index] == ",") begin
+                test_names.push_back(tests.substr(start, index - 1));
+                start = index + 1;
+            end
+        end
+        test_name = test_names[0];
+        foreach (test_names[index]) if (!known_test(test_names[index])) fail({"unknown test ", test_names[index]});
+
         // Start the clocks with a random phase between them
         core_high_ps = int'(core_period_ns * 500.0);
         apb_phase_ps = random_below(1250) * 8;
         reset_cycles = 48;
         if (reset_cycles * core_period_ns < 4.0 * apb_period_ns) reset_cycles = int'(4.0 * apb_period_ns / core_period_ns) + 1;
         note($sformatf("test %s, seed %0d, core_clk %0.3f ns, apb_pclk %0.1f ns with phase %0.3f ns, resets %0d core cycles",
-            test_name, seed, core_period_ns, apb_period_ns, apb_phase_ps / 1000.0, reset_cycles));
+            tests, seed, core_period_ns, apb_period_ns, apb_phase_ps / 1000.0, reset_cycles));
         fork
             forever begin
                 #(core_high_ps / 1000.0);
@@ -1593,9 +1932,8 @@
         join_none
 
         // Stop a run that hangs, with room for the long reset sweep
-        watchdog_ns = 400000.0;
-        if (test_name == "workload") watchdog_ns = 100000.0;
-        if (test_name == "reset_cdc") watchdog_ns = 1500000.0;
+        watchdog_ns = 0.0;
+        foreach (test_names[index]) watchdog_ns = watchdog_ns + test_watchdog_ns(test_names[index]);
         fork
             begin
                 #(watchdog_ns);
@@ -1610,11 +1948,18 @@
         expect_reg(ADDR_STATUS, 32'h0, "STATUS after reset");
         if (irq !== 1'b0) fail("irq high after reset");
 
-        test_started = 1'b1;
-        wait (test_finished);
+        foreach (test_names[index]) begin
+            test_name = test_names[index];
+            if (!known_test(test_name)) continue;
+            note({"test ", test_name});
+            test_finished = 1'b0;
+            test_started = 1'b1;
+            wait (test_finished);
+            test_started = 1'b0;
+            wait_core_cycles(32);
+        end
 
-        wait_core_cycles(32);
-        note($sformatf("test %s finished after %0d core cycles with %0d errors", test_name, core_cycle, error_count));
+        note($sformatf("test %s finished after %0d core cycles with %0d errors", tests, core_cycle, error_count));
         if (error_count == 0) $display("BENCH PASS");
         else $display("BENCH FAIL (%0d errors)", error_count);
         $finish;
