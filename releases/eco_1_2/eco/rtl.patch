diff --git a/rtl/naiad_sw.sv b/rtl/naiad_sw.sv
index 5e68051..04c0ea2 100644
--- a/rtl/naiad_sw.sv
+++ b/rtl/naiad_sw.sv
@@ -72,6 +72,7 @@ module naiad_sw
   logic [1:0]               fill_slot;
   logic [63:0]              fill_id;
   logic                     fill_hit;
+  logic                     fill_phase;
   logic                     front_hit;
   logic                     advance;
   logic                     middle_busy;
@@ -231,6 +232,7 @@ module naiad_sw
     .fill_slot           (fill_slot),
     .fill_id             (fill_id),
     .fill_hit            (fill_hit),
+    .fill_phase          (fill_phase),
     .front_hit           (front_hit),
     .advance             (advance),
     .middle_busy         (middle_busy),
@@ -400,6 +402,7 @@ module naiad_sw
     .fill_slot           (fill_slot),
     .fill_id             (fill_id),
     .fill_hit            (fill_hit),
+    .fill_phase          (fill_phase),
     .header_valid        (header_valid),
     .header_slot         (header_slot),
     .header_first        (header_first),
diff --git a/rtl/qpe_apb.sv b/rtl/qpe_apb.sv
index b483e89..29d21ab 100644
--- a/rtl/qpe_apb.sv
+++ b/rtl/qpe_apb.sv
@@ -54,7 +54,7 @@ module qpe_apb
 
   localparam logic [7:0] RESET_HOLD_DEFAULT = 8'h10;
   localparam logic [7:0] RESET_HOLD_MIN = 8'h08;
-  localparam logic [31:0] ID_VALUE = {16'h5150, 8'h01, 4'h0, 4'(NUM_ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5150, 8'h02, 4'h0, 4'(NUM_ENGINES)};
 
   // apb registers
   logic         ctrl_q;
diff --git a/rtl/qpe_ctx_queue.sv b/rtl/qpe_ctx_queue.sv
index ae5bcbb..1b61956 100644
--- a/rtl/qpe_ctx_queue.sv
+++ b/rtl/qpe_ctx_queue.sv
@@ -19,6 +19,7 @@ module qpe_ctx_queue (
   output logic [1:0]    fill_slot,
   output logic [63:0]   fill_id,
   output logic          fill_hit,
+  output logic          fill_phase,
   output logic          front_hit,
   input  logic          advance,
   output logic          middle_busy,
@@ -53,6 +54,7 @@ module qpe_ctx_queue (
   logic           check_valid;
   logic           check_hit;
   logic [1086:0]  front_context;
+  logic           front_phase;
   logic [63:0]    front_id;
   logic [7:0]     front_first;
   logic [31:0]    front_number_bytes;
@@ -117,9 +119,10 @@ module qpe_ctx_queue (
   end
 
   // The context is taken on every edge from the lookup until response_valid marks it loaded, so the late
-  // response_valid reaches two flags and not the gate of 1,087 flops. The state word's phase bit is not kept.
+  // response_valid reaches two flags and not the gate of 1,088 flops.
   always_ff @(posedge context_clk) begin
     front_context <= {response_context[1087], response_context[1085:0]};
+    front_phase <= response_context[1086];
   end
 
   assign check_valid = front_loaded && !front_checked;
@@ -170,6 +173,7 @@ module qpe_ctx_queue (
   assign fill_slot = front_slot;
   assign fill_id = front_id;
   assign fill_hit = front_hit;
+  assign fill_phase = front_phase;
 
   // middle stage, from the mask job to the nonce
   always_ff @(posedge middle_clk) begin
diff --git a/rtl/qpe_tx.sv b/rtl/qpe_tx.sv
index b9b4287..a259c44 100644
--- a/rtl/qpe_tx.sv
+++ b/rtl/qpe_tx.sv
@@ -22,6 +22,7 @@ module qpe_tx (
   input  logic [1:0]   fill_slot,
   input  logic [63:0]  fill_id,
   input  logic         fill_hit,
+  input  logic         fill_phase,
   input  logic         header_valid,
   input  logic [1:0]   header_slot,
   input  logic [7:0]   header_first,
@@ -100,6 +101,7 @@ module qpe_tx (
   logic         info_allowed [INFO_DEPTH];
   logic         info_filled [INFO_DEPTH];
   logic         info_hit [INFO_DEPTH];
+  logic         info_phase [INFO_DEPTH];
   logic         info_header [INFO_DEPTH];
   logic [63:0]  info_id [INFO_DEPTH];
   logic [4:0]   info_first [INFO_DEPTH];
@@ -330,6 +332,7 @@ module qpe_tx (
     logic        header_clock;
     logic [7:0]  index;
     logic        hit;
+    logic        phase;
     logic [63:0] id;
     logic [4:0]  first;
     logic [61:0] number;
@@ -361,6 +364,7 @@ module qpe_tx (
 
     always_ff @(posedge fill_clock) begin
       hit <= fill_hit;
+      phase <= fill_phase;
       id <= fill_id;
     end
 
@@ -371,6 +375,7 @@ module qpe_tx (
 
     assign info_index[e] = index;
     assign info_hit[e] = hit;
+    assign info_phase[e] = phase;
     assign info_id[e] = id;
     assign info_first[e] = first;
     assign info_number[e] = number;
@@ -726,6 +731,8 @@ module qpe_tx (
           head_user[0] = !result_fifo[result_read];
           head_user[3] = info_first[info_head][2];
           head_user[5:4] = info_first[info_head][1:0];
+          head_user[6] = info_first[info_head][2] ^ info_phase[info_head];
+          head_user[7] = |info_first[info_head][4:3];
           head_user[15:8] = info_index[info_head];
         end
       endcase
@@ -813,9 +820,8 @@ module qpe_tx (
   // tlast is a control output, so it is held low with tvalid
   assign m_axis_tvalid = show_valid[show_pointer];
   assign m_axis_tlast = m_axis_tvalid && show_out[52];
-  // Every tuser bit leaves from a register, bits 7:6 too, although they are always 0 (the interface
-  // specification, Egress stream): a tied port would have no launching clock, and neither the crossing
-  // from the switched partition nor the scan-mode bound on the functional outputs would then time it.
+  // Status bit 2 is always 0 and still leaves from a register, since a tied port would have no launching clock
+  // to time the crossing from the switched partition or the scan-mode bound on the functional outputs.
   assign m_axis_tuser = show_out[51:36];
   assign m_axis_tkeep = show_out[35:32];
   assign m_axis_tdata = show_out[31:0];
