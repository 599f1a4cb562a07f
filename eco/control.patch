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
diff -ruN a/rtl/rxeq_in_reader.sv b/rtl/rxeq_in_reader.sv
--- a/rtl/rxeq_in_reader.sv
+++ b/rtl/rxeq_in_reader.sv
@@ -100,6 +100,16 @@
   assign reader_state = {ack, restart};
   assign normal       = ~ack & ~restart;
 
+  // One synchronizer carries both bits, so the in side could see a false state mid-change.
+  // The previous state is a named register, which only the assertion reads.
+  logic [1:0] reader_state_previous;
+
+  always_ff @(posedge clock)
+    reader_state_previous <= reader_state;
+
+  reader_state_one_bit: assert property (@(posedge clock) (reader_state ^ reader_state_previous) != 2'b11)
+    else $error("reader state changed in both bits at once, from %b to %b", reader_state_previous, reader_state);
+
   // Read sequence
   logic       issued_valid;
   logic [4:0] issued_step;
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
diff -ruN a/tb/rxeq_model_pkg.sv b/tb/rxeq_model_pkg.sv
--- a/tb/rxeq_model_pkg.sv
+++ b/tb/rxeq_model_pkg.sv
@@ -87,13 +87,23 @@
 
     int ffe_accumulator[7];
     int dfe_accumulator[2];
+
+    // CONTROL register, and the block's own copy taken as it starts
     bit ffe_adapt;
     bit dfe_adapt;
     int ffe_step;
     int dfe_step;
+    bit block_ffe_adapt;
+    bit block_dfe_adapt;
+    int block_ffe_step;
+    int block_dfe_step;
+
+    // Pending updates with the adapt bits of the block that built them
     longint symbol_index;
     int ffe_update[LMS_DELAY][7];
     int dfe_update[LMS_DELAY][2];
+    bit ffe_update_adapt[LMS_DELAY];
+    bit dfe_update_adapt[LMS_DELAY];
     logic [8:0] decision[SENT];
 
     function new();
@@ -119,12 +129,18 @@
       dfe_adapt = 0;
       ffe_step = 11;
       dfe_step = 11;
+      block_ffe_adapt = 0;
+      block_dfe_adapt = 0;
+      block_ffe_step = 11;
+      block_dfe_step = 11;
       symbol_index = 0;
       for (int d = 0; d < LMS_DELAY; d++) begin
         for (int i = 0; i < 7; i++)
           ffe_update[d][i] = 0;
         dfe_update[d][0] = 0;
         dfe_update[d][1] = 0;
+        ffe_update_adapt[d] = 0;
+        dfe_update_adapt[d] = 0;
       end
     endfunction
 
@@ -135,9 +151,15 @@
       dfe_adapt = other.dfe_adapt;
       ffe_step = other.ffe_step;
       dfe_step = other.dfe_step;
+      block_ffe_adapt = other.block_ffe_adapt;
+      block_dfe_adapt = other.block_dfe_adapt;
+      block_ffe_step = other.block_ffe_step;
+      block_dfe_step = other.block_dfe_step;
       symbol_index = other.symbol_index;
       ffe_update = other.ffe_update;
       dfe_update = other.dfe_update;
+      ffe_update_adapt = other.ffe_update_adapt;
+      dfe_update_adapt = other.dfe_update_adapt;
     endfunction
 
     // Register view
@@ -327,6 +349,13 @@
       int level_2;
       level_1 = 0;
       level_2 = 0;
+
+      // CONTROL as the first kept pair enters the FFE
+      block_ffe_adapt = ffe_adapt;
+      block_dfe_adapt = dfe_adapt;
+      block_ffe_step = ffe_step;
+      block_dfe_step = dfe_step;
+
       for (int k = 0; k < SYMBOLS; k++) begin
         longint sum;
         longint z;
@@ -355,20 +384,22 @@
         // LMS terms of this symbol, applied LMS_DELAY symbols later
         slot = int'(symbol_index % LMS_DELAY);
         for (int i = 0; i < 7; i++)
-          ffe_update[slot][i] = k >= 2 ? int'(rshift(longint'(error) * kept[2 * k + i], ffe_step)) : 0;
-        dfe_update[slot][0] = k >= 2 ? int'(rshift(longint'(error) * level_1, dfe_step)) : 0;
-        dfe_update[slot][1] = k >= 2 ? int'(rshift(longint'(error) * level_2, dfe_step)) : 0;
+          ffe_update[slot][i] = k >= 2 ? int'(rshift(longint'(error) * kept[2 * k + i], block_ffe_step)) : 0;
+        dfe_update[slot][0] = k >= 2 ? int'(rshift(longint'(error) * level_1, block_dfe_step)) : 0;
+        dfe_update[slot][1] = k >= 2 ? int'(rshift(longint'(error) * level_2, block_dfe_step)) : 0;
+        ffe_update_adapt[slot] = block_ffe_adapt;
+        dfe_update_adapt[slot] = block_dfe_adapt;
         if (k >= 2)
           decision[k - 2] = {k == SYMBOLS - 1, 6'(reliability), 2'(symbol)};
 
