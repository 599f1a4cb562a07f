diff -ruN a/rtl/rxeq_dfe.sv b/rtl/rxeq_dfe.sv
--- a/rtl/rxeq_dfe.sv
+++ b/rtl/rxeq_dfe.sv
@@ -174,6 +174,21 @@
     end
   end
 
+  logic adapt_even;
+  logic adapt_odd;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      adapt_even <= 1'b0;
+      adapt_odd <= 1'b0;
+    end else if (stage_valid[4] && stage_first[4]) begin
+      if (entry_parity)
+        adapt_odd <= dfe_adapt;
+      else
+        adapt_even <= dfe_adapt;
+    end
+  end
+
   // LMS history: warm-up symbols store zero errors and levels, so their updates are zero
   logic [13:0]      history_entry;
   logic [1:0]       history_read_valid;
@@ -222,6 +237,16 @@
 
   assign update_step = history_read_data[1][13] ? step_odd : step_even;
 
+  // Source block's adaptation, kept in step with the updates
+  logic [3:0] update_adapt;
+
+  always_ff @(posedge clock) begin
+    if (reset)
+      update_adapt <= 4'd0;
+    else
+      update_adapt <= {update_adapt[2:0], history_read_data[1][13] ? adapt_odd : adapt_even};
+  end
+
   always_ff @(posedge clock) begin
     update_entry <= history_read_data[1][12:0];
   end
@@ -272,7 +297,7 @@
       accumulator2 <= 18'sd0;
     else if (tap_write && tap_index)
       accumulator2 <= {tap_write_data, 8'h00};
-    else if (equalized_valid && dfe_adapt && update2_valid) begin
+    else if (equalized_valid && dfe_adapt && update_adapt[2] && update2_valid) begin
       if (difference2[18] != difference2[17])
         accumulator2 <= difference2[18] ? 18'sh20000 : 18'sh1FFFF;
       else
@@ -285,7 +310,7 @@
       accumulator1 <= 18'sd0;
     else if (tap_write && !tap_index)
       accumulator1 <= {tap_write_data, 8'h00};
-    else if (stage_valid[1] && dfe_adapt && update1_valid) begin
+    else if (stage_valid[1] && dfe_adapt && update_adapt[3] && update1_valid) begin
       if (difference1[18] != difference1[17])
         accumulator1 <= difference1[18] ? 18'sh20000 : 18'sh1FFFF;
       else
diff -ruN a/rtl/rxeq_ffe.sv b/rtl/rxeq_ffe.sv
--- a/rtl/rxeq_ffe.sv
+++ b/rtl/rxeq_ffe.sv
@@ -15,6 +15,8 @@
 
   input  logic        ffe_adapt,
   input  logic [3:0]  ffe_step,
+  input  logic        dfe_adapt,
+  input  logic [3:0]  dfe_step,
   input  logic        tap_write,
   input  logic [2:0]  tap_index,
   input  logic [11:0] tap_write_data,
@@ -28,7 +30,9 @@
   output logic        equalized_first,
   output logic        equalized_warmup,
   output logic        equalized_last,
-  output logic [9:0]  equalized
+  output logic [9:0]  equalized,
+  output logic        equalized_dfe_adapt,
+  output logic [3:0]  block_dfe_step
 );
 
   // Block position
@@ -116,6 +120,45 @@
   // The step is given a cycle ahead of the error and samples
   assign update_step = crossing ? step_previous : step_current;
 
+  // Adaptation bound per block like the steps. An update is applied only if both its source
+  // block and the block at the taps adapt, so that updates waiting across a gap are dropped once
+  // adaptation is switched off.
+  logic       adapt_current;
+  logic       adapt_previous;
+  logic [2:0] update_adapt;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      adapt_current <= 1'b0;
+      adapt_previous <= 1'b0;
+    end else if (sample_valid && sample_first) begin
+      adapt_current <= ffe_adapt;
+      adapt_previous <= adapt_current;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset)
+      update_adapt <= 3'd0;
+    else
+      update_adapt <= {update_adapt[1:0], crossing ? adapt_previous : adapt_current};
+  end
+
+  // Feedback settings of the block, taken with the FFE's and passed on with the block
+  logic block_dfe_adapt;
+
+  always_ff @(posedge clock) begin
+    if (reset)
+      block_dfe_adapt <= 1'b0;
+    else if (sample_valid && sample_first)
+      block_dfe_adapt <= dfe_adapt;
+  end
+
+  always_ff @(posedge clock) begin
+    if (sample_valid && sample_first)
+      block_dfe_step <= dfe_step;
+  end
+
   // Updates of the symbol 15 earlier, ready as the symbol reaches the taps
   logic             sum_update_valid;
   logic             update_valid;
@@ -146,7 +189,7 @@
 
   logic apply_update;
 
-  assign apply_update = tap_valid & ffe_adapt & update_valid;
+  assign apply_update = tap_valid & update_valid & update_adapt[2] & adapt_current;
 
   // Taps
   for (genvar tap = 0; tap < 7; tap++) begin : gen_tap
@@ -228,4 +271,11 @@
     equalized <= sum_total[16:7];
   end
 
+  always_ff @(posedge clock) begin
+    if (reset)
+      equalized_dfe_adapt <= 1'b0;
+    else if (sum_first_flag[2])
+      equalized_dfe_adapt <= block_dfe_adapt;
+  end
+
 endmodule
diff -ruN a/rtl/rxeq_slice.sv b/rtl/rxeq_slice.sv
--- a/rtl/rxeq_slice.sv
+++ b/rtl/rxeq_slice.sv
@@ -229,6 +229,8 @@
   logic        equalized_warmup;
   logic        equalized_last;
   logic [9:0]  equalized;
+  logic        equalized_dfe_adapt;
+  logic [3:0]  block_dfe_step;
 
   rxeq_ffe u_ffe (
     .clock           (dsp_clock),
@@ -239,6 +241,8 @@
     .sample1         (sample1),
     .ffe_adapt       (ffe_adapt),
     .ffe_step        (ffe_step),
+    .dfe_adapt       (dfe_adapt),
+    .dfe_step        (dfe_step),
     .tap_write       (ffe_tap_write),
     .tap_index       (ffe_tap_index),
     .tap_write_data  (ffe_tap_write_data),
@@ -250,7 +254,9 @@
     .equalized_first (equalized_first),
     .equalized_warmup (equalized_warmup),
     .equalized_last  (equalized_last),
-    .equalized       (equalized)
+    .equalized       (equalized),
+    .equalized_dfe_adapt (equalized_dfe_adapt),
+    .block_dfe_step  (block_dfe_step)
   );
 
   rxeq_dfe u_dfe (
@@ -264,8 +270,8 @@
     .history_request (history_request),
     .history_valid   (history_valid),
     .history_error   (history_error),
-    .dfe_adapt       (dfe_adapt),
-    .dfe_step        (dfe_step),
+    .dfe_adapt       (equalized_dfe_adapt),
+    .dfe_step        (block_dfe_step),
     .tap_write       (dfe_tap_write),
     .tap_index       (dfe_tap_index),
     .tap_write_data  (dfe_tap_write_data),
