`timescale 1ns/1fs

// Self-checking testbench of rxeq_slice, one run for each +test=NAME
module rxeq_slice_tb;
  import rxeq_model_pkg::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  // Block states for the expected output
  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int DROP = 2;

  // Source modes
  localparam int RATE = 0;
  localparam int BURST = 1;
  localparam int GAPS = 2;
  localparam int FULL = 3;

  localparam real LATENCY_LIMIT = 208.0;
  localparam real THROUGHPUT_LIMIT = 1.5;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BANK_SWAP = 12'h00C;
  localparam logic [11:0] SNAP_CTRL = 12'h010;
  localparam logic [11:0] BLOCK_COUNT = 12'h014;
  localparam logic [11:0] FRAME_ERRORS = 12'h018;
  localparam logic [11:0] FFE_TAP = 12'h020;
  localparam logic [11:0] DFE_TAP = 12'h040;
  localparam logic [11:0] COEF = 12'h100;
  localparam logic [11:0] SNAP = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5258_4551;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_BB00;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941176;
  real phase_ps = 0.0;
  real drift_ppm = 0.0;
  int burst = 0;
  realtime dsp_period;
  realtime in_period;
  realtime drive_delay = 0.15;

  // Ports
  logic        dsp_clk = 0;
  logic        dsp_rst_n = 0;
  logic        in_clk = 0;
  logic        in_rst_n = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [79:0] in_data = 0;
  logic        in_last = 0;
  logic        dec_valid;
  logic [1:0]  dec_symbol;
  logic [5:0]  dec_reliability;
  logic        dec_last;
  logic        cfg_clk = 0;
  logic        cfg_rst_n = 0;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_clk = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;
  logic [1:0]  scan_pulses_dsp = 0;
  logic [1:0]  scan_pulses_in = 0;

  rxeq_slice dut (
    .dsp_clk         (dsp_clk),
    .dsp_rst_n       (dsp_rst_n),
    .in_clk          (in_clk),
    .in_rst_n        (in_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .dec_valid       (dec_valid),
    .dec_symbol      (dec_symbol),
    .dec_reliability (dec_reliability),
    .dec_last        (dec_last),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_pulses_dsp (scan_pulses_dsp),
    .scan_pulses_in  (scan_pulses_in)
  );

  rxeq_axi_master axi (
    .clock   (cfg_clk),
    .reset_n (cfg_rst_n),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .awaddr  (cfg_awaddr),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .bresp   (cfg_bresp),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .araddr  (cfg_araddr),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp)
  );

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Test cases from the reference model
  logic [43:0] case_setup[$];
  logic [31:0] case_coef[$];
  logic [80:0] case_beats[$];
  logic [8:0]  case_decisions[$];
  logic [31:0] case_taps[$];
  logic [31:0] case_counters[$];
  logic [31:0] case_snapshot[$];
  logic [59:0] case_writes[$];

  // Each array keeps one spare bit set above the data, so the first entry still
  // holding it marks the end of what the file gave
  task automatic load_case(string name);
    logic [44:0] setup_buffer[4096];
    logic [81:0] beat_buffer[4096];
    logic [9:0]  decision_buffer[4096];
    string path;
    path = {"tests/cases/", name};

    case_setup.delete();
    foreach (setup_buffer[i])
      setup_buffer[i] = 45'h1 << 44;
    $readmemh({path, "_setup.hex"}, setup_buffer);
    foreach (setup_buffer[i]) begin
      if (setup_buffer[i][44])
        break;
      case_setup.push_back(setup_buffer[i][43:0]);
    end

    case_beats.delete();
    foreach (beat_buffer[i])
      beat_buffer[i] = 82'h1 << 81;
    $readmemh({path, "_beats.hex"}, beat_buffer);
    foreach (beat_buffer[i]) begin
      if (beat_buffer[i][81])
        break;
      case_beats.push_back(beat_buffer[i][80:0]);
    end

    case_decisions.delete();
    foreach (decision_buffer[i])
      decision_buffer[i] = 10'h200;
    $readmemh({path, "_decisions.hex"}, decision_buffer);
    foreach (decision_buffer[i]) begin
      if (decision_buffer[i][9])
        break;
      case_decisions.push_back(decision_buffer[i][8:0]);
    end

    load_words({path, "_coef.hex"}, case_coef);
    load_words({path, "_taps.hex"}, case_taps);
    load_words({path, "_counters.hex"}, case_counters);
    case_snapshot.delete();
    if (name == "workload" || name == "fullscale")
      load_words({path, "_snapshot.hex"}, case_snapshot);

    // Writes between blocks, as {block, address, data}
    case_writes.delete();
    if (name == "control") begin
      logic [60:0] write_buffer[256];
      foreach (write_buffer[i])
        write_buffer[i] = 61'h1 << 60;
      $readmemh({path, "_writes.hex"}, write_buffer);
      foreach (write_buffer[i]) begin
        if (write_buffer[i][60])
          break;
        case_writes.push_back(write_buffer[i][59:0]);
      end
    end

    if (case_setup.size() == 0 || case_beats.size() == 0 || case_decisions.size() == 0
        || case_coef.size() != 64 || case_taps.size() != 9 || case_counters.size() != 2
        || ((name == "workload" || name == "fullscale") && case_snapshot.size() != 256)
        || (name == "control" && case_writes.size() == 0))
      fail($sformatf("case %s is missing or incomplete", name));
  endtask

  task automatic load_words(string path, ref logic [31:0] words[$]);
    logic [32:0] buffer[4096];
    words.delete();
    foreach (buffer[i])
      buffer[i] = 33'h1 << 32;
    $readmemh(path, buffer);
    foreach (buffer[i]) begin
      if (buffer[i][32])
        break;
      words.push_back(buffer[i][31:0]);
    end
  endtask

  // Source
  logic [80:0] stream[$];
  int stream_position = 0;
  bit source_run = 0;
  bit source_loop = 0;
  int source_mode = RATE;
  int credit = 0;
  int pattern_offset = 0;
  int burst_gap = 0;
  int beat_in_block = 0;
  int stall_left = 0;
  real gap_probability = 0.4;
  int forced_stall_at = 27;
  bit forced_stall_done = 0;
  bit source_hold = 0;

  // Accepted input blocks, as the framing rule splits the accepted beats
  class input_block;
    logic [79:0] beats[16];
    realtime first_time;
    bit back_to_back;
    int status;
    int group;
  endclass

  input_block accepted[$];
  int next_block = 0;
  int skipped_group = -1;

  // Expected output
  bit expect_file = 0;
  int file_position = 0;
  rxeq_reference model;
  rxeq_reference trial;
  rxeq_coefficients bank_set[2];
  int active_bank = 0;
  rxeq_coefficients coefficient_sets[$];
  realtime swap_requested[$];
  realtime swap_answered[$];
  int last_set = 0;

  // Output record
  logic [8:0] out_decisions[$];
  logic [8:0] all_decisions[$];
  realtime out_first_time;
  longint out_first_cycle;
  longint output_first_cycles[$];
  int outputs_done = 0;
  int outputs_since_clear = 0;
  realtime output_first_times[$];
  realtime output_last_times[$];
  longint output_last_cycles[$];
  int output_block[$];
  int output_set[$];
  int kept_stream[$];
  int kept_start[$];
  realtime worst_latency = 0.0;
  int latency_checked = 0;
  bit verbose = 0;

  function automatic string decision_text(logic [8:0] d);
    return $sformatf("{last %0d, reliability %0d, symbol %0d}", d[8], d[7:2], d[1:0]);
  endfunction

  // The bound holds for blocks sent back to back, and the workload holds every block to it
  bit latency_every_block = 0;

  function automatic void record_latency(int block_index, realtime launch_time);
    realtime latency;
    latency = (launch_time - accepted[block_index].first_time) / dsp_period;
    if (accepted[block_index].back_to_back || latency_every_block) begin
      latency_checked++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("block %0d: %0.1f dsp_clk cycles from its first beat to dec_last, over %0.0f",
                       block_index, latency, LATENCY_LIMIT));
    end
  endfunction

  // Lowest coefficient set a block can use: every swap answered before its first beat
  function automatic int lowest_set(input_block block);
    int low;
    low = last_set;
    for (int e = 1; e < coefficient_sets.size(); e++)
      if (swap_answered[e] >= 0.0 && swap_answered[e] < block.first_time && e > low)
        low = e;
    return low;
  endfunction

  // Highest: no swap requested after its last decision left
  function automatic int highest_set(realtime launch_time);
    int high;
    high = 0;
    for (int e = 1; e < coefficient_sets.size(); e++)
      if (swap_requested[e] < launch_time)
        high = e;
    return high;
  endfunction

  // CONTROL as the register holds it. Each OKAY write is entered from the first dsp_clk edge after
  // the cfg_clk edge that took its later half, and a dsp reset enters the reset value. A read open
  // at that edge may delay the write up to its B response, so the entry is then only known to lie
  // in that window.
  class control_entry;
    logic [31:0] value;
    realtime effect_time;
    realtime latest_time;
    int target;
    int offset;
  endclass

  control_entry control_history[$];

  function automatic void enter_control(logic [31:0] value, realtime effect_time, realtime latest_time);
    control_entry entry;
    int position;
    entry = new();
    entry.value = value & 32'h0000_FF03;
    entry.effect_time = effect_time;
    entry.latest_time = latest_time;
    entry.target = -1;
    entry.offset = -1;
    position = control_history.size();
    while (position > 0 && control_history[position - 1].effect_time > effect_time)
      position--;
    control_history.insert(position, entry);
  endfunction

  function automatic logic [31:0] control_now();
    return control_history.size() == 0 ? CONTROL_RESET : control_history[control_history.size() - 1].value;
  endfunction

  // A block reads CONTROL as its first kept pair enters the FFE, 37 cycles before dec_last and so
  // 14 cycles before its first decision. A write that takes effect at that very edge is not seen.
  function automatic realtime entry_time(realtime first_decision_time);
    return first_decision_time - 14.0 * dsp_period;
  endfunction

  function automatic logic [31:0] control_at(realtime entry);
    logic [31:0] value;
    value = CONTROL_RESET;
    foreach (control_history[i]) begin
      if (control_history[i].effect_time < entry - dsp_period / 2.0)
        value = control_history[i].value;
      if (control_history[i].effect_time < entry - dsp_period / 2.0
          && control_history[i].latest_time > entry - dsp_period / 2.0)
        fail($sformatf("CONTROL write %h may or may not reach the block entering at %0.3f ns, since a read was open",
                       control_history[i].value, entry));
    end
    return value;
  endfunction

  // The model's block with the CONTROL value in force at its entry
  function automatic void predict(rxeq_reference reference, input_block block, rxeq_coefficients set,
                                  realtime first_decision_time);
    reference.copy_from(model);
    reference.write_control(control_at(entry_time(first_decision_time)));
    reference.block(block.beats, set);
  endfunction

  function automatic bit decisions_match(rxeq_reference reference, int length);
    for (int i = 0; i < length; i++)
      if (reference.decision[i] != out_decisions[i])
        return 0;
    return 1;
  endfunction

  function automatic void report_mismatch(string what, int block_index, rxeq_reference reference, int length);
    int shown;
    shown = 0;
    for (int i = 0; i < length; i++)
      if (reference.decision[i] != out_decisions[i]) begin
        if (shown < 3)
          fail($sformatf("%s block %0d decision %0d: got %s, expected %s", what, block_index, i,
                         decision_text(out_decisions[i]), decision_text(reference.decision[i])));
        shown++;
      end
  endfunction

  // Matches one output block (length 24, or less when a dsp reset cut it) to the
  // next accepted block that may come out, under an allowed coefficient set
  function automatic void match_output(int length, realtime launch_time);
    int low;
    int high;
    for (int i = 0; i < length; i++)
      all_decisions.push_back(out_decisions[i]);
    if (expect_file) begin
      if (next_block >= accepted.size()) begin
        fail("decisions with no complete input block behind them");
        return;
      end
      for (int i = 0; i < length; i++) begin
        if (file_position + i >= case_decisions.size()) begin
          fail("more decisions than the case expects");
          break;
        end
        if (out_decisions[i] != case_decisions[file_position + i]) begin
          fail($sformatf("output block %0d decision %0d: got %s, case expects %s", outputs_done, i,
                         decision_text(out_decisions[i]), decision_text(case_decisions[file_position + i])));
          break;
        end
      end
      file_position += 24;
      output_block.push_back(next_block);
      output_set.push_back(0);
      if (length == 24)
        record_latency(next_block, launch_time);
      next_block++;
      return;
    end

    for (int c = next_block; c < accepted.size(); c++) begin
      input_block block;
      block = accepted[c];
      if (block.status == DROP)
        continue;
      if (block.status == MAY && block.group == skipped_group)
        continue;
      low = lowest_set(block);
      high = highest_set(launch_time);
      for (int e = low; e <= high; e++) begin
        predict(trial, block, coefficient_sets[e], out_first_time);
        if (decisions_match(trial, length)) begin
          if (length == 24) begin
            model.copy_from(trial);
            record_latency(c, launch_time);
          end
          kept_start.push_back(kept_stream.size());
          for (int i = 0; i < KEPT; i++)
            kept_stream.push_back(trial.kept[i]);
          output_block.push_back(c);
          output_set.push_back(e);
          last_set = e;
          next_block = c + 1;
          if (verbose)
            note($sformatf("output %0d is input block %0d (%0s), coefficient set %0d", output_block.size() - 1,
                           c, block.status == MAY ? "may be lost" : "must come out", e));
          return;
        end
      end
      if (block.status == MAY) begin
        if (verbose)
          note($sformatf("input block %0d, pending at a reset, was lost", c));
        skipped_group = block.group;
        continue;
      end
      if (verbose)
        for (int k = 0; k + 16 <= stream.size(); k++) begin
          logic [79:0] beats[16];
          for (int i = 0; i < 16; i++)
            beats[i] = stream[k + i][79:0];
          trial.copy_from(model);
          trial.write_control(control_at(entry_time(out_first_time)));
          trial.block(beats, coefficient_sets[low]);
          if (decisions_match(trial, length))
            note($sformatf("output %0d matches the 16 stream beats from %0d", output_block.size(), k));
        end
      for (int k = -1; k <= 1; k += 2) begin
        trial.copy_from(model);
        trial.write_control(control_at(entry_time(out_first_time) + k * dsp_period));
        trial.block(block.beats, coefficient_sets[low]);
        if (control_at(entry_time(out_first_time) + k * dsp_period) != control_at(entry_time(out_first_time))
            && decisions_match(trial, length))
          note($sformatf("output block %0d matches the model with CONTROL %h, which held one cycle %0s its entry",
                         output_block.size(), control_at(entry_time(out_first_time) + k * dsp_period),
                         k < 0 ? "before" : "after"));
      end
      predict(trial, block, coefficient_sets[low], out_first_time);
      report_mismatch("output", c, trial, length);
      if (high > low)
        fail($sformatf("block %0d matches none of coefficient sets %0d to %0d", c, low, high));
      model.copy_from(trial);
      kept_start.push_back(kept_stream.size());
      for (int i = 0; i < KEPT; i++)
        kept_stream.push_back(trial.kept[i]);
      output_block.push_back(c);
      output_set.push_back(low);
      next_block = c + 1;
      return;
    end
    fail("decisions that match no input block that may come out");
  endfunction

  // Every block that must come out did
  function automatic void check_all_out();
    for (int c = next_block; c < accepted.size(); c++)
      if (accepted[c].status == MUST)
        fail($sformatf("input block %0d was accepted but never came out", c));
  endfunction

  // Clocks
  longint dsp_cycle = 0;
  bit scan_clock_free = 1;
  longint in_cycle = 0;
  longint cfg_cycle = 0;

  task automatic start_clocks();
    fork
      begin
        #1.0;
        forever begin
          dsp_clk = 1;
          cfg_clk = ~cfg_clk;
          #(dsp_period / 2);
          dsp_clk = 0;
          #(dsp_period / 2);
        end
      end
      begin
        #(1.0 + phase_ps / 1000.0);
        forever begin
          in_clk = 1;
          #(in_period / 2);
          in_clk = 0;
          #(in_period / 2);
        end
      end
      begin
        #3.0;
        forever begin
          if (scan_clock_free)
            scan_clk = 1;
          #5.0;
          if (scan_clock_free)
            scan_clk = 0;
          #5.0;
        end
      end
    join_none
  endtask

  // Reset events, with times below zero not yet known
  realtime in_fall = -1.0;
  realtime in_rise = -1.0;
  realtime dsp_fall = -1.0;
  realtime dsp_rise = -1.0;
  realtime cfg_fall = -1.0;
  realtime cfg_rise = -1.0;
  realtime dsp_reset_on = -1.0;
  realtime dsp_reset_off = -1.0;
  bit in_reset_event = 0;
  bit dsp_reset_event = 0;
  bit cfg_reset_event = 0;
  int reset_group = 0;
  bit reset_activity = 0;
  bit startup = 1;

  // Framing of accepted beats
  logic [79:0] partial[$];
  realtime partial_first_time;
  longint partial_first_cycle;
  bit dropping = 0;
  int frame_errors_seen = 0;
  int new_block_status = MUST;
  bit restart_pending = 0;
  realtime restart_after = 0.0;
  bit restart_clears_errors = 0;
  int in_edges_after_fall = 0;
  int in_edges_after_rise = 0;
  int in_edges_after_dsp_off = 0;
  longint beats_accepted = 0;
  longint valid_cycles = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = 0;
  int blocks_after_restart = 0;

  // While scan_mode is high the port monitors stand aside, since the outputs carry no meaning
  bit port_monitors_off = 0;

  always @(posedge in_clk) begin : in_monitor
    bit forbidden;
    in_cycle++;
    if (port_monitors_off)
      disable in_monitor;

    // in_ready must be low while the logic behind it is in reset
    forbidden = 0;
    if (in_reset_event) begin
      if ($realtime > in_fall)
        in_edges_after_fall++;
      if (in_rise >= 0.0 && $realtime > in_rise)
        in_edges_after_rise++;
      if (in_edges_after_fall >= 3 && (in_rise < 0.0 || in_edges_after_rise <= 2))
        forbidden = 1;
      if (in_edges_after_rise > 2)
        in_reset_event = 0;
    end
    if (dsp_reset_event && dsp_reset_on >= 0.0) begin
      if (dsp_reset_off >= 0.0 && $realtime > dsp_reset_off)
        in_edges_after_dsp_off++;
      if ($realtime > dsp_reset_on + dsp_period + 4.0 * in_period
          && (dsp_reset_off < 0.0 || in_edges_after_dsp_off <= 2))
        forbidden = 1;
    end
    if (forbidden && in_ready)
      fail("in_ready high while the logic behind it is in reset");

    // Beats 2 to 16 of an admitted block and dropped beats are never stalled
    if (in_valid && !in_ready && (dropping || partial.size() > 0) && !reset_activity && !restart_pending)
      fail($sformatf("in_ready low for %0s", dropping ? "a beat to be dropped"
                     : $sformatf("beat %0d of an admitted block", partial.size() + 1)));

    if (in_valid && (first_beat_cycle >= 0 || in_ready))
      valid_cycles++;
    if (in_valid && in_ready) begin
      beats_accepted++;
      if (first_beat_cycle < 0)
        first_beat_cycle = in_cycle;
      last_beat_cycle = in_cycle;
      if (restart_pending && $realtime > restart_after) begin
        partial.delete();
        dropping = 0;
        restart_pending = 0;
        new_block_status = MUST;
        blocks_after_restart = 0;
        if (restart_clears_errors)
          frame_errors_seen = 0;
        note($sformatf("first beat after the reset is beat %0d of the source's block", beat_in_block + 1));
      end
      if (dropping) begin
        if (in_last)
          dropping = 0;
      end else begin
        if (partial.size() == 0) begin
          partial_first_time = $realtime;
          partial_first_cycle = in_cycle;
        end
        partial.push_back(in_data);
        if (in_last) begin
          if (partial.size() == 16) begin
            input_block block;
            block = new();
            for (int b = 0; b < 16; b++)
              block.beats[b] = partial[b];
            block.first_time = partial_first_time;
            block.back_to_back = in_cycle - partial_first_cycle == 15;
            block.status = new_block_status;
            block.group = reset_group;
            accepted.push_back(block);
            if (verbose)
              note($sformatf("input block %0d complete, its first beat at %0.3f ns", accepted.size() - 1,
                             partial_first_time));
            blocks_after_restart++;
            if (!restart_pending && blocks_after_restart >= 2)
              reset_activity = 0;
          end else if (!restart_pending) begin
            frame_errors_seen++;
          end
          partial.delete();
        end else if (partial.size() == 16) begin
          if (!restart_pending)
            frame_errors_seen++;
          dropping = 1;
          partial.delete();
        end
      end
    end
  end

  // Decisions
  int dsp_edges_after_fall = 0;
  bit outputs_judged = 0;
  int dsp_edges_after_rise = 0;
  bit dsp_cut_done = 0;

  always @(posedge dsp_clk) begin
    realtime launch_time;
    dsp_cycle++;
    launch_time = $realtime - dsp_period;

    // The dsp domain is in reset from the second edge after the pin falls to the second after it
    // rises. dec_* are synchronously reset registers, so they are 0 from the third edge after the
    // fall, which this process samples at its fourth, up to and including the edge of release.
    if (dsp_reset_event) begin
      if ($realtime > dsp_fall)
        dsp_edges_after_fall++;
      if (dsp_edges_after_fall == 2 && dsp_reset_on < 0.0) begin
        dsp_reset_on = $realtime;
        enter_control(CONTROL_RESET, $realtime, $realtime);
      end
      if (dsp_rise >= 0.0 && $realtime > dsp_rise)
        dsp_edges_after_rise++;
      if (dsp_edges_after_rise == 2 && dsp_reset_off < 0.0)
        dsp_reset_off = $realtime;
      if (dsp_edges_after_fall >= 4 && dsp_edges_after_rise <= 3
          && (dec_valid || dec_symbol != 0 || dec_reliability != 0 || dec_last))
        fail($sformatf("dec_* not 0 after dsp_clk edge %0d since dsp_rst_n fell (0 from edge 3)",
                       dsp_edges_after_fall - 1));
      if (dsp_edges_after_fall >= 4)
        outputs_judged = 1;
    end

    // Nothing is judged before the first reset has acted
    if (outputs_judged && dec_valid) begin
      if (out_decisions.size() == 0) begin
        out_first_time = launch_time;
        out_first_cycle = dsp_cycle - 1;
      end
      out_decisions.push_back({dec_last, dec_reliability, dec_symbol});
      if (dec_last) begin
        if (out_decisions.size() != 24)
          fail($sformatf("dec_last with decision %0d of a block, not the 24th", out_decisions.size()));
        output_first_times.push_back(out_first_time);
        output_first_cycles.push_back(out_first_cycle);
        output_last_times.push_back(launch_time);
        output_last_cycles.push_back(dsp_cycle - 1);
        match_output(out_decisions.size() > 24 ? 24 : out_decisions.size(), launch_time);
        outputs_done++;
        outputs_since_clear++;
        out_decisions.delete();
      end else if (out_decisions.size() >= 24) begin
        fail("24 decisions without dec_last");
        out_decisions.delete();
      end
    end else if (outputs_judged) begin
      if (dec_symbol != 0 || dec_reliability != 0 || dec_last != 0)
        fail("dec_symbol, dec_reliability or dec_last not 0 while dec_valid is low");
      if (out_decisions.size() != 0) begin
        if (dsp_reset_event && dsp_edges_after_fall == 4) begin
          note($sformatf("dsp reset cut an output block after %0d decisions", out_decisions.size()));
          output_first_times.push_back(out_first_time);
          output_first_cycles.push_back(out_first_cycle);
          output_last_times.push_back(launch_time);
          output_last_cycles.push_back(dsp_cycle - 1);
          match_output(out_decisions.size(), launch_time);
        end else begin
          fail($sformatf("dec_valid fell after %0d decisions of a block", out_decisions.size()));
        end
        out_decisions.delete();
      end
    end

    // Once the outputs are cleared, every block in flight is lost and the equalizers restart
    if (dsp_reset_event && dsp_edges_after_fall == 4 && !dsp_cut_done && !startup) begin
      dsp_cut_done = 1;
      for (int c = next_block; c < accepted.size(); c++)
        accepted[c].status = DROP;
      next_block = accepted.size();
      model.reset();
      active_bank = 0;
      begin
        rxeq_coefficients copy;
        copy = new();
        copy.copy_from(bank_set[0]);
        coefficient_sets.push_back(copy);
      end
      swap_requested.push_back($realtime);
      swap_answered.push_back($realtime);
      last_set = coefficient_sets.size() - 1;
      outputs_since_clear = 0;
    end
    if (dsp_reset_event && dsp_edges_after_rise >= 12)
      dsp_reset_event = 0;
  end

  // AXI readies and responses, from the handshakes and the reset windows
  int cfg_edges_after_fall = 0;
  int cfg_edges_after_rise = 0;
  int cfg_edges_after_dsp_on = 0;
  int cfg_edges_after_dsp_off = 0;
  realtime dsp_reset_cfg_edge = -1.0;
  bit address_open = 0;
  bit data_open = 0;
  bit read_open = 0;
  realtime write_taken = -1.0;
  realtime read_taken = -1.0;
  bit b_waiting = 0;
  bit r_waiting = 0;

  always @(posedge cfg_clk) begin : cfg_monitor
    bit readies_low;
    bit responses_low;
    bit exact;
    bit b_new;
    bit r_new;
    cfg_cycle++;
    if (port_monitors_off)
      disable cfg_monitor;
    readies_low = 0;
    responses_low = 0;
    exact = 1;

    // cfg reset: in reset from the second edge after the pin falls to the second after it rises
    if (cfg_reset_event) begin
      if ($realtime > cfg_fall)
        cfg_edges_after_fall++;
      if (cfg_rise >= 0.0 && $realtime > cfg_rise)
        cfg_edges_after_rise++;
      if (cfg_edges_after_fall >= 2 && (cfg_rise < 0.0 || cfg_edges_after_rise <= 2))
        exact = 0;
      if (cfg_edges_after_fall >= 3 && (cfg_rise < 0.0 || cfg_edges_after_rise <= 2))
        readies_low = 1;
      if (cfg_edges_after_fall >= 3 && (cfg_rise < 0.0 || cfg_edges_after_rise <= 2))
        responses_low = 1;
      if (cfg_edges_after_fall == 2) begin
        address_open = 0;
        data_open = 0;
        read_open = 0;
        write_taken = -1.0;
        read_taken = -1.0;
      end
      if (cfg_edges_after_rise > 2)
        cfg_reset_event = 0;
    end

    // dsp reset: readies low from the second cfg edge after the dsp domain enters reset up to the
    // first edge after it leaves
    if (dsp_reset_event && dsp_reset_on >= 0.0) begin
      if ($realtime > dsp_reset_on)
        cfg_edges_after_dsp_on++;
      if (cfg_edges_after_dsp_on == 1)
        dsp_reset_cfg_edge = $realtime;
      if (dsp_reset_off >= 0.0 && $realtime > dsp_reset_off)
        cfg_edges_after_dsp_off++;
      if (cfg_edges_after_dsp_on >= 2 && (dsp_reset_off < 0.0 || cfg_edges_after_dsp_off <= 1))
        readies_low = 1;
    end

    if (readies_low && (cfg_awready || cfg_wready || cfg_arready))
      fail($sformatf("AXI ready high while the logic behind it is in reset (aw %0d w %0d ar %0d)",
                     cfg_awready, cfg_wready, cfg_arready));
    else if (exact && !readies_low && cfg_rst_n
             && (cfg_awready != !address_open || cfg_wready != !data_open || cfg_arready != !read_open))
      fail($sformatf("AXI readies aw %0d w %0d ar %0d with the address %0s, the data %0s, a read %0s",
                     cfg_awready, cfg_wready, cfg_arready, address_open ? "taken" : "free",
                     data_open ? "taken" : "free", read_open ? "open" : "free"));
    if (responses_low && (cfg_bvalid || cfg_rvalid))
      fail("bvalid or rvalid high while the cfg domain is in reset");

    // A transfer open or taken at the first cfg edge of a dsp reset ends with SLVERR
    b_new = cfg_bvalid && !b_waiting;
    r_new = cfg_rvalid && !r_waiting;
    if (b_new && dsp_reset_cfg_edge >= 0.0 && $realtime > dsp_reset_cfg_edge && write_taken >= 0.0
        && write_taken <= dsp_reset_cfg_edge && cfg_bresp != 2'(SLVERR))
      fail($sformatf("write open at a dsp reset answered with response %0d", cfg_bresp));
    if (r_new && dsp_reset_cfg_edge >= 0.0 && $realtime > dsp_reset_cfg_edge && read_taken >= 0.0
        && read_taken <= dsp_reset_cfg_edge && (cfg_rresp != 2'(SLVERR) || cfg_rdata != 0))
      fail($sformatf("read open at a dsp reset answered with response %0d, data %h", cfg_rresp, cfg_rdata));
    if (!startup && cfg_rvalid && cfg_rresp == 2'(SLVERR) && cfg_rdata != 0)
      fail($sformatf("read answered with SLVERR and data %h", cfg_rdata));

    if (verbose && (cfg_awvalid || cfg_wvalid || cfg_bvalid || cfg_arvalid || cfg_rvalid))
      note($sformatf("axi aw %0d%0d %h w %0d%0d %h b %0d%0d %0d ar %0d%0d %h r %0d%0d %0d %h",
                     cfg_awvalid, cfg_awready, cfg_awaddr, cfg_wvalid, cfg_wready, cfg_wdata,
                     cfg_bvalid, cfg_bready, cfg_bresp, cfg_arvalid, cfg_arready, cfg_araddr,
                     cfg_rvalid, cfg_rready, cfg_rresp, cfg_rdata));

    // Handshakes at this edge
    b_waiting = cfg_bvalid && !cfg_bready;
    r_waiting = cfg_rvalid && !cfg_rready;
    if (cfg_awvalid && cfg_awready) begin
      address_open = 1;
      if (write_taken < 0.0)
        write_taken = $realtime;
    end
    if (cfg_wvalid && cfg_wready) begin
      data_open = 1;
      if (write_taken < 0.0)
        write_taken = $realtime;
    end
    if (cfg_bvalid && cfg_bready) begin
      address_open = 0;
      data_open = 0;
      write_taken = -1.0;
    end
    if (cfg_arvalid && cfg_arready) begin
      read_open = 1;
      read_taken = $realtime;
    end
    if (cfg_rvalid && cfg_rready) begin
      read_open = 0;
      read_taken = -1.0;
    end
  end

  // CONTROL writes at the port
  bit control_address_taken = 0;
  bit control_data_taken = 0;
  logic [11:0] control_address;
  logic [31:0] control_data;
  logic [3:0] control_strobe;
  realtime control_complete_time = -1.0;
  bit control_read_open = 0;
  bit control_read_at_complete = 0;

  always @(posedge cfg_clk) begin : control_monitor
    bit read_open;
    if (!cfg_rst_n) begin
      control_address_taken = 0;
      control_data_taken = 0;
      control_read_open = 0;
      disable control_monitor;
    end
    read_open = control_read_open || (cfg_arvalid && cfg_arready);
    if (cfg_awvalid && cfg_awready) begin
      control_address_taken = 1;
      control_address = cfg_awaddr;
    end
    if (cfg_wvalid && cfg_wready) begin
      control_data_taken = 1;
      control_data = cfg_wdata;
      control_strobe = cfg_wstrb;
    end
    if (control_address_taken && control_data_taken && control_complete_time < 0.0) begin
      control_complete_time = $realtime;
      control_read_at_complete = read_open;
    end
    if (cfg_bvalid && cfg_bready) begin
      if (control_address == CONTROL && control_strobe == 4'hF && cfg_bresp == 2'(OKAY))
        enter_control(control_data, control_complete_time + dsp_period,
                      control_read_at_complete ? $realtime + dsp_period : control_complete_time + dsp_period);
      control_address_taken = 0;
      control_data_taken = 0;
      control_complete_time = -1.0;
    end
    if (cfg_arvalid && cfg_arready)
      control_read_open = 1;
    if (cfg_rvalid && cfg_rready)
      control_read_open = 0;
  end

  // Every output is a register, or a ready register ANDed with a registered reset, so in func
  // each changes only at a rising edge of its own clock
  realtime in_edge_time = -1.0;
  realtime dsp_edge_time = -1.0;
  realtime cfg_edge_time = -1.0;

  always @(posedge in_clk)
    in_edge_time = $realtime;

  always @(posedge dsp_clk)
    dsp_edge_time = $realtime;

  always @(posedge cfg_clk)
    cfg_edge_time = $realtime;

  function automatic void check_output_edge(string what, realtime edge_time);
    if (!startup && !port_monitors_off && !scan_mode && $realtime != edge_time)
      fail($sformatf("%s changed %0.3f ns after the last rising edge of its clock", what, $realtime - edge_time));
  endfunction

  always @(in_ready)
    check_output_edge("in_ready", in_edge_time);

  always @(dec_valid, dec_symbol, dec_reliability, dec_last)
    check_output_edge("dec_*", dsp_edge_time);

  always @(cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_bresp, cfg_rvalid, cfg_rdata, cfg_rresp)
    check_output_edge("an AXI output", cfg_edge_time);

  // 17 of every 20 in_clk cycles produce a beat, evenly spread
  function automatic bit produces(longint cycle);
    return ((cycle + pattern_offset) * 17) % 20 < 17;
  endfunction

  function automatic int random_gap();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 60)
      return $urandom_range(0, 12);
    if (draw < 92)
      return $urandom_range(13, 80);
    return $urandom_range(300, 700);
  endfunction

  initial begin
    wait (dsp_period > 0.0);
    forever begin
      bit taken;
      bit want;
      @(posedge in_clk);
      if (source_hold)
        continue;
      taken = in_valid && in_ready;
      #(drive_delay);
      if (taken) begin
        stream_position++;
        if (source_loop && stream_position == stream.size())
          stream_position = 0;
        beat_in_block = in_last ? 0 : beat_in_block + 1;
        if (in_last && source_mode == BURST)
          burst_gap = random_gap();
        if (source_mode == RATE)
          credit--;
      end
      if (source_run && source_mode == RATE && produces(in_cycle))
        credit++;
      if (in_valid && !taken)
        continue;
      want = 0;
      if (!source_run && beat_in_block != 0 && stream_position < stream.size())
        want = 1;
      else if (source_run && stream_position < stream.size()) begin
        if (source_mode == GAPS && stream_position == forced_stall_at && !forced_stall_done) begin
          stall_left = 300;
          forced_stall_done = 1;
        end
        case (source_mode)
          RATE: want = credit > 0;
          FULL: want = 1;
          BURST: begin
            if (beat_in_block != 0)
              want = 1;
            else if (burst_gap > 0)
              burst_gap--;
            else
              want = 1;
          end
          GAPS: begin
            if (stall_left > 0)
              stall_left--;
            else if ($urandom_range(0, 999) < 4)
              stall_left = $urandom_range(100, 400);
            else
              want = $urandom_range(0, 999) >= int'(gap_probability * 1000.0);
          end
          default: want = 1;
        endcase
      end
      if (want) begin
        in_valid = 1;
        {in_last, in_data} = stream[stream_position];
      end else begin
        in_valid = 0;
      end
    end
  end

  task automatic start_source(int mode);
    source_mode = mode;
    credit = 0;
    burst_gap = random_gap();
    source_run = 1;
  endtask

  task automatic wait_in_cycles(int count);
    repeat (count) @(posedge in_clk);
    #(drive_delay);
  endtask

  task automatic wait_dsp_cycles(int count);
    repeat (count) @(posedge dsp_clk);
    #(drive_delay);
  endtask

  task automatic wait_outputs(int count, realtime limit_ns);
    realtime start;
    start = $realtime;
    while (outputs_done < count) begin
      axi.sync();
      if ($realtime - start > limit_ns) begin
        fail($sformatf("only %0d of %0d output blocks after %0.0f ns", outputs_done, count, limit_ns));
        break;
      end
    end
  endtask

  // Source done and the slice drained
  task automatic wait_drained(int expected_outputs, realtime limit_ns);
    realtime start;
    start = $realtime;
    while (stream_position < stream.size() || in_valid || outputs_done < expected_outputs) begin
      axi.sync();
      if ($realtime - start > limit_ns) begin
        fail($sformatf("traffic did not drain: %0d of %0d beats sent, %0d of %0d blocks out",
                       stream_position, stream.size(), outputs_done, expected_outputs));
        break;
      end
    end
    wait_dsp_cycles(300);
  endtask

  // Register access
  task automatic write_register(logic [11:0] address, logic [31:0] data, int expected = OKAY,
                                logic [3:0] strobe = 4'hF);
    int response;
    axi.write(address, data, strobe, $urandom_range(0, 2), $urandom_range(0, 3), response);
    if (response != expected)
      fail($sformatf("write %h to 0x%03h (strobe %b): response %0d, expected %0d",
                     data, address, strobe, response, expected));
    if (response == OKAY && strobe == 4'hF)
      mirror_write(address, data);
  endtask

  // Channel order and gap chosen by the caller, back to back with the previous transfer
  task automatic write_ordered(logic [11:0] address, logic [31:0] data, int order, int gap);
    int response;
    axi.write(address, data, 4'hF, order, gap, response);
    if (response != OKAY)
      fail($sformatf("write %h to 0x%03h in order %0d: response %0d", data, address, order, response));
    else
      mirror_write(address, data);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input int expected = OKAY);
    int response;
    axi.read(address, data, response);
    if (response != expected)
      fail($sformatf("read of 0x%03h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected_data,
                                logic [31:0] mask = 32'hFFFF_FFFF, int expected = OKAY);
    logic [31:0] data;
    int response;
    axi.read(address, data, response);
    if (response != expected)
      fail($sformatf("read of 0x%03h: response %0d, expected %0d", address, response, expected));
    else if ((data & mask) != (expected_data & mask))
      fail($sformatf("read of 0x%03h: %h, expected %h (mask %h)", address, data, expected_data, mask));
  endtask

  // What a write does, as the bench tracks it
  int swap_count = 0;
  realtime last_swap_latency = 0.0;
  bit snapshot_armed = 0;
  realtime arm_accept_time;
  realtime arm_response_time;

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    if (address >= COEF && address < COEF + 12'h100)
      bank_set[active_bank ^ 1].set_from_register((int'(address) - int'(COEF)) / 4, data);
    else if (address == BANK_SWAP && data[0]) begin
      rxeq_coefficients copy;
      active_bank ^= 1;
      copy = new();
      copy.copy_from(bank_set[active_bank]);
      coefficient_sets.push_back(copy);
      swap_requested.push_back(axi.write_accept_time);
      swap_answered.push_back(axi.write_response_time);
      swap_count++;
      last_swap_latency = axi.write_response_time - axi.write_accept_time;
    end else if (address == BLOCK_COUNT)
      outputs_since_clear = 0;
    else if (address == FRAME_ERRORS)
      frame_errors_seen = 0;
    else if (address == SNAP_CTRL && data[0]) begin
      snapshot_armed = 1;
      arm_accept_time = axi.write_accept_time;
      arm_response_time = axi.write_response_time;
    end else
      void'(model.write_register(address, data));
  endfunction

  task automatic apply_setup(logic [43:0] writes[$], bit arm = 1);
    foreach (writes[i]) begin
      logic [11:0] address;
      logic [31:0] data;
      address = writes[i][43:32];
      data = writes[i][31:0];
      if (address == SNAP_CTRL && !arm)
        continue;
      write_register(address, data);
      if (address == BANK_SWAP && data[0]) begin
        if (last_swap_latency > 30.0 * 2.0 * dsp_period)
          fail($sformatf("idle bank swap answered after %0.1f ns", last_swap_latency));
        check_register(STATUS, 32'(active_bank), 32'h1);
      end
    end
  endtask

  task automatic load_coefficients(rxeq_coefficients set);
    for (int k = 0; k < 64; k++)
      write_register(COEF + 12'(4 * k), set.register_word(k));
  endtask

  // BLOCK_COUNT read during traffic lies between the blocks seen before and after
  task automatic check_block_count();
    logic [31:0] data;
    int response;
    longint low;
    longint high;
    low = outputs_since_clear - 1;
    axi.read(BLOCK_COUNT, data, response);
    high = outputs_since_clear + 1;
    if (response != OKAY)
      fail($sformatf("BLOCK_COUNT read: response %0d", response));
    else if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("BLOCK_COUNT read %0d while %0d to %0d blocks had come out", data, low, high));
  endtask

  task automatic check_counters(int blocks, int frame_errors);
    check_register(BLOCK_COUNT, 32'(blocks));
    check_register(FRAME_ERRORS, 32'(frame_errors));
  endtask

  task automatic check_taps_model();
    for (int i = 0; i < 7; i++)
      check_register(FFE_TAP + 12'(4 * i), model.ffe_tap(i));
    check_register(DFE_TAP, model.dfe_tap(0));
    check_register(DFE_TAP + 12'h4, model.dfe_tap(1));
  endtask

  task automatic check_taps_case();
    for (int i = 0; i < 7; i++)
      check_register(FFE_TAP + 12'(4 * i), case_taps[i]);
    check_register(DFE_TAP, case_taps[7]);
    check_register(DFE_TAP + 12'h4, case_taps[8]);
  endtask

  // Snapshot words against the kept samples of output block start onwards
  function automatic logic [31:0] kept_word(int start_block, int word);
    int base;
    logic [31:0] value;
    base = kept_start[start_block] + 4 * word;
    for (int i = 0; i < 4; i++)
      value[8 * i +: 8] = base + i < kept_stream.size() ? 8'(kept_stream[base + i]) : 8'hxx;
    return value;
  endfunction

  task automatic read_snapshot(output logic [31:0] words[256]);
    for (int w = 0; w < 256; w++)
      read_register(SNAP + 12'(4 * w), words[w]);
  endtask

  // The capture starts with the first block to reach the FFE after the arm took effect
  task automatic check_snapshot_model(realtime accept_time, realtime response_time);
    logic [31:0] words[256];
    int low;
    int high;
    int found;
    read_snapshot(words);
    low = 0;
    high = output_first_times.size() - 1;
    foreach (output_first_times[b])
      if (output_first_times[b] < accept_time)
        low = b + 1;
    foreach (output_block[b])
      if (accepted[output_block[b]].first_time > response_time) begin
        high = b;
        break;
      end
    found = -1;
    for (int b = low; b <= high && found < 0; b++) begin
      bit same;
      same = kept_start.size() > b && kept_stream.size() >= kept_start[b] + 1024;
      for (int w = 0; w < 256 && same; w++)
        if (words[w] != kept_word(b, w))
          same = 0;
      if (same)
        found = b;
    end
    if (found < 0) begin
      fail($sformatf("snapshot matches no block from %0d to %0d", low, high));
      for (int w = 0; w < 256; w++)
        if (kept_start.size() > low && words[w] != kept_word(low, w)) begin
          fail($sformatf("SNAP[%0d] %h, block %0d gives %h", w, words[w], low, kept_word(low, w)));
          break;
        end
    end else begin
      note($sformatf("snapshot holds 1,024 samples from output block %0d (allowed %0d to %0d)", found, low, high));
    end
  endtask

  task automatic wait_snapshot_done(realtime limit_ns);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      read_register(STATUS, status);
      if (status[1] && status[2])
        fail("STATUS shows snapshot busy and done together");
      if ($realtime - start > limit_ns) begin
        fail("snapshot did not complete");
        break;
      end
    end while (!status[2]);
  endtask

  // Reference cases against the bench's own arithmetic
  task automatic verify_case(string name);
    rxeq_reference reference;
    rxeq_coefficients set;
    logic [79:0] beats[16];
    logic [79:0] pending[$];
    int decision_index;
    int blocks;
    int frame_errors;
    int kept[$];
    bit drop;
    reference = new();
    set = new();
    for (int k = 0; k < 64; k++)
      set.set_from_register(k, case_coef[k]);
    foreach (case_setup[i])
      void'(reference.write_register(case_setup[i][43:32], case_setup[i][31:0]));
    decision_index = 0;
    blocks = 0;
    frame_errors = 0;
    drop = 0;
    foreach (case_beats[i]) begin
      logic last;
      last = case_beats[i][80];
      if (drop) begin
        if (last)
          drop = 0;
        continue;
      end
      pending.push_back(case_beats[i][79:0]);
      if (last && pending.size() == 16) begin
        for (int b = 0; b < 16; b++)
          beats[b] = pending[b];
        foreach (case_writes[w])
          if (int'(case_writes[w][59:44]) == blocks && !reference.write_register(case_writes[w][43:32], case_writes[w][31:0]))
            fail($sformatf("case %s: write to 0x%03h before block %0d is not modelled", name, case_writes[w][43:32], blocks));
        reference.block(beats, set);
        for (int k = 0; k < KEPT; k++)
          kept.push_back(reference.kept[k]);
        for (int d = 0; d < 24; d++) begin
          if (decision_index >= case_decisions.size() || reference.decision[d] != case_decisions[decision_index])
            fail($sformatf("case %s: bench arithmetic and case file differ at decision %0d", name, decision_index));
          decision_index++;
        end
        blocks++;
        pending.delete();
      end else if (last) begin
        frame_errors++;
        pending.delete();
      end else if (pending.size() == 16) begin
        frame_errors++;
        drop = 1;
        pending.delete();
      end
    end
    if (decision_index != case_decisions.size())
      fail($sformatf("case %s: %0d decisions in the file, %0d from its blocks", name, case_decisions.size(), decision_index));
    for (int i = 0; i < 7; i++)
      if (reference.ffe_tap(i) != case_taps[i])
        fail($sformatf("case %s: FFE tap %0d differs from the case file", name, i));
    for (int i = 0; i < 2; i++)
      if (reference.dfe_tap(i) != case_taps[7 + i])
        fail($sformatf("case %s: DFE tap %0d differs from the case file", name, i));
    if (case_counters[0] != blocks || case_counters[1] != frame_errors)
      fail($sformatf("case %s: counters %0d, %0d in the file, %0d, %0d from its beats",
                     name, case_counters[0], case_counters[1], blocks, frame_errors));
    foreach (case_snapshot[w])
      for (int i = 0; i < 4; i++)
        if (case_snapshot[w][8 * i +: 8] != 8'(kept[4 * w + i]))
          fail($sformatf("case %s: snapshot word %0d differs from the case file", name, w));
  endtask

  // Start-up: the three resets are held from time zero and released in random order. The monitors
  // treat them as resets whose pins fell eight cycles in, once the OCCs pass the clocks.
  task automatic release_resets();
    int order;
    in_fall = 1.0 + 8.0 * in_period;
    dsp_fall = 1.0 + 8.0 * dsp_period;
    cfg_fall = 1.0 + 16.0 * dsp_period;
    in_reset_event = 1;
    dsp_reset_event = 1;
    cfg_reset_event = 1;
    order = $urandom_range(0, 5);
    #(30.0 * dsp_period);
    for (int i = 0; i < 3; i++) begin
      int which;
      which = (order + i) % 3;
      #(($urandom_range(10, 150) / 10.0) * dsp_period + $urandom_range(1, 999) / 1000.0 * dsp_period);
      case (which)
        0: begin
          dsp_rise = $realtime;
          dsp_rst_n = 1;
        end
        1: begin
          in_rise = $realtime;
          in_rst_n = 1;
        end
        default: begin
          cfg_rise = $realtime;
          cfg_rst_n = 1;
        end
      endcase
    end
    axi.cycles(4);
    startup = 0;
  endtask

  task automatic setup_bench();
    model = new();
    trial = new();
    bank_set[0] = new();
    bank_set[1] = new();
    coefficient_sets.delete();
    coefficient_sets.push_back(bank_set[0]);
    swap_requested.push_back(0.0);
    swap_answered.push_back(0.0);
  endtask

  // A reset pin pulse at a random phase of its clock
  task automatic pulse_reset(string domain, int low_cycles);
    realtime period;
    reset_activity = 1;
    reset_group++;
    case (domain)
      "in": begin
        period = in_period;
        @(posedge in_clk);
      end
      "dsp": begin
        period = dsp_period;
        @(posedge dsp_clk);
      end
      default: begin
        period = 2.0 * dsp_period;
        @(posedge cfg_clk);
      end
    endcase
    #(period * $urandom_range(50, 950) / 1000.0);
    case (domain)
      "in": begin
        in_edges_after_fall = 0;
        in_edges_after_rise = 0;
        in_rise = -1.0;
        in_fall = $realtime;
        in_reset_event = 1;
        in_rst_n = 0;
        for (int c = next_block; c < accepted.size(); c++)
          if (accepted[c].status == MUST) begin
            accepted[c].status = MAY;
            accepted[c].group = reset_group;
          end
        new_block_status = MAY;
        restart_pending = 1;
        restart_after = 1.0e30;
        restart_clears_errors = 0;
      end
      "dsp": begin
        dsp_edges_after_fall = 0;
        dsp_edges_after_rise = 0;
        in_edges_after_dsp_off = 0;
        cfg_edges_after_dsp_on = 0;
        cfg_edges_after_dsp_off = 0;
        dsp_reset_cfg_edge = -1.0;
        dsp_rise = -1.0;
        dsp_reset_on = -1.0;
        dsp_reset_off = -1.0;
        dsp_cut_done = 0;
        dsp_fall = $realtime;
        dsp_reset_event = 1;
        dsp_rst_n = 0;
        for (int c = next_block; c < accepted.size(); c++)
          if (accepted[c].status == MUST) begin
            accepted[c].status = MAY;
            accepted[c].group = reset_group;
          end
        new_block_status = DROP;
        restart_pending = 1;
        restart_after = 1.0e30;
        restart_clears_errors = 1;
      end
      default: begin
        cfg_edges_after_fall = 0;
        cfg_edges_after_rise = 0;
        cfg_rise = -1.0;
        cfg_fall = $realtime;
        cfg_reset_event = 1;
        cfg_rst_n = 0;
      end
    endcase
    note($sformatf("%s_rst_n falls", domain));
    #(period * low_cycles + period * $urandom_range(0, 999) / 1000.0);
    case (domain)
      "in": begin
        in_rise = $realtime;
        restart_after = $realtime;
        in_rst_n = 1;
      end
      "dsp": begin
        dsp_rise = $realtime;
        restart_after = $realtime;
        dsp_rst_n = 1;
      end
      default: begin
        cfg_rise = $realtime;
        cfg_rst_n = 1;
      end
    endcase
    note($sformatf("%s_rst_n rises", domain));
  endtask

  // Polls registers during traffic, as the coefficient manager would
  bit polling = 0;

  task automatic poll_registers();
    logic [31:0] status;
    while (polling) begin
      axi.cycles($urandom_range(40, 120));
      if (!polling || !cfg_rst_n || dsp_reset_event)
        continue;
      check_block_count();
      read_register(STATUS, status);
      if (status[0] != active_bank[0])
        fail($sformatf("STATUS active bank %0d, expected %0d", status[0], active_bank));
    end
  endtask

  // Runs
  task automatic run_workload();
    realtime spc_start;
    realtime spc_end;
    real samples_per_cycle;
    int first;
    int last;
    load_case("workload");
    verify_case("workload");
    setup_bench();
    expect_file = 1;
    latency_every_block = 1;
    release_resets();
    apply_setup(case_setup);
    stream = case_beats;
    polling = 1;
    fork
      poll_registers();
    join_none
    start_source(burst ? BURST : RATE);
    wait_drained(48, 30000.0);
    polling = 0;
    check_all_out();
    if (outputs_done != 48)
      fail($sformatf("%0d output blocks, the case has 48", outputs_done));
    check_taps_case();
    check_counters(case_counters[0], case_counters[1]);
    check_register(STATUS, 32'h5, 32'h7);
    begin
      logic [31:0] words[256];
      read_snapshot(words);
      foreach (words[w])
        if (words[w] != case_snapshot[w]) begin
          fail($sformatf("SNAP[%0d] %h, case expects %h", w, words[w], case_snapshot[w]));
          break;
        end
    end

    // Throughput over the steady part: one block per frame from the 17th block on
    first = 16;
    last = output_last_cycles.size() - 1;
    if (!burst && last > first) begin
      samples_per_cycle = 48.0 * (last - first) / real'(output_last_cycles[last] - output_last_cycles[first]);
      spc_start = output_last_times[first];
      spc_end = output_last_times[last];
      note($sformatf("samples per cycle %0.4f over blocks %0d to %0d", samples_per_cycle, first, last));
      if (samples_per_cycle < THROUGHPUT_LIMIT)
        fail($sformatf("%0.4f samples per cycle, under %0.1f", samples_per_cycle, THROUGHPUT_LIMIT));
      if (test_name == "workload" && phase_ps == 0.0 && drift_ppm == 0.0) begin
        $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
        $display("FIGURE steady_start_ns %0.3f", spc_start);
        $display("FIGURE steady_end_ns %0.3f", spc_end);
      end
    end else if (!burst) begin
      fail("too few blocks to measure the throughput");
    end
    note($sformatf("in_valid high in %0.1f%% of the in_clk cycles from the first beat to the last",
                   100.0 * valid_cycles / real'(last_beat_cycle - first_beat_cycle + 1)));
    note($sformatf("worst latency %0.1f cycles over %0d blocks", worst_latency, latency_checked));
    if (latency_checked != 48)
      fail($sformatf("latency measured on %0d blocks of 48", latency_checked));
    if (!burst && test_name == "workload" && phase_ps == 0.0 && drift_ppm == 0.0)
      $display("FIGURE block_latency_cycles %0d", int'($ceil(worst_latency)));
  endtask

  // Static traffic setup: both banks hold the case's coefficients
  task automatic setup_both_banks(bit arm);
    rxeq_coefficients set;
    set = new();
    for (int k = 0; k < 64; k++)
      set.set_from_register(k, case_coef[k]);
    apply_setup(case_setup, arm);
    load_coefficients(set);
  endtask

  task automatic run_reset_dsp();
    load_case("workload");
    setup_bench();
    release_resets();
    setup_both_banks(0);
    stream = case_beats;
    source_loop = 1;
    start_source(RATE);

    // Tracking steps from the next blocks on
    wait_outputs(8, 10000.0);
    write_register(CONTROL, 32'h0000_5503);
    wait_outputs(outputs_done + 2, 10000.0);

    // First reset: a swap waits for its block boundary, a read is open, decisions are on the way
    while (!dec_valid)
      @(posedge dsp_clk);
    fork
      begin
        int response;
        axi.write(BANK_SWAP, 32'h1, 4'hF, 0, 0, response);
        if (response != OKAY && response != SLVERR)
          fail($sformatf("swap open at the dsp reset: response %0d", response));
      end
      begin
        logic [31:0] data;
        logic [31:0] expected;
        int response;
        realtime start;
        start = $realtime;
        expected = control_now();
        axi.cycles($urandom_range(0, 6));
        axi.read(CONTROL, data, response);
        if (dsp_rise > start && axi.read_accept_time > dsp_rise)
          expected = CONTROL_RESET;
        if (response == OKAY && data != expected)
          fail($sformatf("CONTROL read %h at the dsp reset, expected %h", data, expected));
      end
      begin
        wait_dsp_cycles($urandom_range(2, 12));
        pulse_reset("dsp", $urandom_range(18, 60));
      end
    join
    first_access_after_dsp_reset();

    // Second reset while idle, with a CONTROL value that no block has read yet
    wait_outputs(outputs_done + 8, 10000.0);
    source_run = 0;
    wait_dsp_cycles(400);
    write_register(CONTROL, 32'h0000_2103);
    check_register(CONTROL, 32'h0000_2103);

    // A write with only its address taken is answered, with SLVERR, after its data follows
    fork
      begin
        int response;
        axi.write(COEF + 12'h30, 32'h0111_0222, 4'hF, 1, 50, response);
        if (response != SLVERR)
          fail($sformatf("write with its address taken before the dsp reset: response %0d", response));
      end
      begin
        while (!(cfg_awvalid && cfg_awready))
          @(posedge cfg_clk);
        axi.cycles($urandom_range(0, 3));
        pulse_reset("dsp", $urandom_range(18, 30));
      end
    join
    first_access_after_dsp_reset();

    // The pending value was lost, so the blocks after the reset run with CONTROL's reset value
    // and leave the taps at theirs
    source_run = 1;
    credit = 0;
    wait_outputs(outputs_done + 3, 10000.0);
    source_run = 0;
    wait_dsp_cycles(300);
    check_all_out();
    check_taps_model();
    for (int i = 0; i < 7; i++)
      check_register(FFE_TAP + 12'(4 * i), i == 3 ? 32'h200 : 32'h0);

    // A read taken at the first cfg_clk edge at which the dsp domain is in reset ends with
    // SLVERR and data 0. The pin falls while cfg_clk is low, so that edge is the second cfg_clk
    // edge after the fall, the first that the master's next transfer can meet.
    @(posedge cfg_clk);
    #(dsp_period / 4.0);
    fork
      pulse_reset("dsp", 24);
      begin
        logic [31:0] data;
        int response;
        @(negedge dsp_rst_n);
        axi.read(ID, data, response);
        if (response != SLVERR || data != 32'd0)
          fail($sformatf("read taken as the dsp domain enters reset: response %0d, data %h", response, data));
      end
    join
    first_access_after_dsp_reset();

    apply_setup(case_setup, 0);
    source_run = 1;
    credit = 0;
    wait_outputs(outputs_done + 6, 10000.0);
    source_run = 0;
    source_loop = 0;
    wait_dsp_cycles(600);
    check_all_out();
    check_counters(outputs_since_clear, frame_errors_seen);
    check_taps_model();
    check_register(STATUS, 32'(active_bank), 32'h1);
  endtask

  // A read right after dsp_rst_n rises waits for the readies and sees reset values
  task automatic first_access_after_dsp_reset();
    logic [31:0] data;
    int response;
    axi.sync();
    axi.read(CONTROL, data, response);
    if (response != OKAY || data != CONTROL_RESET)
      fail($sformatf("first read after the dsp reset: response %0d, CONTROL %h", response, data));
    check_register(STATUS, 32'h0, 32'h1);
    write_register(COEF + 12'h2C, 32'h0321_0765);
    check_register(COEF + 12'h2C, 32'h0321_FF65);
    write_register(COEF + 12'h2C, bank_set[1].register_word(11));
  endtask

  task automatic run_reset_in();
    load_case("workload");
    setup_bench();
    release_resets();
    apply_setup(case_setup, 0);
    stream = case_beats;
    source_loop = 1;
    polling = 1;
    fork
      poll_registers();
    join_none
    start_source(RATE);

    // Mid-block, so that the source is still inside a block when in_ready returns
    wait_outputs(8, 10000.0);
    while (partial.size() < 3 || partial.size() > 12)
      @(posedge in_clk);
    pulse_reset("in", $urandom_range(11, 40));
    wait_outputs(outputs_done + 8, 10000.0);

    // Second reset at any point of the stream
    wait_in_cycles($urandom_range(0, 40));
    pulse_reset("in", $urandom_range(11, 16));
    wait_outputs(outputs_done + 6, 10000.0);
    polling = 0;
    source_run = 0;
    source_loop = 0;
    wait_dsp_cycles(600);
    check_all_out();
    check_counters(outputs_since_clear, frame_errors_seen);
    check_taps_model();
  endtask

  task automatic run_reset_cfg();
    load_case("workload");
    verify_case("workload");
    setup_bench();
    expect_file = 1;
    release_resets();
    apply_setup(case_setup);
    stream = case_beats;
    start_source(RATE);

    // A read answer is waiting for rready and a shadow coefficient write is in flight when the
    // reset comes
    wait_outputs(8, 10000.0);
    axi.hold_responses = 1;
    fork
      begin
        logic [31:0] data;
        int response;
        axi.read(ID, data, response);
      end
      begin
        int response;
        axi.write(COEF + 12'h20, 32'h0123_0456, 4'hF, 0, 0, response);
      end
      begin
        while (!cfg_rvalid)
          @(posedge cfg_clk);
        axi.cycles($urandom_range(0, 3));
        pulse_reset("cfg", $urandom_range(9, 30));
      end
    join
    axi.hold_responses = 0;
    first_access_after_cfg_reset();

    // Shadow coefficient writes back to back, so that answers are on their way at the reset
    wait_outputs(outputs_done + 4, 10000.0);
    fork
      begin
        int response;
        for (int i = 0; i < 40 && cfg_rst_n; i++)
          axi.write(COEF + 12'h20, 32'h0123_0456, 4'hF, 0, 0, response);
      end
      begin
        axi.cycles($urandom_range(4, 12));
        pulse_reset("cfg", $urandom_range(9, 30));
      end
    join
    first_access_after_cfg_reset();

    // An address taken without its data is forgotten by the reset
    wait_outputs(outputs_done + 6, 10000.0);
    fork
      begin
        int response;
        axi.write(COEF + 12'h24, 32'h0654_0321, 4'hF, 1, 40, response);
      end
      begin
        while (!(cfg_awvalid && cfg_awready))
          @(posedge cfg_clk);
        axi.cycles($urandom_range(1, 6));
        pulse_reset("cfg", $urandom_range(9, 14));
      end
    join
    first_access_after_cfg_reset();

    wait_drained(48, 20000.0);
    check_all_out();
    if (outputs_done != 48)
      fail($sformatf("%0d output blocks, the case has 48", outputs_done));
    check_taps_case();
    check_counters(case_counters[0], case_counters[1]);
    begin
      logic [31:0] words[256];
      read_snapshot(words);
      foreach (words[w])
        if (words[w] != case_snapshot[w]) begin
          fail($sformatf("SNAP[%0d] %h, case expects %h", w, words[w], case_snapshot[w]));
          break;
        end
    end

    // A swap acts once
    write_register(BANK_SWAP, 32'h1);
    check_register(STATUS, 32'h0, 32'h1);
    write_register(BANK_SWAP, 32'h1);
    check_register(STATUS, 32'h1, 32'h1);
  endtask

  // The master starts a transfer at the first edge after cfg_rst_n rises
  task automatic first_access_after_cfg_reset();
    logic [31:0] data;
    int response;
    @(posedge cfg_clk);
    #(drive_delay);
    axi.read(CONTROL, data, response);
    if (response != OKAY || data != control_now())
      fail($sformatf("first read after the cfg reset: response %0d, CONTROL %h, expected %h",
                     response, data, control_now()));
    write_register(COEF + 12'h28, 32'h0155_0622);
    check_register(COEF + 12'h28, bank_set[active_bank ^ 1].read_word(10));
    write_register(COEF + 12'h28, 32'h0000_0200);
  endtask

  function automatic rxeq_coefficients negated(rxeq_coefficients set);
    rxeq_coefficients result;
    result = new();
    for (int k = 0; k < 64; k++) begin
      result.re[k] = set.re[k] == -1024 ? 1023 : -set.re[k];
      result.im[k] = set.im[k] == -1024 ? 1023 : -set.im[k];
    end
    return result;
  endfunction

  function automatic rxeq_coefficients random_set();
    rxeq_coefficients result;
    result = new();
    for (int k = 0; k < 64; k++) begin
      result.re[k] = $urandom_range(0, 2047) - 1024;
      result.im[k] = $urandom_range(0, 2047) - 1024;
    end
    return result;
  endfunction

  // Full-scale blocks reach the filter's and transforms' upper bits: random samples, a tone and a
  // constant corner value
  function automatic void push_block(logic [19:0] samples[64]);
    for (int b = 0; b < 16; b++)
      stream.push_back({b == 15, samples[4 * b + 3], samples[4 * b + 2], samples[4 * b + 1], samples[4 * b]});
  endfunction

  task automatic push_full_scale_blocks();
    logic [19:0] samples[64];
    for (int n = 0; n < 4; n++) begin
      foreach (samples[i])
        samples[i] = 20'($urandom);
      push_block(samples);
    end
    foreach (samples[i]) begin
      real angle;
      angle = 2.0 * 3.14159265358979 * 5.0 * i / 64.0;
      samples[i] = {10'(int'($floor(511.0 * $sin(angle) + 0.5))), 10'(int'($floor(511.0 * $cos(angle) + 0.5)))};
    end
    push_block(samples);
    foreach (samples[i])
      samples[i] = {10'h200, 10'h1FF};
    push_block(samples);
    foreach (samples[i])
      samples[i] = {10'h1FF, 10'h200};
    push_block(samples);
  endtask

  task automatic check_shadow();
    for (int k = 0; k < 64; k++)
      check_register(COEF + 12'(4 * k), bank_set[active_bank ^ 1].read_word(k));
  endtask

  // A swap in traffic, then writes into the new shadow bank right after its response
  task automatic swap_then_write(rxeq_coefficients next_shadow);
    write_register(BANK_SWAP, 32'h1);
    note($sformatf("swap %0d answered %0.1f ns after its request", swap_count, last_swap_latency));
    if (last_swap_latency > 80.0 * dsp_period)
      fail($sformatf("bank swap answered after %0.1f ns in traffic", last_swap_latency));
    for (int k = 0; k < 64; k++) begin
      int response;
      axi.write(COEF + 12'(4 * k), next_shadow.register_word(k), 4'hF, 0, 0, response);
      if (response != OKAY)
        fail($sformatf("COEF[%0d] write after a swap: response %0d", k, response));
      bank_set[active_bank ^ 1].re[k] = next_shadow.re[k];
      bank_set[active_bank ^ 1].im[k] = next_shadow.im[k];
    end
    check_register(STATUS, 32'(active_bank), 32'h1);
  endtask

  task automatic run_bank_swap();
    rxeq_coefficients static_set;
    rxeq_coefficients other;
    rxeq_coefficients garbage;
    int first_swap_set;
    load_case("static");
    verify_case("static");
    setup_bench();
    release_resets();
    apply_setup(case_setup);
    static_set = new();
    static_set.copy_from(bank_set[active_bank]);
    other = negated(static_set);
    garbage = random_set();

    // Single halves into the shadow: storage order, then low halves, then high halves
    for (int w = 0; w < 32; w++) begin
      write_register(COEF + 12'(4 * bitrev(w, 5)), garbage.register_word(bitrev(w, 5)));
      write_register(COEF + 12'(4 * (bitrev(w, 5) + 32)), garbage.register_word(bitrev(w, 5) + 32));
    end
    check_shadow();
    for (int k = 0; k < 32; k++)
      write_register(COEF + 12'(4 * k), other.register_word(k));
    check_shadow();
    for (int w = 31; w >= 0; w--)
      write_register(COEF + 12'(4 * (bitrev(w, 5) + 32)), other.register_word(bitrev(w, 5) + 32));
    check_shadow();
    for (int i = 0; i < 24; i++) begin
      int k;
      k = $urandom_range(0, 63);
      write_register(COEF + 12'(4 * k), {5'h1F, 11'($urandom), 5'h1F, 11'($urandom)});
      check_register(COEF + 12'(4 * k), bank_set[active_bank ^ 1].read_word(k));
      if (k < 32)
        check_register(COEF + 12'(4 * (k + 32)), bank_set[active_bank ^ 1].read_word(k + 32));
      else
        check_register(COEF + 12'(4 * (k - 32)), bank_set[active_bank ^ 1].read_word(k - 32));
    end
    load_coefficients(other);
    check_shadow();

    // Three swaps in traffic
    stream = case_beats;
    push_full_scale_blocks();
    source_loop = 1;
    start_source(RATE);
    wait_outputs(5, 10000.0);
    first_swap_set = coefficient_sets.size();
    swap_then_write(garbage);
    wait_outputs(outputs_done + 7, 10000.0);
    swap_then_write(static_set);
    wait_outputs(outputs_done + 7, 10000.0);
    swap_then_write(other);
    wait_outputs(outputs_done + 5, 10000.0);
    source_run = 0;
    source_loop = 0;
    wait_dsp_cycles(600);
    check_all_out();
    for (int e = first_swap_set - 1; e < coefficient_sets.size(); e++) begin
      int used;
      used = 0;
      foreach (output_set[b])
        if (output_set[b] == e)
          used++;
      note($sformatf("coefficient set %0d used by %0d blocks", e, used));
      if (used == 0)
        fail($sformatf("no block used coefficient set %0d", e));
    end

    // Idle swap
    write_register(BANK_SWAP, 32'h1);
    if (last_swap_latency > 30.0 * 2.0 * dsp_period)
      fail($sformatf("idle bank swap answered after %0.1f ns", last_swap_latency));
    check_register(STATUS, 32'(active_bank), 32'h1);
    check_shadow();
    stream = case_beats;
    stream_position = 0;
    source_run = 1;
    wait_drained(outputs_done + 8, 10000.0);
    check_all_out();
    if (output_set[output_set.size() - 1] != coefficient_sets.size() - 1)
      fail("blocks after the idle swap did not use the new set");
    check_counters(outputs_since_clear, 0);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [11:0] unmapped[$];
    logic [3:0] strobes[$];
    rxeq_coefficients set_a;
    rxeq_coefficients set_b;
    load_case("static");
    setup_bench();
    release_resets();

    // Reset values
    check_register(ID, ID_VALUE);
    check_register(CONTROL, CONTROL_RESET);
    check_register(STATUS, 32'h0);
    check_register(BANK_SWAP, 32'h0);
    check_register(SNAP_CTRL, 32'h0);
    check_register(BLOCK_COUNT, 32'h0);
    check_register(FRAME_ERRORS, 32'h0);
    for (int i = 0; i < 7; i++)
      check_register(FFE_TAP + 12'(4 * i), i == 3 ? 32'h200 : 32'h0);
    check_register(DFE_TAP, 32'h0);
    check_register(DFE_TAP + 12'h4, 32'h0);
    read_register(SNAP, data);
    read_register(SNAP + 12'h3FC, data);

    // Unmapped reads
    unmapped = '{12'h01C, 12'h03C, 12'h048, 12'h04C, 12'h0FC, 12'h200, 12'h3FC, 12'h800, 12'hFFC,
                 12'h005, 12'h026, 12'h103, 12'h1FE, 12'h401};
    for (int i = 0; i < 4; i++)
      unmapped.push_back(12'h800 + 12'(4 * $urandom_range(0, 511)));
    foreach (unmapped[i])
      check_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);

    // Traffic with a short block: counters, then their clears
    apply_setup(case_setup);
    stream.delete();
    for (int b = 0; b < 64; b++)
      stream.push_back(case_beats[b]);
    for (int b = 64; b < 73; b++)
      stream.push_back({1'b0, case_beats[b][79:0]});
    stream.push_back({1'b1, case_beats[73][79:0]});
    for (int b = 64; b < 128; b++)
      stream.push_back(case_beats[b]);
    expect_file = 1;
    start_source(FULL);
    wait_drained(8, 10000.0);
    check_all_out();
    check_counters(8, 1);
    check_counters(8, 1);
    write_register(BLOCK_COUNT, 32'h0, SLVERR, 4'b0111);
    write_register(FRAME_ERRORS, 32'h0, SLVERR, 4'b0001);
    check_counters(8, 1);
    write_register(BLOCK_COUNT, 32'hDEAD_BEEF);
    check_counters(0, 1);
    write_register(FRAME_ERRORS, 32'h1);
    check_counters(0, 0);
    source_run = 0;

    // Back to back writes of every kind, in every channel order
    for (int order = 0; order < 3; order++) begin
      write_ordered(CONTROL, 32'hFFFF_FFFF, order, order);
      write_ordered(FFE_TAP + 12'h4, 32'h0000_0801, order, 0);
      write_ordered(DFE_TAP + 12'h4, 32'hFFFF_FE05, order, 1);
      write_ordered(COEF + 12'h10, 32'hFFFF_FC01, order, 0);
      write_ordered(BANK_SWAP, 32'h1, order, 0);
      write_ordered(BANK_SWAP, 32'h1, order, 0);
      write_ordered(BANK_SWAP, 32'h1, order, 2);
      write_ordered(BLOCK_COUNT, 32'h0, order, 0);
      write_ordered(FRAME_ERRORS, 32'h0, order, 0);
      write_ordered(SNAP_CTRL, 32'h0, order, 0);
      check_register(STATUS, 32'(active_bank), 32'h7);
      check_register(CONTROL, 32'h0000_FF03);
      check_register(FFE_TAP + 12'h4, 32'hFFFF_F801);
      check_register(DFE_TAP + 12'h4, 32'hFFFF_FE05);
      check_register(COEF + 12'h10, bank_set[active_bank ^ 1].read_word(4));
      write_register(CONTROL, CONTROL_RESET);
    end
    write_register(FFE_TAP + 12'h4, 32'h0);
    write_register(DFE_TAP + 12'h4, 32'h0);

    // Taps and CONTROL fields
    for (int i = 0; i < 7; i++) begin
      logic [11:0] value;
      value = 12'($urandom);
      write_register(FFE_TAP + 12'(4 * i), {20'hABCDE, value});
      check_register(FFE_TAP + 12'(4 * i), 32'(signed'(value)));
    end
    for (int i = 0; i < 2; i++) begin
      logic [9:0] value;
      value = 10'($urandom);
      write_register(DFE_TAP + 12'(4 * i), {22'h2AAAAA, value});
      check_register(DFE_TAP + 12'(4 * i), 32'(signed'(value)));
    end
    write_register(CONTROL, 32'h1234_5A5A);
    check_register(CONTROL, 32'h0000_5A02);

    // Coefficients go to the shadow bank, whichever that is
    set_a = random_set();
    set_b = random_set();
    for (int k = 0; k < 64; k++)
      write_register(COEF + 12'(4 * k), set_a.register_word(k) | 32'hF800_F800);
    write_register(BANK_SWAP, 32'h1);
    for (int k = 0; k < 64; k++)
      write_register(COEF + 12'(4 * k), set_b.register_word(k));
    check_shadow();
    write_register(BANK_SWAP, 32'h1);
    check_shadow();
    for (int k = 0; k < 64; k++)
      if (!(bank_set[active_bank ^ 1].re[k] == set_a.re[k] && bank_set[active_bank ^ 1].im[k] == set_a.im[k]))
        fail("bench lost track of the banks");

    // Swaps act once, and bit 0 clear does nothing
    write_register(BANK_SWAP, 32'h0);
    check_register(STATUS, 32'(active_bank), 32'h1);
    write_register(BANK_SWAP, 32'hFFFF_FFFE);
    check_register(STATUS, 32'(active_bank), 32'h1);
    write_register(SNAP_CTRL, 32'hFFFF_FFFE);
    check_register(STATUS, 32'(active_bank), 32'h7);

    // Partial strobes: SLVERR and no effect
    strobes = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011, 4'b1000};
    write_register(FFE_TAP + 12'hC, 32'h0000_0123);
    foreach (strobes[i]) begin
      write_register(CONTROL, 32'h0000_0303, SLVERR, strobes[i]);
      write_register(FFE_TAP + 12'hC, 32'h0000_0456, SLVERR, strobes[i]);
      write_register(COEF + 12'h1C, 32'h0000_0111, SLVERR, strobes[i]);
      write_register(BANK_SWAP, 32'h1, SLVERR, strobes[i]);
      write_register(SNAP_CTRL, 32'h1, SLVERR, strobes[i]);
    end
    check_register(CONTROL, 32'h0000_5A02);
    check_register(FFE_TAP + 12'hC, 32'h0000_0123);
    check_register(STATUS, 32'(active_bank), 32'h7);
    check_shadow();

    // Read-only and unmapped writes: SLVERR and no effect
    write_register(ID, 32'h0, SLVERR);
    write_register(STATUS, 32'hFFFF_FFFF, SLVERR);
    write_register(SNAP + 12'h10, 32'h0, SLVERR);
    foreach (unmapped[i])
      write_register(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    check_register(ID, ID_VALUE);
    check_register(STATUS, 32'(active_bank), 32'h7);
    check_register(CONTROL, 32'h0000_5A02);
    check_shadow();
    check_counters(0, 0);

    // A read and a write of one register in flight together
    fork
      write_register(CONTROL, 32'h0000_6701);
      begin
        logic [31:0] value;
        read_register(CONTROL, value);
        if (value != 32'h0000_5A02 && value != 32'h0000_6701)
          fail($sformatf("CONTROL read during its write: %h", value));
      end
    join
    check_register(CONTROL, 32'h0000_6701);
    write_register(CONTROL, CONTROL_RESET);

    // Back to back with random B and R backpressure
    axi.random_ready = 1;
    for (int i = 0; i < 40; i++) begin
      int k;
      k = $urandom_range(0, 63);
      case ($urandom_range(0, 3))
        0: check_register(ID, ID_VALUE);
        1: begin
          write_register(COEF + 12'(4 * k), {5'h0, 11'($urandom), 5'h0, 11'($urandom)});
          check_register(COEF + 12'(4 * k), bank_set[active_bank ^ 1].read_word(k));
        end
        2: check_register(CONTROL, CONTROL_RESET);
        default: check_register(unmapped[i % unmapped.size()], 32'h0, 32'hFFFF_FFFF, SLVERR);
      endcase
    end
    axi.random_ready = 0;

    // Arms in every channel order, pending while there is no traffic
    for (int order = 0; order < 3; order++)
      write_ordered(SNAP_CTRL, 32'h1, order, 1);
    check_register(STATUS, 32'(active_bank) | 32'h2, 32'h7);
    check_register(SNAP + 12'h20, 32'h0, 32'hFFFF_FFFF, SLVERR);

    // CONTROL writes that meet a block's entry, on the static case's setup
    expect_file = 0;
    apply_setup(case_setup, 0);
    check_taps_model();
    stream.delete();
    stream_position = 0;
    source_run = 1;
    control_at_entry();
    wait_dsp_cycles(300);
    check_all_out();
    check_taps_model();
    check_control_landing();
  endtask

  task automatic run_snapshot();
    logic [31:0] data;
    logic [31:0] status;
    load_case("workload");
    setup_bench();
    release_resets();
    apply_setup(case_setup, 0);

    // Armed while idle, the capture starts with the first block
    write_register(SNAP_CTRL, 32'h1);
    check_register(STATUS, 32'h3, 32'h7);
    check_register(SNAP + 12'h40, 32'h0, 32'hFFFF_FFFF, SLVERR);
    stream = case_beats;
    source_loop = 1;
    start_source(RATE);
    wait_outputs(4, 10000.0);
    check_register(SNAP + 12'(4 * $urandom_range(0, 255)), 32'h0, 32'hFFFF_FFFF, SLVERR);
    wait_snapshot_done(20000.0);
    check_register(STATUS, 32'h5, 32'h7);
    check_snapshot_model(arm_accept_time, arm_response_time);

    // Re-armed in traffic: done clears, then the capture restarts with a second arm
    write_register(SNAP_CTRL, 32'h1);
    read_register(STATUS, status);
    if (status[2] || !status[1])
      fail($sformatf("STATUS %h after a re-arm", status));
    wait_outputs(outputs_done + 5, 10000.0);
    check_register(SNAP + 12'(4 * $urandom_range(0, 255)), 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_register(SNAP_CTRL, 32'h1);
    wait_snapshot_done(20000.0);
    check_snapshot_model(arm_accept_time, arm_response_time);
    read_register(SNAP + 12'h3FC, data);
    source_run = 0;
    source_loop = 0;
    wait_dsp_cycles(600);
    check_all_out();

    // Full-scale tones, one bin a block, through coefficients near full scale. The filter's
    // products reach 2^23, and the snapshot shows the equalizer inputs they give. LMS updates of
    // the traffic before are still pending, so the bench's arithmetic, which verify_case holds to
    // the case file, gives the decisions and taps.
    load_case("fullscale");
    verify_case("fullscale");
    apply_setup(case_setup);
    stream = case_beats;
    stream_position = 0;
    source_run = 1;
    wait_drained(outputs_done + int'(case_counters[0]), 20000.0);
    check_all_out();
    check_taps_model();
    check_counters(case_counters[0], case_counters[1]);
    check_register(STATUS, 32'(active_bank) | 32'h4, 32'h7);
    begin
      logic [31:0] words[256];
      read_snapshot(words);
      foreach (words[w])
        if (words[w] != case_snapshot[w]) begin
          fail($sformatf("SNAP[%0d] %h, the full-scale case expects %h", w, words[w], case_snapshot[w]));
          break;
        end
    end

    // Again from the feedback taps' upper limit, so that they saturate the other way too
    write_register(DFE_TAP, 32'h1FF);
    write_register(DFE_TAP + 12'h4, 32'h1FF);
    stream_position = 0;
    source_run = 1;
    wait_drained(outputs_done + int'(case_counters[0]), 20000.0);
    check_all_out();
    check_taps_model();
  endtask

  // Input stalls, a short and a long block, then few gaps and a long pause inside a block
  task automatic stalls_traffic();
    int first_output;
    load_case("framing");
    verify_case("framing");
    expect_file = 1;
    file_position = 0;
    first_output = outputs_done;
    apply_setup(case_setup);
    stream = case_beats;
    stream_position = 0;
    gap_probability = 0.35;
    start_source(GAPS);
    wait_drained(first_output + 4, 20000.0);
    check_all_out();
    if (frame_errors_seen != 2)
      fail($sformatf("bench framing found %0d discarded blocks, the case has 2", frame_errors_seen));
    check_counters(case_counters[0], case_counters[1]);
    check_taps_case();

    // Again with few gaps and a long pause inside a block. The taps are fixed, so the case repeats.
    write_register(BLOCK_COUNT, 32'h0);
    write_register(FRAME_ERRORS, 32'h0);
    file_position = 0;
    stream = case_beats;
    stream_position = 0;
    forced_stall_done = 0;
    gap_probability = 0.02;
    wait_drained(first_output + 8, 20000.0);
    check_all_out();
    if (outputs_done != first_output + 8)
      fail($sformatf("%0d output blocks, expected %0d", outputs_done, first_output + 8));
    check_counters(4, 2);
  endtask

  // CONTROL writes that the bench means for one block: an output index and the cycles from the
  // write taking effect to that block's entry (-1 for anywhere before it)
  task automatic write_control_for(logic [31:0] value, int target, int offset, bit exact_edge = 0);
    realtime start;
    start = $realtime;
    if (exact_edge)
      write_ordered(CONTROL, value, 0, 0);
    else
      write_register(CONTROL, value);
    for (int i = control_history.size() - 1; i >= 0; i--)
      if (control_history[i].effect_time > start) begin
        control_history[i].target = target;
        control_history[i].offset = offset;
        return;
      end
    fail($sformatf("CONTROL write %h was not seen at the port", value));
  endtask

  // Where each aimed write landed, from its port timing and the dec_last of every block
  function automatic void check_control_landing();
    foreach (control_history[i]) begin
      control_entry entry;
      int landing;
      int expected;
      int offset;
      entry = control_history[i];
      if (entry.target < 0)
        continue;
      if (entry.target >= output_first_times.size()) begin
        fail($sformatf("CONTROL write %h meant for output block %0d, which never came out", entry.value, entry.target));
        continue;
      end
      landing = output_first_times.size();
      foreach (output_first_times[b])
        if (entry_time(output_first_times[b]) > entry.effect_time + dsp_period / 2.0) begin
          landing = b;
          break;
        end
      offset = int'((entry_time(output_first_times[entry.target]) - entry.effect_time) / dsp_period);
      expected = entry.offset == 0 ? entry.target + 1 : entry.target;
      if (landing != expected || (entry.offset >= 0 && offset != entry.offset))
        fail($sformatf("CONTROL write %h took effect %0d cycles before the entry of output block %0d and reached block %0d, meant %0d cycles and block %0d",
                       entry.value, offset, entry.target, landing, entry.offset < 0 ? offset : entry.offset, expected));
      else
        note($sformatf("CONTROL write %h took effect %0d cycles before the entry of output block %0d and reached block %0d",
                       entry.value, offset, entry.target, landing));
    end
  endfunction

  function automatic bit case_tap_write(int block);
    foreach (case_writes[w])
      if (int'(case_writes[w][59:44]) == block && case_writes[w][43:32] != CONTROL)
        return 1;
    return 0;
  endfunction

  // Accept a write at the cfg_clk edge at accept_time: requests go out just after the edge before it
  task automatic wait_for_accept(realtime accept_time);
    if ($realtime > accept_time - 2.5 * dsp_period)
      fail($sformatf("too late to aim a write at the cfg_clk edge at %0.3f ns", accept_time));
    do
      @(posedge cfg_clk);
    while ($realtime < accept_time - 2.5 * dsp_period);
    #(0.05);
  endtask

  // The CONTROL case. The stream pauses for the tap writes (review finding E1) and again two blocks
  // later, when the written taps are read back. The other CONTROL writes are made in back-to-back
  // traffic. From the dec_last of the block three before its own, a write is aimed to take effect
  // one or two cycles after the entry of the block before its own, which must not see it. Right
  // after a pause, where that dec_last belongs to another burst, the write goes out in any channel
  // order right after the dec_last of the block two before.
  task automatic control_case();
    int blocks;
    int first_output;
    int burst_start;
    blocks = case_beats.size() / 16;
    first_output = outputs_done;
    expect_file = 0;
    apply_setup(case_setup);
    stream.delete();
    stream_position = 0;
    start_source(FULL);
    burst_start = 0;
    for (int n = 0; n < blocks; n++) begin
      if (n == 0 || case_tap_write(n) || case_tap_write(n - 2)) begin
        wait_outputs(first_output + n, 10000.0);
        if (n >= 2 && case_tap_write(n - 2))
          foreach (case_writes[w])
            if (int'(case_writes[w][59:44]) == n - 2 && case_writes[w][43:32] != CONTROL)
              check_register(case_writes[w][43:32], case_writes[w][43:32] < DFE_TAP
                             ? 32'(signed'(case_writes[w][11:0])) : 32'(signed'(case_writes[w][9:0])));
        foreach (case_writes[w])
          if (int'(case_writes[w][59:44]) == n)
            write_register(case_writes[w][43:32], case_writes[w][31:0]);
        check_taps_model();
        for (int m = n; m < blocks && (m == n || !(case_tap_write(m) || case_tap_write(m - 2))); m++)
          for (int b = 0; b < 16; b++)
            stream.push_back(case_beats[16 * m + b]);
        burst_start = n;
      end else begin
        foreach (case_writes[w])
          if (int'(case_writes[w][59:44]) == n) begin
            if (n - 3 >= burst_start) begin
              realtime entry;
              realtime accept;
              if (outputs_done < first_output + n - 2)
                wait_outputs(first_output + n - 2, 10000.0);
              entry = entry_time(output_first_times[first_output + n - 3]) + 64.0 * dsp_period;
              accept = cfg_edge_at(entry) ? entry : entry + dsp_period;
              wait_for_accept(accept);
              write_control_for(case_writes[w][31:0], first_output + n, accept == entry ? 31 : 30, 1);
            end else begin
              if (outputs_done < first_output + n - 1)
                wait_outputs(first_output + n - 1, 10000.0);
              write_control_for(case_writes[w][31:0], first_output + n, -1);
            end
          end
      end
    end
    wait_drained(first_output + blocks, 20000.0);
    check_all_out();
    check_taps_model();
    check_taps_case();
    check_counters(case_counters[0], case_counters[1]);
    for (int i = 0; i < case_decisions.size(); i++)
      if (24 * first_output + i >= all_decisions.size() || all_decisions[24 * first_output + i] != case_decisions[i]) begin
        fail($sformatf("CONTROL case decision %0d differs from the case file", i));
        break;
      end
  endtask

  // True when a cfg_clk rising edge falls on the dsp_clk edge at time t
  function automatic bit cfg_edge_at(realtime t);
    int cycles;
    cycles = int'((t - cfg_edge_time) / dsp_period);
    return cycles % 2 == 0;
  endfunction

  // Writes that take effect in the cycle before a block's entry and at the very edge of its entry.
  // The blocks of a burst enter 32 cycles apart, so the first dec_last of a burst gives the entry of
  // its third block. A write takes effect at the dsp_clk edge after a cfg_clk edge, so each burst
  // can serve only one of the two cases, and bursts start at new phases until both are done. Every
  // burst starts from the case's taps with adaptation off, which drops the updates of the burst
  // before, and the aimed write turns adaptation on.
  task automatic control_at_entry();
    bit done[2];
    done = '{0, 0};
    for (int attempt = 0; attempt < 10 && !(done[0] && done[1]); attempt++) begin
      int first_output;
      int which;
      realtime entry;
      realtime accept;
      foreach (case_setup[i])
        if (case_setup[i][43:32] >= FFE_TAP && case_setup[i][43:32] <= DFE_TAP + 12'h4)
          write_register(case_setup[i][43:32], case_setup[i][31:0]);
      write_register(CONTROL, 32'h0000_9900);
      first_output = outputs_done;
      for (int b = 0; b < 4; b++)
        push_case_block(attempt + b);
      wait_outputs(first_output + 1, 10000.0);
      entry = entry_time(output_first_times[first_output]) + 64.0 * dsp_period;
      which = cfg_edge_at(entry - 2.0 * dsp_period) ? 0 : 1;
      if (!done[which]) begin
        accept = entry - (which == 0 ? 2.0 : 1.0) * dsp_period;
        wait_for_accept(accept);
        write_control_for(32'h0000_4303, first_output + 2, which == 0 ? 1 : 0, 1);
        done[which] = 1;
      end
      wait_outputs(first_output + 4, 10000.0);
      wait_in_cycles(30 + attempt);
    end
    if (!(done[0] && done[1]))
      fail($sformatf("no burst served the %0s case", done[0] ? "entry-edge" : "cycle-before-entry"));
  endtask

  // CONTROL case, then the input stalls
  task automatic run_control();
    load_case("control");
    verify_case("control");
    setup_bench();
    release_resets();
    control_case();
    check_control_landing();
    stalls_traffic();
  endtask

  // Test mode. Each OCC gives exactly the programmed number of functional pulses per capture, so a
  // block in flight in the dsp domain comes out that many cycles earlier, counted against the dsp_clk
  // edges that the session suppresses, than after a session with no capture at all. The in domain
  // takes one beat per capture pulse from a source that holds its first beat through the capture,
  // and the block is then completed in func. No clock edge reaches a flop while scan_en is high,
  // so the runs mean the same on a scan-inserted netlist.
  task automatic dsp_ticks(int count);
    repeat (count) @(posedge dsp_clk);
    #(0.2);
  endtask

  // Waits until a dsp_clk edge after which cfg_clk is low, so that u_cfg_clock_mux never makes an
  // extra rising edge when scan_mode falls
  task automatic cfg_low_tick();
    do
      dsp_ticks(1);
    while (cfg_clk);
  endtask

  task automatic scan_clock_pulse();
    scan_clk = 1;
    #(5.0);
    scan_clk = 0;
  endtask

  // A capture of no pulses leaves scan_en low throughout
  task automatic test_session(bit capture, int dsp_pulses, int in_pulses, logic [80:0] held_beat,
                              output int session_edges);
    longint start_cycle;
    port_monitors_off = 1;
    start_cycle = dsp_cycle;
    scan_pulses_dsp = 2'(dsp_pulses);
    scan_pulses_in = 2'(in_pulses);
    scan_mode = 1;
    dsp_ticks(12);
    scan_en = capture;
    dsp_ticks(45);
    in_valid = 1;
    {in_last, in_data} = held_beat;
    dsp_ticks(5);
    scan_en = 0;
    dsp_ticks(24);
    in_valid = 0;
    dsp_ticks(11);
    cfg_low_tick();
    scan_mode = 0;
    session_edges = int'(dsp_cycle - start_cycle);
    dsp_ticks(12);
    port_monitors_off = 0;
  endtask

  task automatic push_case_block(int index);
    for (int b = 0; b < 16; b++)
      stream.push_back(case_beats[16 * (index % 8) + b]);
  endtask

  task automatic run_test_mode();
    bit capture[5] = '{0, 1, 1, 1, 1};
    int dsp_pulses[5] = '{2, 0, 1, 2, 3};
    int in_pulses[5] = '{2, 1, 2, 3, 0};
    longint phase[5];
    load_case("static");
    verify_case("static");
    setup_bench();
    release_resets();
    apply_setup(case_setup);
    @(negedge scan_clk);
    scan_clock_free = 0;
    source_mode = FULL;

    // Pair A, B read back to back in func, for reference
    push_case_block(0);
    push_case_block(1);
    source_run = 1;
    wait_outputs(2, 5000.0);
    note($sformatf("in func the second of two back-to-back blocks starts %0d cycles after the first",
                   output_first_cycles[1] - output_first_cycles[0]));

    for (int session = 0; session < 5; session++) begin
      int prior;
      int edges;
      int taken;
      int c_start;
      int expected;
      source_run = 0;
      wait_dsp_cycles(300);
      prior = outputs_done;
      push_case_block(2 + 3 * session);
      push_case_block(3 + 3 * session);
      source_run = 1;
      while (outputs_done < prior + 1)
        dsp_ticks(1);

      // A has left, B is in the dsp pipeline and C waits at the source. B's latency includes the
      // session, so the bound does not apply to it.
      for (int c = next_block; c < accepted.size(); c++)
        accepted[c].back_to_back = 0;
      source_run = 0;
      source_hold = 1;
      c_start = stream.size();
      push_case_block(4 + 3 * session);
      test_session(capture[session], dsp_pulses[session], in_pulses[session], stream[c_start], edges);
      taken = !capture[session] ? 0 : in_pulses[session] > 2 ? 2 : in_pulses[session];
      if (taken > 0) begin
        partial_first_time = $realtime;
        partial_first_cycle = in_cycle - 100;
        for (int b = 0; b < taken; b++)
          partial.push_back(stream[c_start][79:0]);
      end
      stream_position = c_start + taken;
      beat_in_block = taken;
      source_hold = 0;
      source_run = 1;
      wait_outputs(prior + 3, 5000.0);
      if (outputs_done >= prior + 2) begin
        phase[session] = output_first_cycles[prior + 1] - output_first_cycles[prior] - edges;
        note($sformatf("session %0d: %0s, pulses %0d on dsp_clk and %0d on in_clk; %0s", session,
                       capture[session] ? "capture" : "no capture", dsp_pulses[session], in_pulses[session],
                       $sformatf("B starts %0d cycles after A over %0d test-mode edges",
                                 output_first_cycles[prior + 1] - output_first_cycles[prior], edges)));
        expected = !capture[session] ? 0 : dsp_pulses[session] > 2 ? 2 : dsp_pulses[session];
        if (session > 0 && phase[0] - phase[session] != expected)
          fail($sformatf("a capture of %0d dsp_clk pulses advanced the dsp domain by %0d cycles",
                         dsp_pulses[session], phase[0] - phase[session]));
      end
    end
    source_run = 0;
    wait_dsp_cycles(300);
    check_all_out();
    check_counters(outputs_since_clear, 0);

    scan_reset_bypass();
    stepped_dsp_reset();
  endtask

  // In scan_mode each domain's reset is the inverted pin, with no clock edge in between. With every
  // clock stopped, the in and cfg readies follow their pins at once. A scan_clk pulse in capture
  // clocks only the cfg domain, which then sees the dsp domain in reset or out of it, and one dsp_clk
  // capture pulse resets the dsp domain, which CONTROL shows afterwards.
  task automatic scan_reset_bypass();
    write_register(CONTROL, 32'h0000_3403);
    check_register(CONTROL, 32'h0000_3403);
    wait_dsp_cycles(20);
    port_monitors_off = 1;
    scan_pulses_dsp = 1;
    scan_pulses_in = 0;
    scan_mode = 1;
    dsp_ticks(12);
    if (!in_ready || !cfg_awready || !cfg_wready || !cfg_arready)
      fail($sformatf("idle readies in scan_mode: in %0d aw %0d w %0d ar %0d", in_ready, cfg_awready,
                     cfg_wready, cfg_arready));

    @(posedge in_clk);
    #(0.2);
    in_rst_n = 0;
    #(0.05);
    if (in_ready)
      fail("in_ready high with in_rst_n low in scan_mode");
    #(0.2);
    in_rst_n = 1;
    #(0.05);
    if (!in_ready)
      fail("in_ready low again after in_rst_n rose in scan_mode with no in_clk edge");

    @(posedge cfg_clk);
    #(0.2);
    cfg_rst_n = 0;
    #(0.05);
    if (cfg_awready || cfg_wready || cfg_arready)
      fail("an AXI ready high with cfg_rst_n low in scan_mode");
    #(0.2);
    cfg_rst_n = 1;
    #(0.05);
    if (!cfg_awready || !cfg_wready || !cfg_arready)
      fail("AXI readies low again after cfg_rst_n rose in scan_mode with no clock edge");

    // dsp_rst_n falls while the dsp domain has no clock
    dsp_ticks(12);
    dsp_rst_n = 0;
    #(0.1);
    scan_clk = 1;
    #(0.1);
    if (cfg_awready || cfg_wready || cfg_arready)
      fail("AXI readies high after a scan_clk edge with dsp_rst_n low in scan_mode");
    #(4.9);
    scan_clk = 0;
    dsp_ticks(11);
    scan_en = 1;
    dsp_ticks(11);
    scan_en = 0;
    dsp_ticks(24);
    dsp_rst_n = 1;
    dsp_ticks(11);
    scan_clock_pulse();
    if (!cfg_awready || !cfg_wready || !cfg_arready)
      fail("AXI readies low after a scan_clk edge with dsp_rst_n high in scan_mode");
    dsp_ticks(11);
    cfg_low_tick();
    scan_mode = 0;
    dsp_ticks(12);
    port_monitors_off = 0;

    // The dsp domain was reset by the one capture pulse
    check_register(CONTROL, CONTROL_RESET);
    check_register(FFE_TAP + 12'hC, 32'h200);
    check_register(STATUS, 32'h0, 32'h1);
  endtask

  // One capture inside an open test session
  task automatic capture(int dsp_pulses, int in_pulses);
    scan_pulses_dsp = 2'(dsp_pulses);
    scan_pulses_in = 2'(in_pulses);
    scan_en = 1;
    dsp_ticks(11);
    scan_en = 0;
    dsp_ticks(24);
  endtask

  // A dsp reset stepped through captures, so that we choose the order of the dsp_clk and in_clk
  // edges. The reader's state (acknowledge, restart) crosses to in_clk one bit at a time and is
  // (0, 1) when the reset ends, so the first dsp_clk edge after it can raise the acknowledge but
  // cannot yet drop restart. The in side keeps its clear request while it sees restart, and the
  // dsp side keeps the acknowledge while the request stands, so in_ready must stay low until the
  // dsp domain has had a second edge after the reset and then seen the request fall.
  task automatic stepped_dsp_reset();
    wait_dsp_cycles(20);
    if (!in_ready)
      fail("in_ready low before the stepped dsp reset");
    port_monitors_off = 1;
    scan_mode = 1;
    dsp_ticks(12);

    // Restart, the clear request, then two more reset edges that see the request
    dsp_rst_n = 0;
    capture(1, 0);
    capture(0, 2);
    capture(0, 2);
    if (in_ready)
      fail("in_ready high after the in side has seen a dsp reset in capture");
    capture(2, 0);
    scan_clock_pulse();
    dsp_ticks(11);

    // One edge out of reset, then each side in turn
    dsp_rst_n = 1;
    capture(1, 0);
    capture(0, 2);
    capture(0, 2);
    capture(2, 0);
    capture(2, 0);
    capture(0, 2);
    capture(0, 2);
    if (in_ready)
      fail("in_ready high after one dsp_clk edge past the dsp reset: the acknowledge must be 0 as the reset ends");

    // The handshake then completes
    capture(2, 0);
    capture(2, 0);
    capture(0, 2);
    capture(0, 2);
    if (!in_ready)
      fail("in_ready still low after the clear handshake had its edges on both sides");
    scan_clock_pulse();
    dsp_ticks(11);
    cfg_low_tick();
    scan_mode = 0;
    dsp_ticks(12);
    port_monitors_off = 0;
    check_register(STATUS, 32'h0, 32'h1);
  endtask

  // Top
  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase_ps=%f", phase_ps));
    void'($value$plusargs("drift_ppm=%f", drift_ppm));
    void'($value$plusargs("burst=%d", burst));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    dsp_period = period_ns;
    in_period = 1.6 * (1.0 + drift_ppm * 1.0e-6);
    pattern_offset = $urandom_range(0, 19);
    $display("rxeq_slice_tb: test %s, seed %0d, dsp_clk %0.6f ns, in_clk %0.6f ns, phase %0.1f ps%s",
             test_name, seed, dsp_period, in_period, phase_ps, burst ? ", bursting source" : "");
    start_clocks();

    case (test_name)
      "workload": limit = 40000.0;
      "axi": limit = 40000.0;
      default: limit = 60000.0;
    endcase
    fork
      begin
        #(limit);
        $display("ERROR %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "reset_dsp": run_reset_dsp();
      "reset_in": run_reset_in();
      "reset_cfg": run_reset_cfg();
      "bank_swap": run_bank_swap();
      "axi": run_axi();
      "snapshot": run_snapshot();
      "control": run_control();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    errors += axi.errors;
    $display("FIGURE cycles %0d", dsp_cycle);
    $display("%0d output blocks, %0d beats accepted, %0d errors", outputs_done, beats_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