-        // Taps for the next symbol
+        // Taps for the next symbol, where both the source block and this one adapt
         symbol_index++;
         source = int'(symbol_index % LMS_DELAY);
         if (symbol_index >= LMS_DELAY) begin
-          if (ffe_adapt)
+          if (ffe_update_adapt[source] && block_ffe_adapt)
             for (int i = 0; i < 7; i++)
               ffe_accumulator[i] = int'(saturate(longint'(ffe_accumulator[i]) + ffe_update[source][i], 20));
-          if (dfe_adapt)
+          if (dfe_update_adapt[source] && block_dfe_adapt)
             for (int i = 0; i < 2; i++)
               dfe_accumulator[i] = int'(saturate(longint'(dfe_accumulator[i]) - dfe_update[source][i], 18));
         end
diff -ruN a/tb/rxeq_slice_tb.sv b/tb/rxeq_slice_tb.sv
--- a/tb/rxeq_slice_tb.sv
+++ b/tb/rxeq_slice_tb.sv
@@ -171,6 +171,7 @@
   logic [31:0] case_taps[$];
   logic [31:0] case_counters[$];
   logic [31:0] case_snapshot[$];
+  logic [59:0] case_writes[$];
 
   // Each array keeps one spare bit set above the data, so the first entry still
   // holding it marks the end of what the file gave
@@ -218,9 +219,24 @@
     if (name == "workload" || name == "fullscale")
       load_words({path, "_snapshot.hex"}, case_snapshot);
 
+    // Writes between blocks, as {block, address, data}
+    case_writes.delete();
+    if (name == "control") begin
+      logic [60:0] write_buffer[256];
+      foreach (write_buffer[i])
+        write_buffer[i] = 61'h1 << 60;
+      $readmemh({path, "_writes.hex"}, write_buffer);
+      foreach (write_buffer[i]) begin
+        if (write_buffer[i][60])
+          break;
+        case_writes.push_back(write_buffer[i][59:0]);
+      end
+    end
+
     if (case_setup.size() == 0 || case_beats.size() == 0 || case_decisions.size() == 0
         || case_coef.size() != 64 || case_taps.size() != 9 || case_counters.size() != 2
-        || ((name == "workload" || name == "fullscale") && case_snapshot.size() != 256))
+        || ((name == "workload" || name == "fullscale") && case_snapshot.size() != 256)
+        || (name == "control" && case_writes.size() == 0))
       fail($sformatf("case %s is missing or incomplete", name));
   endtask
 
@@ -280,6 +296,7 @@
 
   // Output record
   logic [8:0] out_decisions[$];
+  logic [8:0] all_decisions[$];
   realtime out_first_time;
   longint out_first_cycle;
   longint output_first_cycles[$];
@@ -336,6 +353,67 @@
     return high;
   endfunction
 
