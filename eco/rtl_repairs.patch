diff --git a/rtl/kr_apb_regs.sv b/rtl/kr_apb_regs.sv
index 3c57277..e542349 100644
--- a/rtl/kr_apb_regs.sv
+++ b/rtl/kr_apb_regs.sv
@@ -52,10 +52,11 @@ module kr_apb_regs #(
     logic        error_q;
     logic [4:0]  flags_q;
 
-    // Decode an access found in setup, or in access after a reset
+    // Decode an access found in setup, or in access after a reset. Registers are
+    // word-aligned: an address with paddr[1:0] not 0 is unmapped.
     assign access = psel && !pready_q && !waiting_q;
     assign index = paddr[4:2];
-    assign mapped = (paddr[11:5] == '0) && (index != 3'd7);
+    assign mapped = (paddr[11:5] == '0) && (index != 3'd7) && (paddr[1:0] == 2'd0);
     assign write_access = access && pwrite && mapped;
     assign is_config = (index == ADDR_CONTROL) || (index == ADDR_SEED) || (index == ADDR_THRESHOLD) || (index == ADDR_BUDGET);
     assign config_written = write_access && is_config;
diff --git a/rtl/kr_front.sv b/rtl/kr_front.sv
index c76e82c..96e9609 100644
--- a/rtl/kr_front.sv
+++ b/rtl/kr_front.sv
@@ -124,6 +124,7 @@ module kr_front #(
         .head_mark      (head_mark),
         .head_last      (head_last),
         .pop            (pop),
+        .cfg_valid      (cfg_valid),
         .frame_release  (frame_release),
         .frame_start    (frame_start),
         .frame_over     (frame_over),
diff --git a/rtl/kr_input_skid.sv b/rtl/kr_input_skid.sv
index 5833aa2..6aaa211 100644
--- a/rtl/kr_input_skid.sv
+++ b/rtl/kr_input_skid.sv
@@ -116,9 +116,13 @@ module kr_input_skid (
     // Register the ready
     // The three candidates come from state alone, so ready_next is a single OAI221 of
     // the port terms. tvalid passes one gate, and tlast or the mark pass two.
+    // Outside a frame the port waits for the core's configuration copy; inside one
+    // it does not, so a running frame's beats are accepted during an APB reset.
+    // The loader applies the same wait to every frame's first beat, kept ones
+    // included.
     assign room_left = ~(head_full_q & spare_full_q) | pop;
     assign push_fills = (head_full_q ^ spare_full_q) & ~pop;
-    assign ready_base = ~rst & cfg_valid & room_left & ~end_seen_q & (ends_released == 2'd0);
+    assign ready_base = ~rst & (cfg_valid | active_q) & room_left & ~end_seen_q & (ends_released == 2'd0);
     assign ready_kept = ready_base & ~(s_axis_tready & push_fills);
     assign ready_ended = ready_base & ~s_axis_tready;
     assign ready_next = ~((s_axis_tvalid | ~ready_base) & (port_ends | ~ready_kept) & ~ready_ended);
diff --git a/rtl/kr_loader.sv b/rtl/kr_loader.sv
index 440cd46..e700343 100644
--- a/rtl/kr_loader.sv
+++ b/rtl/kr_loader.sv
@@ -12,6 +12,7 @@ module kr_loader (
     input  logic         head_last,
     output logic         pop,
 
+    input  logic         cfg_valid,
     input  logic         frame_release,
     output logic         frame_start,
     output logic         frame_over,
@@ -95,6 +96,8 @@ module kr_loader (
     assign slot_free = ~slot_valid_q[query_slot] | query_copy;
 
     // Decode the head beat
+    // A frame starts only while the core holds a configuration copy, so that its
+    // snapshot is taken from the copy, also for a beat kept by loader rule 4.
     always_comb begin
         take = 1'b0;
         start = 1'b0;
@@ -107,7 +110,7 @@ module kr_loader (
         set_resync = 1'b0;
         expect_next = expect_position_q;
 
-        if (head_valid && idle) begin
+        if (head_valid && idle && (cfg_valid || !head_mark)) begin
             take = 1'b1;
             start = head_mark;
             set_resync = ~head_mark;
