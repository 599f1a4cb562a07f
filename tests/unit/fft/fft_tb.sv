// Unit bench of rxeq_fft: model streams in, bit-exact comparison and exact output timing

`timescale 1ns/1ps

module fft_tb;

  localparam int LATENCY = 43;
  localparam int DEPTH = 40000;

  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [19:0] in_upper = '0;
  logic [19:0] in_lower = '0;
  logic        out_valid;
  logic        out_first;
  logic [31:0] out_upper;
  logic [31:0] out_lower;

  always #0.5 clock = ~clock;

  rxeq_fft dut (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_upper  (in_upper),
    .in_lower  (in_lower),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_upper (out_upper),
    .out_lower (out_lower)
  );

  logic [41:0] stimulus [DEPTH];
  logic [63:0] expected [DEPTH];
  logic        valid_history [DEPTH];
  logic        first_history [DEPTH];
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
    $readmemh({path, "/fft_stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({path, "/fft_expected.hex"}, expected, 0, expected_count - 1);

    // Reset with random data on the inputs
    repeat (5) begin
      @(negedge clock);
      in_valid = 1'b1;
      in_first = 1'b1;
      in_upper = 20'($urandom);
      in_lower = 20'($urandom);
    end
    @(negedge clock);
    reset = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;

    for (int cycle = 0; cycle < stimulus_count + LATENCY + 2; cycle++) begin
      @(negedge clock);

      // Outputs of the input LATENCY cycles back
      if (cycle >= LATENCY) begin
        if (out_valid !== valid_history[cycle - LATENCY]) begin
          report($sformatf("cycle %0d out_valid %b", cycle, out_valid));
        end
        if (out_first !== (valid_history[cycle - LATENCY] & first_history[cycle - LATENCY])) begin
          report($sformatf("cycle %0d out_first %b", cycle, out_first));
        end
      end else if (out_valid !== 1'b0 || out_first !== 1'b0) begin
        report($sformatf("cycle %0d output before any input", cycle));
      end
      if (out_valid === 1'b1) begin
        if (received >= expected_count) begin
          report($sformatf("cycle %0d output beyond the expected stream", cycle));
        end else if ({out_upper, out_lower} !== expected[received]) begin
          report($sformatf("cycle %0d output %0d block %0d pair %0d: got %h %h, expected %h %h", cycle, received,
                           received / 32, received % 32, out_upper, out_lower, expected[received][63:32], expected[received][31:0]));
        end
        received++;
      end

      // Next input
      if (cycle < stimulus_count) begin
        {in_valid, in_first, in_upper, in_lower} = stimulus[cycle];
        valid_history[cycle] = stimulus[cycle][41];
        first_history[cycle] = stimulus[cycle][40];
      end else begin
        {in_valid, in_first, in_upper, in_lower} = '0;
        valid_history[cycle] = 1'b0;
        first_history[cycle] = 1'b0;
      end
    end

    if (received != expected_count) begin
      report($sformatf("received %0d outputs, expected %0d", received, expected_count));
    end
    $display("rxeq_fft: %0d blocks, %0d output pairs compared, latency %0d cycles, %0d errors",
             expected_count / 32, received, LATENCY, errors);
    if (errors == 0) begin
      $display("FFT UNIT PASS");
    end else begin
      $display("FFT UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FFT UNIT FAIL: watchdog");
    $finish;
  end

endmodule