+  // CONTROL as the register holds it. Each OKAY write is entered from the first dsp_clk edge after
+  // the cfg_clk edge that took its later half, and a dsp reset enters the reset value. A read open
+  // at that edge may delay the write up to its B response, so the entry is then only known to lie
+  // in that window.
+  class control_entry;
+    logic [31:0] value;
+    realtime effect_time;
+    realtime latest_time;
+    int target;
+    int offset;
+  endclass
+
+  control_entry control_history[$];
+
+  function automatic void enter_control(logic [31:0] value, realtime effect_time, realtime latest_time);
+    control_entry entry;
+    int position;
+    entry = new();
+    entry.value = value & 32'h0000_FF03;
+    entry.effect_time = effect_time;
+    entry.latest_time = latest_time;
+    entry.target = -1;
+    entry.offset = -1;
+    position = control_history.size();
+    while (position > 0 && control_history[position - 1].effect_time > effect_time)
+      position--;
+    control_history.insert(position, entry);
+  endfunction
+
+  function automatic logic [31:0] control_now();
+    return control_history.size() == 0 ? CONTROL_RESET : control_history[control_history.size() - 1].value;
+  endfunction
+
+  // A block reads CONTROL as its first kept pair enters the FFE, 37 cycles before dec_last and so
+  // 14 cycles before its first decision. A write that takes effect at that very edge is not seen.
+  function automatic realtime entry_time(realtime first_decision_time);
+    return first_decision_time - 14.0 * dsp_period;
+  endfunction
+
+  function automatic logic [31:0] control_at(realtime entry);
+    logic [31:0] value;
+    value = CONTROL_RESET;
+    foreach (control_history[i]) begin
+      if (control_history[i].effect_time < entry - dsp_period / 2.0)
+        value = control_history[i].value;
+      if (control_history[i].effect_time < entry - dsp_period / 2.0
+          && control_history[i].latest_time > entry - dsp_period / 2.0)
+        fail($sformatf("CONTROL write %h may or may not reach the block entering at %0.3f ns, since a read was open",
+                       control_history[i].value, entry));
+    end
+    return value;
+  endfunction
+
+  // The model's block with the CONTROL value in force at its entry
+  function automatic void predict(rxeq_reference reference, input_block block, rxeq_coefficients set,
+                                  realtime first_decision_time);
+    reference.copy_from(model);
+    reference.write_control(control_at(entry_time(first_decision_time)));
+    reference.block(block.beats, set);
+  endfunction
+
   function automatic bit decisions_match(rxeq_reference reference, int length);
     for (int i = 0; i < length; i++)
       if (reference.decision[i] != out_decisions[i])
@@ -360,6 +438,8 @@
   function automatic void match_output(int length, realtime launch_time);
     int low;
     int high;
+    for (int i = 0; i < length; i++)
+      all_decisions.push_back(out_decisions[i]);
     if (expect_file) begin
       if (next_block >= accepted.size()) begin
         fail("decisions with no complete input block behind them");
@@ -395,8 +475,7 @@
       low = lowest_set(block);
       high = highest_set(launch_time);
       for (int e = low; e <= high; e++) begin
-        trial.copy_from(model);
-        trial.block(block.beats, coefficient_sets[e]);
+        predict(trial, block, coefficient_sets[e], out_first_time);
         if (decisions_match(trial, length)) begin
           if (length == 24) begin
             model.copy_from(trial);
@@ -427,12 +506,22 @@
           for (int i = 0; i < 16; i++)
             beats[i] = stream[k + i][79:0];
           trial.copy_from(model);
+          trial.write_control(control_at(entry_time(out_first_time)));
           trial.block(beats, coefficient_sets[low]);
           if (decisions_match(trial, length))
             note($sformatf("output %0d matches the 16 stream beats from %0d", output_block.size(), k));
         end
-      trial.copy_from(model);
-      trial.block(block.beats, coefficient_sets[low]);
+      for (int k = -1; k <= 1; k += 2) begin
+        trial.copy_from(model);
+        trial.write_control(control_at(entry_time(out_first_time) + k * dsp_period));
+        trial.block(block.beats, coefficient_sets[low]);
+        if (control_at(entry_time(out_first_time) + k * dsp_period) != control_at(entry_time(out_first_time))
+            && decisions_match(trial, length))
+          note($sformatf("output block %0d matches the model with CONTROL %h, which held one cycle %0s its entry",
+                         output_block.size(), control_at(entry_time(out_first_time) + k * dsp_period),
+                         k < 0 ? "before" : "after"));
+      end
+      predict(trial, block, coefficient_sets[low], out_first_time);
       report_mismatch("output", c, trial, length);
       if (high > low)
         fail($sformatf("block %0d matches none of coefficient sets %0d to %0d", c, low, high));
@@ -641,8 +730,10 @@
     if (dsp_reset_event) begin
       if ($realtime > dsp_fall)
         dsp_edges_after_fall++;
-      if (dsp_edges_after_fall == 2 && dsp_reset_on < 0.0)
+      if (dsp_edges_after_fall == 2 && dsp_reset_on < 0.0) begin
         dsp_reset_on = $realtime;
