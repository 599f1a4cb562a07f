// Input buffer unit bench.
//
// A source on in_clk sends 16-beat blocks (and, in some modes, malformed
// ones) with a random in_clk to dsp_clk phase. A reference framing model
// predicts the committed blocks and the frame errors, and every stream block
// on dsp_clk must equal the next expected block. Across a reset, blocks
// committed before traffic resumed may be lost, and nothing else.
//
// Modes: workload (valid 85% of cycles at random), periodic (17 of every 20
// cycles), full (always valid, where the steady blocks must also be read back
// to back), burst (each block back to back, random gaps),
// errors (workload with malformed blocks), error_storm (mostly one-beat
// blocks), in_reset, dsp_reset and both_resets (malformed blocks and resets
// of one domain at a time in mid-traffic), and fast_clock (in_clk at 1 GHz,
// where only the free count keeps the writer off unread slots).
//
// Two internal rules are asserted as well: no beat is accepted while the read
// side acknowledges a clear, and no SRAM write goes to a slot whose read is
// under way.
`timescale 1ns / 1ps

module in_buffer_tb;

  // Clock periods in ps, mission grade by default. drift_ppm moves in_clk as
  // in the top-level bench, so -60 gives a ratio of 1.6999.
  real         dsp_period_ps = 941.176;
  real         in_period_ps = 1600.0;
  real         drift_ppm = 0.0;
  real         dsp_period = 0.0;
  real         in_period = 0.0;

  // First beat to first read: 45 cycles from a ratio of 1.7 up, and 49 below,
  // where the specification lets the model run up to 4 cycles optimistic
  real         admission_limit = 45.0;
  int unsigned seed = 1;
  string       mode = "workload";
  int          blocks = 300;
  int          errors = 0;

  // Mode flags, set once from the mode name
  bit periodic = 1'b0;
  bit always_valid = 1'b0;
  bit burst = 1'b0;
  bit malformed = 1'b0;
  bit storm = 1'b0;
  bit fast_clock = 1'b0;
  bit in_resets = 1'b0;
  bit dsp_resets = 1'b0;
  bit reads_counted = 1'b0;
  bit steady_reads = 1'b0;

  // Clocks with a random phase between them
  logic   in_clk = 1'b0;
  logic   dsp_clk = 1'b0;
  logic   in_rst_n = 1'b0;
  logic   dsp_rst_n = 1'b0;
  real    phase_ps;
  longint in_edges = 0;
  longint dsp_edges = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("mode=%s", mode)) begin
    end
    if ($value$plusargs("blocks=%d", blocks)) begin
    end
    if ($value$plusargs("dsp_period_ps=%f", dsp_period_ps)) begin
    end
    if ($value$plusargs("drift_ppm=%f", drift_ppm)) begin
    end
    periodic      = mode == "periodic";
    always_valid  = mode == "full" || mode == "fast_clock";
    burst         = mode == "burst";
    storm         = mode == "error_storm";
    malformed     = mode == "errors" || storm || mode == "in_reset" || mode == "dsp_reset" || mode == "both_resets";
    fast_clock    = mode == "fast_clock";
    in_resets     = mode == "in_reset" || mode == "both_resets";
    dsp_resets    = mode == "dsp_reset" || mode == "both_resets";
    reads_counted = !in_resets && !dsp_resets;
    steady_reads  = mode == "full";
    if (fast_clock) begin
      in_period_ps = 1000.0;
    end
    in_period_ps = in_period_ps * (1.0 + drift_ppm * 1.0e-6);
    in_period = in_period_ps / 1000.0;
    dsp_period = dsp_period_ps / 1000.0;
    if (in_period_ps / dsp_period_ps < 1.7 - 1.0e-9)
      admission_limit = 49.0;
    void'($urandom(seed));
    phase_ps = ($urandom % 100000) * in_period_ps / 100000.0;
    forever begin
      in_edges++;
      #(phase_ps / 1000.0 + in_edges * in_period / 2.0 - $realtime);
      in_clk = ~in_clk;
    end
  end

  // Edges are placed from time zero rather than from the previous edge, so
  // the 1 ps rounding of each delay does not add up over a run.
  initial begin
    wait (dsp_period > 0.0);
    forever begin
      dsp_edges++;
      #(dsp_edges * dsp_period / 2.0 - $realtime);
      dsp_clk = ~dsp_clk;
    end
  end

  // Device
  logic        in_reset;
  logic        dsp_reset;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [79:0] in_data = '0;
  logic        in_ready;
  logic        fft_valid;
  logic        fft_first;
  logic [19:0] fft_upper;
  logic [19:0] fft_lower;
  logic        frame_error;

  rxeq_reset_sync u_in_reset_sync (
    .clock     (in_clk),
    .reset_n_in(in_rst_n),
    .scan_mode (1'b0),
    .reset_out (in_reset)
  );

  rxeq_reset_sync u_dsp_reset_sync (
    .clock     (dsp_clk),
    .reset_n_in(dsp_rst_n),
    .scan_mode (1'b0),
    .reset_out (dsp_reset)
  );

  rxeq_in_buffer dut (
    .in_clock   (in_clk),
    .in_reset   (in_reset),
    .dsp_clock  (dsp_clk),
    .dsp_reset  (dsp_reset),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_upper  (fft_upper),
    .fft_lower  (fft_lower),
    .frame_error(frame_error)
  );

  // Reset events
  int      stream_count = 0;
  realtime last_event = -1.0e9;
  realtime last_resume = 0.0;
  realtime in_reset_since = -1.0;
  realtime dsp_reset_since = -1.0;
  bit      resume_pending = 1'b0;
  bit      last_event_dsp = 1'b0;
  bit      ready_low_seen = 1'b0;
  int      resets = 0;
  int      first_cycle_accepts = 0;
  int      stalls = 0;

  // Source
  bit          source_done = 1'b0;
  int          sent_blocks = 0;
  int          beat_index = 0;
  int          block_length = 16;
  bit          block_back_to_back = 1'b0;
  bit          offering = 1'b0;
  int          gap = 0;
  int          cycle = 0;

  function automatic bit offer_now();
    if (always_valid || burst) begin
      return 1'b1;
    end else if (periodic) begin
      return (cycle % 20) < 17;
    end
    return ($urandom % 100) < 85;
  endfunction

  function automatic int next_length();
    int pick;
    if (!malformed) begin
      return 16;
    end
    pick = $urandom % 10;
    if (storm) begin
      return (pick < 6) ? 1 : 16;
    end
    if (pick == 0) begin
      return 1 + $urandom % 15;
    end else if (pick == 1) begin
      return 17 + $urandom % 6;
    end
    return 16;
  endfunction

  // Reference framing and expected blocks
  int           frame_count = 0;
  bit           frame_dropping = 1'b0;
  logic [1279:0] frame_data;
  realtime      frame_first;
  bit           frame_back_to_back;
  int           frame_last_cycle;
  logic [1279:0] expected_data[$];
  realtime      expected_first[$];
  realtime      expected_last[$];
  realtime      expected_commit[$];
  bit           expected_back_to_back[$];
  int           expected_frame_errors = 0;
  int           risky_frame_errors = 0;
  int           committed = 0;

  function automatic bit near_reset(realtime t);
    return (t > last_event - 12.0) && (resume_pending || t < last_resume + 4.0);
  endfunction

  task automatic frame_error_expected(realtime t);
    expected_frame_errors++;
    if (near_reset(t)) begin
      risky_frame_errors++;
    end
  endtask

  task automatic reference_beat(input logic [79:0] data, input bit last, input realtime t);
    if (frame_dropping) begin
      if (last) begin
        frame_dropping = 1'b0;
        frame_count = 0;
      end
      return;
    end
    if (frame_count == 0) begin
      frame_first = t;
      frame_back_to_back = 1'b1;
    end else if (cycle != frame_last_cycle + 1) begin
      frame_back_to_back = 1'b0;
    end
    frame_last_cycle = cycle;
    frame_data[frame_count*80+:80] = data;
    if (last && frame_count == 15) begin
      expected_data.push_back(frame_data);
      expected_first.push_back(frame_first);
      expected_last.push_back(t);
      expected_commit.push_back(t);
      expected_back_to_back.push_back(frame_back_to_back);
      committed++;
      frame_count = 0;
    end else if (last) begin
      frame_error_expected(t);
      frame_count = 0;
    end else if (frame_count == 15) begin
      frame_error_expected(t);
      frame_dropping = 1'b1;
      frame_count = 0;
    end else begin
      frame_count++;
    end
  endtask

  // The last beat of a block is written just after its commit, when the read
  // of that block may have begun, so only reads two or more steps in count.
  function automatic bit reader_slot_busy(logic [1:0] slot);
    return (dut.u_reader.issued_valid && dut.u_reader.issued_slot == slot && dut.u_reader.issued_step >= 5'd2)
        || (dut.u_reader.read_active && dut.u_reader.read_slot == slot && dut.u_reader.read_step >= 5'd2);
  endfunction

  // Source and acceptance, on in_clk. Beats accepted after a reset event
  // still pass the reference framing, since the device handles them normally
  // until it flushes. Once in_ready has been low with the flush certain, the
  // next accepted beat starts a new block in both.
  bit offered_before = 1'b0;
  bit ready_before = 1'b0;

  always @(posedge in_clk) begin
    realtime now;
    now = $realtime;
    cycle++;
    if (now > 6.0 && $isunknown(in_ready)) begin
      $display("ERROR %0t: in_ready unknown", now);
      errors++;
    end

    // Handshake on this edge
    if (in_valid && in_ready) begin
      if (in_reset || (dsp_reset_since >= 0.0 && now > dsp_reset_since + 7 * in_period)) begin
        $display("ERROR %0t: beat accepted while a domain is in reset", now);
        errors++;
      end
      if (dut.u_reader.ack) begin
        $display("ERROR %0t: beat accepted while the read side acknowledges a clear", now);
        errors++;
      end
      if (resume_pending && ready_low_seen) begin
        if (!last_event_dsp && stream_count != 0) begin
          $display("ERROR %0t: input resumed while a block was still streaming", now);
          errors++;
        end
        resume_pending = 1'b0;
        last_resume = now;
        frame_count = 0;
        frame_dropping = 1'b0;
        if (!offered_before || ready_before) begin
          $display("ERROR %0t: the first beat after a reset was not taken in the first ready cycle", now);
          errors++;
        end
        first_cycle_accepts++;
      end
      reference_beat(in_data, in_last, now);
      offering = 1'b0;
      beat_index++;
      if (beat_index == block_length) begin
        beat_index = 0;
        sent_blocks++;
        gap = (burst && $urandom % 2 == 0) ? 1 + $urandom % 40 : 0;
      end
    end else if (in_valid && !in_ready && !frame_dropping && frame_count != 0 && !resume_pending && !in_reset
                 && dsp_reset_since < 0.0 && now > last_event + 30.0) begin
      $display("ERROR %0t: beat %0d of an admitted block stalled", now, frame_count);
      errors++;
      stalls++;
    end
    if (resume_pending && !in_ready && (in_reset || (last_event_dsp && now > last_event + 7 * in_period))) begin
      ready_low_seen = 1'b1;
    end
    offered_before = in_valid;
    ready_before = in_ready;
    if ((dut.write_enable_a || dut.write_enable_b) && reader_slot_busy({dut.write_address[4], dut.write_enable_b})) begin
      $display("ERROR %0t: SRAM write to slot %0d while it is being read", now, {dut.write_address[4], dut.write_enable_b});
      errors++;
    end

    // Next beat
    #0.1;
    if (!offering && !source_done && now > 8.0) begin
      if (beat_index == 0 && gap > 0) begin
        gap--;
      end else if ((burst && beat_index != 0) || offer_now()) begin
        if (beat_index == 0) begin
          block_length = next_length();
          if (sent_blocks >= blocks) begin
            source_done = 1'b1;
          end
        end
        if (!source_done) begin
          offering = 1'b1;
          in_data  = {16'($urandom), $urandom, $urandom};
          in_last  = beat_index == block_length - 1;
        end
      end
    end
    in_valid = offering;
    if (!offering) begin
      in_last = 1'b0;
    end
  end

  // Resets in mid-traffic
  task automatic reset_in_domain();
    int length = ($urandom % 2 == 0) ? 2 + $urandom % 3 : 3 + $urandom % 30;
    #(($urandom % 1000) * in_period / 1000.0);
    last_event = $realtime;
    resume_pending = 1'b1;
    ready_low_seen = 1'b0;
    last_event_dsp = 1'b0;
    resets++;
    in_rst_n = 1'b0;
    in_reset_since = $realtime;
    #(length * in_period);
    in_rst_n = 1'b1;
    in_reset_since = -1.0;
  endtask

  task automatic reset_dsp_domain();
    int length = ($urandom % 2 == 0) ? 2 + $urandom % 3 : 3 + $urandom % 30;
    #(($urandom % 1000) * dsp_period / 1000.0);
    last_event = $realtime;
    resume_pending = 1'b1;
    ready_low_seen = 1'b0;
    last_event_dsp = 1'b1;
    resets++;
    dsp_rst_n = 1'b0;
    dsp_reset_since = $realtime;
    #(length * dsp_period);
    dsp_rst_n = 1'b1;
    @(posedge dsp_clk);
    @(posedge dsp_clk);
    #0.01;
    dsp_reset_since = -1.0;
  endtask

  // Power-up releases the two resets in a random order
  initial begin
    #20ns;
    fork
      #(($urandom % 200) * 1ns) in_rst_n = 1'b1;
      #(($urandom % 200) * 1ns) dsp_rst_n = 1'b1;
    join
    last_event = $realtime;
    resume_pending = 1'b1;
    ready_low_seen = 1'b1;
    offered_before = 1'b1;
    if (in_resets || dsp_resets) begin
      for (int i = 0; i < 6; i++) begin
        #((400 + $urandom % 1200) * 1ns);
        if (!dsp_resets || (in_resets && i % 2 == 0)) begin
          reset_in_domain();
        end else begin
          reset_dsp_domain();
        end
      end
    end
  end

  // SRAM reads, on dsp_clk
  // A reset may cut a block's read short, so reads are counted into blocks
  // only in the modes without resets. There a block is 32 reads on
  // consecutive cycles and every 32nd read starts a block.
  longint  dsp_cycle = 0;
  int      reads = 0;
  longint  last_read_cycle = 0;
  realtime first_read_time[$];
  longint  first_read_cycle[$];

  always @(posedge dsp_clk) begin
    logic [3:0] read_enables;
    dsp_cycle++;
    read_enables = {dut.u_ram_b1.read_enable, dut.u_ram_b0.read_enable, dut.u_ram_a1.read_enable,
                    dut.u_ram_a0.read_enable};
    if ($realtime > 5.0 && $isunknown(read_enables)) begin
      $display("ERROR %0t: unknown SRAM read enable", $realtime);
      errors++;
    end else if ($countones(read_enables) > 1) begin
      $display("ERROR %0t: SRAM reads %b on one edge", $realtime, read_enables);
      errors++;
    end
    if (reads_counted && read_enables != 4'd0 && !$isunknown(read_enables)) begin
      if (reads % 32 == 0) begin
        first_read_time.push_back($realtime);
        first_read_cycle.push_back(dsp_cycle);
      end else if (last_read_cycle != dsp_cycle - 1) begin
        $display("ERROR %0t: read %0d of a block came %0d cycles after the read before", $realtime, reads % 32 + 1,
                 dsp_cycle - last_read_cycle);
        errors++;
      end
      last_read_cycle = dsp_cycle;
      reads++;
    end
  end

  // Stream monitor, on dsp_clk
  bit            dsp_reset_before = 1'b0;
  logic [1279:0] stream_data;
  realtime       stream_start;
  int            received = 0;
  int            dropped = 0;
  int            reported_frame_errors = 0;
  real           worst_back_to_back = 0.0;
  real           worst_any = 0.0;
  realtime       window_start = -1.0;
  realtime       window_end;
  int            window_blocks = 0;
  longint        previous_read_cycle = 0;
  int            steady_blocks = 0;
  int            steady_late = 0;
  longint        steady_longest = 0;

  function automatic logic [19:0] sample_of(logic [1279:0] data, int n);
    return data[n*20+:20];
  endfunction

  task automatic block_received();
    realtime read_start;
    longint  read_cycle;
    real     latency;
    bit      matched;

    // First read, seen at the SRAMs where reads are counted
    read_start = stream_start - 3 * dsp_period;
    if (reads_counted) begin
      if (first_read_time.size() == 0) begin
        $display("ERROR %0t: stream block %0d without a first SRAM read", $realtime, received);
        errors++;
      end else begin
        read_start = first_read_time.pop_front();
        read_cycle = first_read_cycle.pop_front();
        if ((stream_start - read_start) / dsp_period < 2.9 || (stream_start - read_start) / dsp_period > 3.1) begin
          $display("ERROR %0t: first pair into the FFT %0.2f cycles after the first read, not 3", $realtime,
                   (stream_start - read_start) / dsp_period);
          errors++;
        end

        // Blocks back to back once the always-valid source has filled the slots
        if (steady_reads && received >= 8) begin
          steady_blocks++;
          if (read_cycle - previous_read_cycle > steady_longest) begin
            steady_longest = read_cycle - previous_read_cycle;
          end
          if (read_cycle - previous_read_cycle != 32) begin
            steady_late++;
            if (steady_late <= 5) begin
              $display("ERROR %0t: block %0d read %0d cycles after the block before, not 32", $realtime, received,
                       read_cycle - previous_read_cycle);
            end
            errors++;
          end
        end
        previous_read_cycle = read_cycle;
      end
    end

    matched = 1'b0;
    while (expected_data.size() > 0 && !matched) begin
      if (expected_data[0] == stream_data) begin
        matched = 1'b1;
      end else if (expected_commit[0] < last_resume || resume_pending) begin
        dropped++;
        void'(expected_data.pop_front());
        void'(expected_first.pop_front());
        void'(expected_last.pop_front());
        void'(expected_commit.pop_front());
        void'(expected_back_to_back.pop_front());
      end else begin
        break;
      end
    end
    if (!matched) begin
      $display("ERROR %0t: stream block %0d matches no expected block", $realtime, received);
      errors++;
      return;
    end

    latency = (read_start - expected_first[0]) / dsp_period;
    if (expected_last[0] < last_event && read_start > last_event + 12.0) begin
      $display("ERROR %0t: block committed before a reset was read after it", $realtime);
      errors++;
    end
    if (fast_clock) begin
      // The admission model assumes the nominal clock ratio, so only the data is checked
    end else if (expected_back_to_back[0]) begin
      if (latency > worst_back_to_back) begin
        worst_back_to_back = latency;
      end
      if (latency > admission_limit) begin
        $display("ERROR %0t: first read %0.2f cycles after the first beat", $realtime, latency);
        errors++;
      end
    end else if (read_start > expected_first[0] + admission_limit * dsp_period && read_start > expected_last[0] + 4.0 * dsp_period) begin
      $display("ERROR %0t: first read %0.2f cycles after the first beat and %0.2f after the last", $realtime,
               latency, (read_start - expected_last[0]) / dsp_period);
      errors++;
    end
    if (latency > worst_any) begin
      worst_any = latency;
    end
    void'(expected_data.pop_front());
    void'(expected_first.pop_front());
    void'(expected_last.pop_front());
    void'(expected_commit.pop_front());
    void'(expected_back_to_back.pop_front());
    received++;
    if (received == 20) begin
      window_start = stream_start;
    end else if (received > 20) begin
      window_end = stream_start;
      window_blocks = received - 20;
    end
  endtask

  always @(posedge dsp_clk) begin
    if ($realtime > 5.0 && ($isunknown(fft_valid) || $isunknown(fft_first) || $isunknown(frame_error))) begin
      $display("ERROR %0t: unknown stream control output", $realtime);
      errors++;
    end
    if (frame_error) begin
      reported_frame_errors++;
    end
    if (fft_first && !fft_valid) begin
      $display("ERROR %0t: fft_first without fft_valid", $realtime);
      errors++;
    end
    if (fft_valid) begin
      if (fft_first) begin
        if (stream_count != 0) begin
          $display("ERROR %0t: block cut after %0d cycles", $realtime, stream_count);
          errors++;
        end
        stream_count = 0;
        stream_start = $realtime;
      end else if (stream_count == 0) begin
        $display("ERROR %0t: fft_valid without fft_first", $realtime);
        errors++;
      end
      if (stream_count < 32) begin
        stream_data[stream_count*20+:20] = fft_upper;
        stream_data[(stream_count+32)*20+:20] = fft_lower;
        stream_count++;
        if (stream_count == 32) begin
          block_received();
          stream_count = 0;
        end
      end
    end else if (stream_count != 0) begin
      if (!dsp_reset && !dsp_reset_before) begin
        $display("ERROR %0t: block cut after %0d cycles", $realtime, stream_count);
        errors++;
      end
      stream_count = 0;
    end
    dsp_reset_before = dsp_reset;
  end

  // End of run
  initial begin
    real rate;
    bit  resets_mode;
    wait (source_done);
    #2us;
    resets_mode = in_resets || dsp_resets;
    while (expected_data.size() > 0 && expected_commit[0] < last_resume) begin
      void'(expected_data.pop_front());
      void'(expected_first.pop_front());
      void'(expected_last.pop_front());
      void'(expected_commit.pop_front());
      void'(expected_back_to_back.pop_front());
      dropped++;
    end
    if (expected_data.size() != 0) begin
      $display("ERROR: %0d committed blocks never came out", expected_data.size());
      errors++;
    end
    if (!resets_mode && dropped != 0) begin
      $display("ERROR: %0d blocks lost without a reset", dropped);
      errors++;
    end
    if (resets_mode) begin
      if (reported_frame_errors > expected_frame_errors || reported_frame_errors < expected_frame_errors - risky_frame_errors) begin
        $display("ERROR: %0d frame errors reported, expected %0d (%0d near a reset)", reported_frame_errors,
                 expected_frame_errors, risky_frame_errors);
        errors++;
      end
      if (first_cycle_accepts != resets + 1) begin
        $display("ERROR: %0d resets but %0d first-cycle accesses", resets, first_cycle_accepts - 1);
        errors++;
      end
    end else if (reported_frame_errors != expected_frame_errors) begin
      $display("ERROR: %0d frame errors reported, expected %0d", reported_frame_errors, expected_frame_errors);
      errors++;
    end
    if (reads_counted && (first_read_time.size() != 0 || reads != 32 * received)) begin
      $display("ERROR: %0d SRAM reads for %0d blocks out", reads, received);
      errors++;
    end
    if (steady_reads && steady_blocks < blocks / 2) begin
      $display("ERROR: only %0d blocks in the steady part", steady_blocks);
      errors++;
    end
    if (received == 0 || received + dropped != committed) begin
      $display("ERROR: %0d blocks committed, %0d came out and %0d were lost", committed, received, dropped);
      errors++;
    end
    rate = (window_blocks > 0) ? 48.0 * window_blocks / ((window_end - window_start) / dsp_period) : 0.0;
    $display("in_buffer: mode %s dsp_clk %0.3f ps in_clk %0.3f ps ratio %0.5f phase %0.0f ps", mode, dsp_period_ps,
             in_period_ps, in_period_ps / dsp_period_ps, phase_ps);
    $display("in_buffer: %0d blocks out, %0d lost to %0d resets, %0d frame errors, %0d stalls inside a block",
             received, dropped, resets, reported_frame_errors, stalls);
    $display("in_buffer: first beat to first read worst %0.2f cycles (back to back), %0.2f (any)",
             worst_back_to_back, worst_any);
    $display("in_buffer: %0.4f samples per dsp_clk cycle", rate);
    if (steady_reads) begin
      $display("in_buffer: %0d of %0d steady blocks read back to back, longest start to start %0d cycles",
               steady_blocks - steady_late, steady_blocks, steady_longest);
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (dsp_period > 0.0);
    #((100 + blocks) * 1us);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
