// Unit bench of rxeq_ifft: model streams in, bit-exact comparison of the kept samples and exact timing

`timescale 1ns/1ps

module ifft_tb;

  localparam int LATENCY = 65;
  localparam int KEPT_PAIRS = 29;
  localparam int DEPTH = 40000;

  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [31:0] in_upper = '0;
  logic [31:0] in_lower = '0;
  logic        out_valid;
  logic        out_first;
  logic [7:0]  out_sample0;
  logic [7:0]  out_sample1;

  always #0.5 clock = ~clock;

  rxeq_ifft dut (
    .clock       (clock),
    .reset       (reset),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_upper    (in_upper),
    .in_lower    (in_lower),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_sample0 (out_sample0),
    .out_sample1 (out_sample1)
  );

  logic [65:0] stimulus [DEPTH];
  logic [15:0] expected [DEPTH];
  logic        start_history [DEPTH];
  int          stimulus_count;
  int          expected_count;
  int          received;
  int          errors;
  string       path;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", message);
    end
  endtask

  // A kept pair is due in this cycle if a block started LATENCY to LATENCY + 28 cycles back
  function automatic logic due(input int cycle, input int offset);
    for (int c = 0; c < KEPT_PAIRS; c++) begin
      if (cycle - LATENCY - c >= 0 && start_history[cycle - LATENCY - c] && (offset < 0 || c == offset)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fft/unit/vectors";
    end
    if (!$value$plusargs("stimulus_count=%d", stimulus_count)) begin
      $fatal(1, "stimulus_count missing");
    end
    if (!$value$plusargs("expected_count=%d", expected_count)) begin
      $fatal(1, "expected_count missing");
    end
    $readmemh({path, "/ifft_stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({path, "/ifft_expected.hex"}, expected, 0, expected_count - 1);

    // Reset with random data on the inputs
    repeat (5) begin
      @(negedge clock);
      in_valid = 1'b1;
      in_first = 1'b1;
      in_upper = $urandom;
      in_lower = $urandom;
    end
    @(negedge clock);
    reset = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;

    for (int cycle = 0; cycle < stimulus_count + LATENCY + KEPT_PAIRS + 2; cycle++) begin
      @(negedge clock);

      // Timing of the kept pairs
      if (out_valid !== due(cycle, -1)) begin
        report($sformatf("cycle %0d out_valid %b", cycle, out_valid));
      end
      if (out_first !== due(cycle, 0)) begin
        report($sformatf("cycle %0d out_first %b", cycle, out_first));
      end
      if (out_valid === 1'b1) begin
        if (received >= expected_count) begin
          report($sformatf("cycle %0d output beyond the expected stream", cycle));
        end else if ({out_sample1, out_sample0} !== expected[received]) begin
          report($sformatf("cycle %0d pair %0d of block %0d: got %h %h, expected %h %h", cycle, received % KEPT_PAIRS,
                           received / KEPT_PAIRS, out_sample0, out_sample1, expected[received][7:0], expected[received][15:8]));
        end
        received++;
      end

      // Next input
      if (cycle < stimulus_count) begin
        {in_valid, in_first, in_upper, in_lower} = stimulus[cycle];
        start_history[cycle] = stimulus[cycle][65] & stimulus[cycle][64];
      end else begin
        {in_valid, in_first, in_upper, in_lower} = '0;
        start_history[cycle] = 1'b0;
      end
    end

    if (received != expected_count) begin
      report($sformatf("received %0d pairs, expected %0d", received, expected_count));
    end
    $display("rxeq_ifft: %0d blocks, %0d kept pairs compared, latency %0d cycles, %0d errors",
             expected_count / KEPT_PAIRS, received, LATENCY, errors);
    if (errors == 0) begin
      $display("IFFT UNIT PASS");
    end else begin
      $display("IFFT UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("IFFT UNIT FAIL: watchdog");
    $finish;
  end

endmodule