+        enter_control(CONTROL_RESET, $realtime, $realtime);
+      end
       if (dsp_rise >= 0.0 && $realtime > dsp_rise)
         dsp_edges_after_rise++;
       if (dsp_edges_after_rise == 2 && dsp_reset_off < 0.0)
@@ -838,6 +929,52 @@
     end
   end
 
+  // CONTROL writes at the port
+  bit control_address_taken = 0;
+  bit control_data_taken = 0;
+  logic [11:0] control_address;
+  logic [31:0] control_data;
+  logic [3:0] control_strobe;
+  realtime control_complete_time = -1.0;
+  bit control_read_open = 0;
+  bit control_read_at_complete = 0;
+
+  always @(posedge cfg_clk) begin : control_monitor
+    bit read_open;
+    if (!cfg_rst_n) begin
+      control_address_taken = 0;
+      control_data_taken = 0;
+      control_read_open = 0;
+      disable control_monitor;
+    end
+    read_open = control_read_open || (cfg_arvalid && cfg_arready);
+    if (cfg_awvalid && cfg_awready) begin
+      control_address_taken = 1;
+      control_address = cfg_awaddr;
+    end
+    if (cfg_wvalid && cfg_wready) begin
+      control_data_taken = 1;
+      control_data = cfg_wdata;
+      control_strobe = cfg_wstrb;
+    end
+    if (control_address_taken && control_data_taken && control_complete_time < 0.0) begin
+      control_complete_time = $realtime;
+      control_read_at_complete = read_open;
+    end
+    if (cfg_bvalid && cfg_bready) begin
+      if (control_address == CONTROL && control_strobe == 4'hF && cfg_bresp == 2'(OKAY))
+        enter_control(control_data, control_complete_time + dsp_period,
+                      control_read_at_complete ? $realtime + dsp_period : control_complete_time + dsp_period);
+      control_address_taken = 0;
+      control_data_taken = 0;
+      control_complete_time = -1.0;
+    end
+    if (cfg_arvalid && cfg_arready)
+      control_read_open = 1;
+    if (cfg_rvalid && cfg_rready)
+      control_read_open = 0;
+  end
+
   // Every output is a register, or a ready register ANDed with a registered reset, so in func
   // each changes only at a rising edge of its own clock
   realtime in_edge_time = -1.0;
@@ -1219,6 +1356,9 @@
       if (last && pending.size() == 16) begin
         for (int b = 0; b < 16; b++)
           beats[b] = pending[b];
