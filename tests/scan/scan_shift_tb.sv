// Scan shift testbench: flushes a random pattern through all 24 chains of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 2048;
  localparam int EXTRA = 40;
  localparam int MAX_CYCLES = MAX_LENGTH + EXTRA;
  localparam real SCAN_PERIOD = 10.0;

  // Ports
  logic        dsp_clk = 1'b0;
  logic        dsp_rst_n = 1'b1;
  logic        in_clk = 1'b0;
  logic        in_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [79:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        dec_valid;
  logic [1:0]  dec_symbol;
  logic [5:0]  dec_reliability;
  logic        dec_last;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic [1:0]  scan_pulses_dsp = 2'd1;
  logic [1:0]  scan_pulses_in = 2'd1;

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

  // Free-running clocks, cfg_clk at half of dsp_clk with rising edges aligned
  always #0.470588 dsp_clk = ~dsp_clk;
  always @(posedge dsp_clk) cfg_clk <= ~cfg_clk;
  always #0.8 in_clk = ~in_clk;

  // Chain lengths, then inversion counts
  integer chain_data [0:2*CHAINS-1];
  logic [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  logic [MAX_CYCLES-1:0] seen [0:CHAINS-1];
  integer cycles;
  integer longest;
  integer shortest;
  integer failed_chains;

  // Position of the first mismatch from an assumed length and inversion, or -1
  function automatic integer first_mismatch(input integer chain, input integer length, input integer inversions);
    integer c;
    first_mismatch = -1;
    for (c = length - 1; c < cycles; c = c + 1) begin
      if (first_mismatch < 0 && seen[chain][c] !== (sent[chain][c - length + 1] ^ inversions[0])) begin
        first_mismatch = c;
      end
    end
  endfunction

  initial begin
    string lengths_file;
    integer seed;
    integer chain;
    integer c;
    integer mismatch;
    integer guess;

    if (!$value$plusargs("chains=%s", lengths_file)) begin
      $display("SCAN FAIL: no +chains file");
      $finish;
    end
    for (chain = 0; chain < 2 * CHAINS; chain = chain + 1) begin
      chain_data[chain] = -1;
    end
    $readmemh(lengths_file, chain_data);
    longest = 0;
    shortest = MAX_LENGTH;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_data[chain] < 1 || chain_data[chain] > MAX_LENGTH || chain_data[CHAINS + chain] < 0) begin
        $display("SCAN FAIL: chain %0d has no valid length in %s", chain, lengths_file);
        $finish;
      end
      if (chain_data[chain] > longest) longest = chain_data[chain];
      if (chain_data[chain] < shortest) shortest = chain_data[chain];
    end
    cycles = longest + EXTRA;

    // Test mode first, then shift; the tester keeps scan_clk low around both edges
    #50 scan_mode = 1'b1;
    #100 scan_en = 1'b1;
    #(2 * SCAN_PERIOD);

    // Shift: drive, rising edge, strobe, falling edge. Only the first bits
    // ever reach scan_out, so the rest repeat the last one: fewer toggles in
    // the functional logic keep the run short.
    seed = 32'h5ca1ab1e;
    for (c = 0; c < cycles; c = c + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][c] = (c <= cycles - shortest) ? $random(seed) : sent[chain][c - 1];
        scan_in[chain] = sent[chain][c];
      end
      #(SCAN_PERIOD / 4) scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][c] = scan_out[chain];
      end
      #(SCAN_PERIOD / 4) scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end

    // Each chain must give back the pattern after its own length, inverted once per inverting stage
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatch = first_mismatch(chain, chain_data[chain], chain_data[CHAINS + chain]);
      if (mismatch < 0) begin
        $display("chain %2d: %0d flops, %0d inversions, pass", chain, chain_data[chain], chain_data[CHAINS + chain]);
      end else begin
        failed_chains = failed_chains + 1;
        $display("chain %2d: %0d flops, %0d inversions, FAIL: scan_out[%0d] is %b after shift %0d, expected %b",
                 chain, chain_data[chain], chain_data[CHAINS + chain], chain, seen[chain][mismatch], mismatch + 1,
                 sent[chain][mismatch - chain_data[chain] + 1] ^ chain_data[CHAINS + chain][0]);
        for (guess = 1; guess <= longest + EXTRA / 2; guess = guess + 1) begin
          if (first_mismatch(chain, guess, 0) < 0 || first_mismatch(chain, guess, 1) < 0) begin
            $display("chain %2d: behaves like %0d flops with %0s inversions", chain, guess,
                     first_mismatch(chain, guess, 0) < 0 ? "even" : "odd");
          end
        end
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d shifts", CHAINS, shortest, longest, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e6);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
