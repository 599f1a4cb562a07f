// OCC unit bench: pulse counts and pulse widths through test mode entry,
// shift, capture and exit, with scan_en edges at random phases of clock_in.
`timescale 1ns / 1ps

module occ_tb;

  int unsigned seed = 1;
  int          period_ps = 941;
  int          captures = 24;
  int          errors = 0;

  logic       clock_in = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] pulses = 2'd0;
  logic       clock_out;

  rxeq_occ dut (
    .clock_in (clock_in),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .pulses   (pulses),
    .clock_out(clock_out)
  );

  // Free-running functional clock
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ps=%d", period_ps)) begin
    end
    void'($urandom(seed));
    #(($urandom % period_ps) * 1ps);
    forever begin
      #((period_ps / 2) * 1ps) clock_in = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clock_in = 1'b0;
    end
  end

  // Edge counters and pulse widths
  int      in_edges = 0;
  int      out_edges = 0;
  realtime out_rise = 0.0;
  realtime out_fall = 0.0;

  always @(posedge clock_in) in_edges++;

  always @(posedge clock_out) begin
    out_edges++;
    out_rise = $realtime;
    if (out_fall > 20.0 && $realtime - out_fall < (period_ps / 2) / 1000.0 - 0.002) begin
      $display("ERROR %0t: clock_out low for only %0.3f ns", $realtime, $realtime - out_fall);
      errors++;
    end
  end

  always @(negedge clock_out) begin
    realtime width;
    realtime high_fast;
    high_fast = (period_ps - period_ps / 2) / 1000.0;
    out_fall = $realtime;
    width = $realtime - out_rise;
    if (out_rise > 20.0 && !(width > high_fast - 0.002 && width < high_fast + 0.002) && !(width > 4.998 && width < 5.002)) begin
      $display("ERROR %0t: clock_out pulse of %0.3f ns", $realtime, width);
      errors++;
    end
  end

  task automatic wait_random_phase();
    #(($urandom % (4 * period_ps)) * 1ps);
  endtask

  task automatic count_window(input realtime length, output int in_count, output int out_count);
    int in_start = in_edges;
    int out_start = out_edges;
    #(length);
    in_count  = in_edges - in_start;
    out_count = out_edges - out_start;
  endtask

  // Functional mode: clock_out follows clock_in, scan_en has no effect
  task automatic check_functional(input string label);
    int in_count;
    int out_count;
    count_window(60 * period_ps * 1ps, in_count, out_count);
    if (in_count != out_count || in_count < 50) begin
      $display("ERROR %s: %0d clock_in edges but %0d clock_out edges", label, in_count, out_count);
      errors++;
    end
  endtask

  task automatic shift(input int length);
    scan_en = 1'b1;
    #10ns;
    for (int i = 0; i < length; i++) begin
      scan_clk = 1'b1;
      #5ns scan_clk = 1'b0;
      #5ns;
    end
    #10ns;
  endtask

  initial begin
    int in_count;
    int out_count;
    int shift_length;
    int expected;
    int out_start;

    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("captures=%d", captures)) begin
    end
    #20ns;

    check_functional("func");
    for (int i = 0; i < 5; i++) begin
      wait_random_phase();
      scan_en = ~scan_en;
    end
    scan_en = 1'b0;
    check_functional("func with scan_en moving");

    // Entering test mode closes the gate within five cycles
    wait_random_phase();
    scan_mode = 1'b1;
    #((5 * period_ps) * 1ps);
    count_window(20ns, in_count, out_count);
    wait_random_phase();
    if (out_count != 0) begin
      $display("ERROR entry: %0d pulses with the gate closed", out_count);
      errors++;
    end

    for (int c = 0; c < captures; c++) begin
      shift_length = 1 + $urandom % 4;
      out_start = out_edges;
      shift(shift_length);
      if (out_edges - out_start != shift_length) begin
        $display("ERROR shift %0d: %0d pulses for %0d scan_clk cycles", c, out_edges - out_start, shift_length);
        errors++;
      end
      pulses = 2'($urandom % 4);
      expected = (pulses == 2'd3) ? 2 : int'(pulses);
      wait_random_phase();
      scan_en = 1'b0;
      out_start = out_edges;
      #((20000 + $urandom % 20000) * 1ps);
      wait_random_phase();
      if (out_edges - out_start != expected) begin
        $display("ERROR capture %0d: %0d pulses for pulses=%0d", c, out_edges - out_start, pulses);
        errors++;
      end
    end

    // Leaving test mode opens the gate again
    wait_random_phase();
    scan_mode = 1'b0;
    #((5 * period_ps) * 1ps);
    check_functional("exit");

    if (errors == 0) begin
      $display("occ: %0d captures at %0d ps", captures, period_ps);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
