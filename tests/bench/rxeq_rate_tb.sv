// Sustained-rate testbench of rxeq_slice with a source that is always valid

module rxeq_rate_tb;

  localparam real LATENCY_LIMIT = 208.0;
  localparam int BLOCK_CYCLES = 32;
  localparam int NEW_SAMPLES = 48;
  localparam int DECISIONS = 24;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_REPORTS = 20;

  // The first blocks meet an idle reader and an empty backlog, so the rate is
  // taken from this block on.
  localparam int STEADY_FROM = 4;

  // Run settings
  real period_ns = 0.903529;
  real drift_ppm = 0.0;
  int  seed = 1;
  int  blocks = 200;
  real dsp_period;
  real in_period;
  real phase_ns;

  // Ports
  logic        dsp_clk = 0;
  logic        dsp_rst_n = 0;
  logic        in_clk = 0;
  logic        in_rst_n = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [79:0] in_data = '0;
  logic        in_last = 0;
  logic        dec_valid;
  logic [1:0]  dec_symbol;
  logic [5:0]  dec_reliability;
  logic        dec_last;
  logic        cfg_clk = 0;
  logic        cfg_rst_n = 0;
  logic        cfg_awready;
  logic        cfg_wready;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_arready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic [23:0] scan_out;

  rxeq_slice dut (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_rst_n),
    .in_clk         (in_clk),
    .in_rst_n       (in_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .dec_valid      (dec_valid),
    .dec_symbol     (dec_symbol),
    .dec_reliability(dec_reliability),
    .dec_last       (dec_last),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_awvalid    (1'b0),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (12'd0),
    .cfg_wvalid     (1'b0),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (32'd0),
    .cfg_wstrb      (4'd0),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (1'b0),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (1'b0),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (12'd0),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (1'b0),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out),
    .scan_pulses_dsp(2'd0),
    .scan_pulses_in (2'd0)
  );

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks
  task automatic start_clocks();
    fork
      begin
        #1.0;
        forever begin
          dsp_clk = 1;
          cfg_clk = ~cfg_clk;
          #(dsp_period / 2.0);
          dsp_clk = 0;
          #(dsp_period / 2.0);
        end
      end
      begin
        #(1.0 + phase_ns);
        forever begin
          in_clk = 1;
          #(in_period / 2.0);
          in_clk = 0;
          #(in_period / 2.0);
        end
      end
    join_none
  endtask

  // Source
  // Inputs change a little after the in_clk edge, so that the slice's gated
  // clock never races them. Ports are judged only once the resets have acted.
  localparam real DRIVE_DELAY = 0.1;

  bit source_run = 0;
  bit source_done = 0;
  int blocks_sent = 0;
  int source_beat = 0;

  function automatic logic [79:0] random_beat();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  initial begin
    wait (source_run);
    in_valid = 1;
    in_data = random_beat();
    in_last = 0;
    while (!source_done) begin
      bit taken;
      @(posedge in_clk);
      taken = in_valid && in_ready;
      #(DRIVE_DELAY);
      if (taken) begin
        if (in_last)
          blocks_sent++;
        source_beat = in_last ? 0 : source_beat + 1;
        in_data = random_beat();
        in_last = source_beat == 15;
        if (blocks_sent == blocks) begin
          in_valid = 0;
          in_last = 0;
          source_done = 1;
        end
      end
    end
  end

  // Input port
  realtime first_time [MAX_BLOCKS];
  int      blocks_accepted = 0;
  int      beats_accepted = 0;
  int      beat_position = 0;
  int      stalls = 0;
  int      held_off = 0;

  always @(posedge in_clk) begin
    if (source_run && in_valid) begin
      if (!in_ready && beat_position != 0) begin
        stalls++;
        fail($sformatf("beat %0d of block %0d stalled", beat_position + 1, blocks_accepted - 1));
      end
      if (!in_ready && beat_position == 0)
        held_off++;
      if (in_ready) begin
        beats_accepted++;
        if (beat_position == 0) begin
          if (blocks_accepted < MAX_BLOCKS)
            first_time[blocks_accepted] = $realtime;
          blocks_accepted++;
        end
        beat_position = in_last ? 0 : beat_position + 1;
      end
    end
  end

  // Decision port
  longint  dsp_cycle = 0;
  realtime previous_edge = 0.0;
  int      run_length = 0;
  int      blocks_out = 0;
  longint  last_cycle [MAX_BLOCKS];
  real     best_latency = 1.0e9;
  real     worst_latency = 0.0;
  int      worst_block = -1;

  function automatic void block_out();
    real latency;
    if (run_length != DECISIONS)
      fail($sformatf("dec_last on decision %0d of block %0d", run_length, blocks_out));
    if (blocks_out >= blocks_accepted) begin
      fail($sformatf("dec_last of block %0d, which was never taken", blocks_out));
    end else if (blocks_out < MAX_BLOCKS) begin
      latency = (previous_edge - first_time[blocks_out]) / dsp_period;
      last_cycle[blocks_out] = dsp_cycle - 1;
      if (latency < best_latency)
        best_latency = latency;
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_block = blocks_out;
      end
      if ($test$plusargs("verbose"))
        $display("block %0d: dec_last at cycle %0d, %0.1f cycles after its first beat", blocks_out, dsp_cycle - 1, latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("block %0d took %0.1f dsp_clk cycles from its first beat to dec_last, over %0.0f",
                       blocks_out, latency, LATENCY_LIMIT));
    end
    blocks_out++;
  endfunction

  // The values sampled at an edge left at the edge before it
  always @(posedge dsp_clk) begin
    if (source_run && dec_valid) begin
      run_length++;
      if (dec_last) begin
        block_out();
        run_length = 0;
      end else if (run_length == DECISIONS) begin
        fail($sformatf("decision %0d of block %0d without dec_last", DECISIONS, blocks_out));
      end
    end else if (source_run) begin
      if (run_length != 0)
        fail($sformatf("block %0d ended after %0d decisions without dec_last", blocks_out, run_length));
      run_length = 0;
      if (dec_last || dec_symbol != 0 || dec_reliability != 0)
        fail("decision outputs not 0 while dec_valid is low");
    end
    previous_edge = $realtime;
    dsp_cycle++;
  end

  // Rate over the steady part
  function automatic void check_rate();
    longint span;
    longint interval;
    longint shortest;
    longint longest;
    int     intervals;
    int     last;
    real    samples_per_cycle;

    last = blocks_out - 1;
    if (last >= MAX_BLOCKS)
      last = MAX_BLOCKS - 1;
    intervals = last - STEADY_FROM;
    if (intervals < 1) begin
      fail($sformatf("%0d blocks out, too few for a rate", blocks_out));
      return;
    end
    shortest = last_cycle[STEADY_FROM + 1] - last_cycle[STEADY_FROM];
    longest = shortest;
    for (int k = STEADY_FROM + 1; k <= last; k++) begin
      interval = last_cycle[k] - last_cycle[k - 1];
      if (interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    span = last_cycle[last] - last_cycle[STEADY_FROM];
    samples_per_cycle = real'(NEW_SAMPLES * intervals) / real'(span);
    $display("rate: %0.4f new samples per dsp_clk cycle over blocks %0d to %0d, dec_last every %0d to %0d cycles",
             samples_per_cycle, STEADY_FROM, last, shortest, longest);
    if (span > longint'(BLOCK_CYCLES) * intervals)
      fail($sformatf("%0d blocks took %0d dsp_clk cycles, %0.4f new samples per cycle, under 1.5",
                     intervals, span, samples_per_cycle));
  endfunction

  // Top
  initial begin
    realtime limit;
    int      phase_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("drift_ppm=%f", drift_ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($urandom(seed));
    phase_ps = $urandom_range(0, 1599);
    phase_ns = phase_ps / 1000.0;
    in_period = 1.6 * (1.0 + drift_ppm * 1.0e-6);
    if (blocks > MAX_BLOCKS)
      blocks = MAX_BLOCKS;
    $display("rxeq_rate_tb: seed %0d, dsp_clk %0.6f ns, in_clk %0.6f ns (%0.1f ppm), phase %0d ps, %0d blocks",
             seed, period_ns, in_period, drift_ppm, phase_ps, blocks);
    dsp_period = period_ns;
    start_clocks();

    limit = 2000.0 + 40.0 * blocks * dsp_period;
    fork
      begin
        #(limit);
        $display("ERROR %0.3f ns: watchdog, %0d of %0d blocks out", $realtime, blocks_out, blocks);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Resets, dsp and in first, then cfg
    #40.0;
    dsp_rst_n = 1;
    in_rst_n = 1;
    source_run = 1;
    #20.0;
    cfg_rst_n = 1;

    // Traffic
    wait (source_done);
    for (int i = 0; i < 2 * int'(LATENCY_LIMIT) && blocks_out < blocks_accepted; i++)
      @(posedge dsp_clk);
    repeat (2 * BLOCK_CYCLES) @(posedge dsp_clk);

    // Summary
    if (blocks_out != blocks)
      fail($sformatf("%0d blocks out of %0d sent", blocks_out, blocks));
    check_rate();
    $display("latency: %0.1f to %0.1f dsp_clk cycles from first beat to dec_last, worst at block %0d of %0d, limit %0.0f",
             best_latency, worst_latency, worst_block, blocks_out, LATENCY_LIMIT);
    $display("input: %0d beats in %0d blocks, %0d stalls inside a block, first beats held off for %0d in_clk cycles",
             beats_accepted, blocks_accepted, stalls, held_off);
    if (errors > MAX_REPORTS)
      $display("ERROR %0d errors, the first %0d shown", errors, MAX_REPORTS);
    $display("%0d blocks out, %0d errors", blocks_out, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