+        foreach (case_writes[w])
+          if (int'(case_writes[w][59:44]) == blocks && !reference.write_register(case_writes[w][43:32], case_writes[w][31:0]))
+            fail($sformatf("case %s: write to 0x%03h before block %0d is not modelled", name, case_writes[w][43:32], blocks));
         reference.block(beats, set);
         for (int k = 0; k < KEPT; k++)
           kept.push_back(reference.kept[k]);
@@ -1493,8 +1633,12 @@
     source_loop = 1;
     start_source(RATE);
 
+    // Tracking steps from the next blocks on
+    wait_outputs(8, 10000.0);
+    write_register(CONTROL, 32'h0000_5503);
+    wait_outputs(outputs_done + 2, 10000.0);
+
     // First reset: a swap waits for its block boundary, a read is open, decisions are on the way
-    wait_outputs(10, 10000.0);
     while (!dec_valid)
       @(posedge dsp_clk);
     fork
@@ -1510,7 +1654,7 @@
         int response;
         realtime start;
         start = $realtime;
-        expected = model.control();
+        expected = control_now();
         axi.cycles($urandom_range(0, 6));
         axi.read(CONTROL, data, response);
         if (dsp_rise > start && axi.read_accept_time > dsp_rise)
@@ -1525,10 +1669,12 @@
     join
     first_access_after_dsp_reset();
 
-    // Second reset while idle
+    // Second reset while idle, with a CONTROL value that no block has read yet
     wait_outputs(outputs_done + 8, 10000.0);
     source_run = 0;
     wait_dsp_cycles(400);
+    write_register(CONTROL, 32'h0000_2103);
+    check_register(CONTROL, 32'h0000_2103);
 
     // A write with only its address taken is answered, with SLVERR, after its data follows
     fork
@@ -1546,6 +1692,37 @@
       end
     join
     first_access_after_dsp_reset();
+
+    // The pending value was lost, so the blocks after the reset run with CONTROL's reset value
+    // and leave the taps at theirs
+    source_run = 1;
+    credit = 0;
+    wait_outputs(outputs_done + 3, 10000.0);
+    source_run = 0;
+    wait_dsp_cycles(300);
+    check_all_out();
+    check_taps_model();
+    for (int i = 0; i < 7; i++)
+      check_register(FFE_TAP + 12'(4 * i), i == 3 ? 32'h200 : 32'h0);
+
+    // A read taken at the first cfg_clk edge at which the dsp domain is in reset ends with
+    // SLVERR and data 0. The pin falls while cfg_clk is low, so that edge is the second cfg_clk
+    // edge after the fall, the first that the master's next transfer can meet.
+    @(posedge cfg_clk);
+    #(dsp_period / 4.0);
+    fork
+      pulse_reset("dsp", 24);
+      begin
+        logic [31:0] data;
+        int response;
+        @(negedge dsp_rst_n);
+        axi.read(ID, data, response);
+        if (response != SLVERR || data != 32'd0)
+          fail($sformatf("read taken as the dsp domain enters reset: response %0d, data %h", response, data));
+      end
+    join
+    first_access_after_dsp_reset();
+
     apply_setup(case_setup, 0);
     source_run = 1;
     credit = 0;
@@ -1701,9 +1878,9 @@
     @(posedge cfg_clk);
     #(drive_delay);
     axi.read(CONTROL, data, response);
-    if (response != OKAY || data != model.control())
+    if (response != OKAY || data != control_now())
       fail($sformatf("first read after the cfg reset: response %0d, CONTROL %h, expected %h",
-                     response, data, model.control()));
+                     response, data, control_now()));
     write_register(COEF + 12'h28, 32'h0155_0622);
     check_register(COEF + 12'h28, bank_set[active_bank ^ 1].read_word(10));
     write_register(COEF + 12'h28, 32'h0000_0200);
@@ -2044,6 +2221,19 @@
       write_ordered(SNAP_CTRL, 32'h1, order, 1);
     check_register(STATUS, 32'(active_bank) | 32'h2, 32'h7);
     check_register(SNAP + 12'h20, 32'h0, 32'hFFFF_FFFF, SLVERR);
+
+    // CONTROL writes that meet a block's entry, on the static case's setup
+    expect_file = 0;
+    apply_setup(case_setup, 0);
+    check_taps_model();
+    stream.delete();
+    stream_position = 0;
+    source_run = 1;
+    control_at_entry();
+    wait_dsp_cycles(300);
+    check_all_out();
+    check_taps_model();
+    check_control_landing();
   endtask
 
   task automatic run_snapshot();
@@ -2118,17 +2308,20 @@
     check_taps_model();
   endtask
 
-  task automatic run_stalls();
+  // Input stalls, a short and a long block, then few gaps and a long pause inside a block
+  task automatic stalls_traffic();
+    int first_output;
     load_case("framing");
     verify_case("framing");
-    setup_bench();
     expect_file = 1;
-    release_resets();
+    file_position = 0;
+    first_output = outputs_done;
     apply_setup(case_setup);
     stream = case_beats;
+    stream_position = 0;
     gap_probability = 0.35;
     start_source(GAPS);
-    wait_drained(4, 20000.0);
+    wait_drained(first_output + 4, 20000.0);
     check_all_out();
     if (frame_errors_seen != 2)
       fail($sformatf("bench framing found %0d discarded blocks, the case has 2", frame_errors_seen));
@@ -2143,13 +2336,200 @@
     stream_position = 0;
     forced_stall_done = 0;
     gap_probability = 0.02;
-    wait_drained(8, 20000.0);
+    wait_drained(first_output + 8, 20000.0);
     check_all_out();
-    if (outputs_done != 8)
-      fail($sformatf("%0d output blocks, expected 8", outputs_done));
+    if (outputs_done != first_output + 8)
+      fail($sformatf("%0d output blocks, expected %0d", outputs_done, first_output + 8));
     check_counters(4, 2);
   endtask
 
+  // CONTROL writes that the bench means for one block: an output index and the cycles from the
+  // write taking effect to that block's entry (-1 for anywhere before it)
+  task automatic write_control_for(logic [31:0] value, int target, int offset, bit exact_edge = 0);
+    realtime start;
+    start = $realtime;
+    if (exact_edge)
+      write_ordered(CONTROL, value, 0, 0);
+    else
+      write_register(CONTROL, value);
+    for (int i = control_history.size() - 1; i >= 0; i--)
+      if (control_history[i].effect_time > start) begin
+        control_history[i].target = target;
+        control_history[i].offset = offset;
+        return;
+      end
+    fail($sformatf("CONTROL write %h was not seen at the port", value));
+  endtask
+
+  // Where each aimed write landed, from its port timing and the dec_last of every block
+  function automatic void check_control_landing();
+    foreach (control_history[i]) begin
+      control_entry entry;
+      int landing;
+      int expected;
+      int offset;
+      entry = control_history[i];
+      if (entry.target < 0)
+        continue;
+      if (entry.target >= output_first_times.size()) begin
+        fail($sformatf("CONTROL write %h meant for output block %0d, which never came out", entry.value, entry.target));
+        continue;
+      end
+      landing = output_first_times.size();
+      foreach (output_first_times[b])
+        if (entry_time(output_first_times[b]) > entry.effect_time + dsp_period / 2.0) begin
+          landing = b;
+          break;
+        end
+      offset = int'((entry_time(output_first_times[entry.target]) - entry.effect_time) / dsp_period);
+      expected = entry.offset == 0 ? entry.target + 1 : entry.target;
+      if (landing != expected || (entry.offset >= 0 && offset != entry.offset))
+        fail($sformatf("CONTROL write %h took effect %0d cycles before the entry of output block %0d and reached block %0d, meant %0d cycles and block %0d",
+                       entry.value, offset, entry.target, landing, entry.offset < 0 ? offset : entry.offset, expected));
+      else
+        note($sformatf("CONTROL write %h took effect %0d cycles before the entry of output block %0d and reached block %0d",
+                       entry.value, offset, entry.target, landing));
+    end
+  endfunction
+
+  function automatic bit case_tap_write(int block);
+    foreach (case_writes[w])
+      if (int'(case_writes[w][59:44]) == block && case_writes[w][43:32] != CONTROL)
+        return 1;
+    return 0;
+  endfunction
+
+  // Accept a write at the cfg_clk edge at accept_time: requests go out just after the edge before it
+  task automatic wait_for_accept(realtime accept_time);
+    if ($realtime > accept_time - 2.5 * dsp_period)
+      fail($sformatf("too late to aim a write at the cfg_clk edge at %0.3f ns", accept_time));
+    do
+      @(posedge cfg_clk);
+    while ($realtime < accept_time - 2.5 * dsp_period);
+    #(0.05);
+  endtask
+
+  // The CONTROL case. The stream pauses for the tap writes (review finding E1) and again two blocks
+  // later, when the written taps are read back. The other CONTROL writes are made in back-to-back
+  // traffic. From the dec_last of the block three before its own, a write is aimed to take effect
+  // one or two cycles after the entry of the block before its own, which must not see it. Right
+  // after a pause, where that dec_last belongs to another burst, the write goes out in any channel
+  // order right after the dec_last of the block two before.
+  task automatic control_case();
+    int blocks;
+    int first_output;
+    int burst_start;
+    blocks = case_beats.size() / 16;
+    first_output = outputs_done;
+    expect_file = 0;
+    apply_setup(case_setup);
+    stream.delete();
+    stream_position = 0;
+    start_source(FULL);
+    burst_start = 0;
+    for (int n = 0; n < blocks; n++) begin
+      if (n == 0 || case_tap_write(n) || case_tap_write(n - 2)) begin
+        wait_outputs(first_output + n, 10000.0);
+        if (n >= 2 && case_tap_write(n - 2))
+          foreach (case_writes[w])
+            if (int'(case_writes[w][59:44]) == n - 2 && case_writes[w][43:32] != CONTROL)
+              check_register(case_writes[w][43:32], case_writes[w][43:32] < DFE_TAP
+                             ? 32'(signed'(case_writes[w][11:0])) : 32'(signed'(case_writes[w][9:0])));
+        foreach (case_writes[w])
+          if (int'(case_writes[w][59:44]) == n)
+            write_register(case_writes[w][43:32], case_writes[w][31:0]);
+        check_taps_model();
+        for (int m = n; m < blocks && (m == n || !(case_tap_write(m) || case_tap_write(m - 2))); m++)
+          for (int b = 0; b < 16; b++)
+            stream.push_back(case_beats[16 * m + b]);
+        burst_start = n;
+      end else begin
+        foreach (case_writes[w])
+          if (int'(case_writes[w][59:44]) == n) begin
+            if (n - 3 >= burst_start) begin
+              realtime entry;
+              realtime accept;
+              if (outputs_done < first_output + n - 2)
+                wait_outputs(first_output + n - 2, 10000.0);
+              entry = entry_time(output_first_times[first_output + n - 3]) + 64.0 * dsp_period;
+              accept = cfg_edge_at(entry) ? entry : entry + dsp_period;
+              wait_for_accept(accept);
+              write_control_for(case_writes[w][31:0], first_output + n, accept == entry ? 31 : 30, 1);
+            end else begin
+              if (outputs_done < first_output + n - 1)
+                wait_outputs(first_output + n - 1, 10000.0);
+              write_control_for(case_writes[w][31:0], first_output + n, -1);
+            end
+          end
+      end
+    end
+    wait_drained(first_output + blocks, 20000.0);
+    check_all_out();
+    check_taps_model();
+    check_taps_case();
+    check_counters(case_counters[0], case_counters[1]);
+    for (int i = 0; i < case_decisions.size(); i++)
+      if (24 * first_output + i >= all_decisions.size() || all_decisions[24 * first_output + i] != case_decisions[i]) begin
+        fail($sformatf("CONTROL case decision %0d differs from the case file", i));
+        break;
+      end
+  endtask
+
+  // True when a cfg_clk rising edge falls on the dsp_clk edge at time t
+  function automatic bit cfg_edge_at(realtime t);
+    int cycles;
+    cycles = int'((t - cfg_edge_time) / dsp_period);
+    return cycles % 2 == 0;
+  endfunction
+
+  // Writes that take effect in the cycle before a block's entry and at the very edge of its entry.
+  // The blocks of a burst enter 32 cycles apart, so the first dec_last of a burst gives the entry of
+  // its third block. A write takes effect at the dsp_clk edge after a cfg_clk edge, so each burst
+  // can serve only one of the two cases, and bursts start at new phases until both are done. Every
+  // burst starts from the case's taps with adaptation off, which drops the updates of the burst
+  // before, and the aimed write turns adaptation on.
+  task automatic control_at_entry();
+    bit done[2];
+    done = '{0, 0};
+    for (int attempt = 0; attempt < 10 && !(done[0] && done[1]); attempt++) begin
+      int first_output;
+      int which;
+      realtime entry;
+      realtime accept;
+      foreach (case_setup[i])
+        if (case_setup[i][43:32] >= FFE_TAP && case_setup[i][43:32] <= DFE_TAP + 12'h4)
+          write_register(case_setup[i][43:32], case_setup[i][31:0]);
+      write_register(CONTROL, 32'h0000_9900);
+      first_output = outputs_done;
+      for (int b = 0; b < 4; b++)
+        push_case_block(attempt + b);
+      wait_outputs(first_output + 1, 10000.0);
+      entry = entry_time(output_first_times[first_output]) + 64.0 * dsp_period;
+      which = cfg_edge_at(entry - 2.0 * dsp_period) ? 0 : 1;
+      if (!done[which]) begin
+        accept = entry - (which == 0 ? 2.0 : 1.0) * dsp_period;
+        wait_for_accept(accept);
+        write_control_for(32'h0000_4303, first_output + 2, which == 0 ? 1 : 0, 1);
+        done[which] = 1;
+      end
+      wait_outputs(first_output + 4, 10000.0);
+      wait_in_cycles(30 + attempt);
+    end
+    if (!(done[0] && done[1]))
+      fail($sformatf("no burst served the %0s case", done[0] ? "entry-edge" : "cycle-before-entry"));
+  endtask
+
+  // CONTROL case, then the input stalls
+  task automatic run_control();
+    load_case("control");
+    verify_case("control");
+    setup_bench();
+    release_resets();
+    control_case();
+    check_control_landing();
+    stalls_traffic();
+  endtask
+
   // Test mode. Each OCC gives exactly the programmed number of functional pulses per capture, so a
   // block in flight in the dsp domain comes out that many cycles earlier, counted against the dsp_clk
   // edges that the session suppresses, than after a session with no capture at all. The in domain
@@ -2461,7 +2841,7 @@
       "bank_swap": run_bank_swap();
       "axi": run_axi();
       "snapshot": run_snapshot();
-      "stalls": run_stalls();
+      "control": run_control();
       "test_mode": run_test_mode();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
