`timescale 1ps/1fs

// Zero-delay netlist testbench of both OCCs under the tester's rules
module rxeq_occ_tb;

  // dsp_clk's period of the grade, which scripts/occ_sim.sh defines
`ifndef OCC_DSP_PERIOD
  initial $fatal(1, "OCC_DSP_PERIOD is not defined: the grade's dsp_clk period in ps");
  localparam realtime DSP_PERIOD = 1000.0;
`else
  localparam realtime DSP_PERIOD = `OCC_DSP_PERIOD;
`endif
  localparam realtime IN_PERIOD = 1600.0;
  localparam realtime SCAN_PERIOD = 10000.0;

  // Tester rules
  localparam realtime SCAN_QUIET = SCAN_PERIOD;
  localparam realtime MODE_TO_SHIFT = 5 * IN_PERIOD;
  localparam realtime CAPTURE_MIN = 20000.0;

  logic dsp_clk;
  logic in_clk;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [1:0] pulses_dsp = 0;
  logic [1:0] pulses_in = 0;
  wire dsp_clock;
  wire in_clock;

  rxeq_occ_dsp_cut u_occ_dsp (
    .clock_in  (dsp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .pulses    (pulses_dsp),
    .clock_out (dsp_clock)
  );

  rxeq_occ_in_cut u_occ_in (
    .clock_in  (in_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .pulses    (pulses_in),
    .clock_out (in_clock)
  );

  rxeq_occ_channel #(
    .NAME   ("dsp"),
    .PERIOD (DSP_PERIOD)
  ) u_dsp (
    .clock_in  (dsp_clk),
    .clock_out (dsp_clock),
    .pulses    (pulses_dsp)
  );

  rxeq_occ_channel #(
    .NAME   ("in"),
    .PERIOD (IN_PERIOD)
  ) u_in (
    .clock_in  (in_clk),
    .clock_out (in_clock),
    .pulses    (pulses_in)
  );

  // +break=early_shift raises scan_en 2 ns after scan_mode, +break=mode_in_shift drops scan_mode
  // while scan_en is high. Either breaks a tester rule on purpose. +settings=3 programs only the
  // pulse settings 0 to 2, which the coverage of settings must catch.
  integer seed = 1;
  int trials = 300;
  int settings = 4;
  string break_rule = "";
  int rule_breaks = 0;
  int tester_faults = 0;
  realtime last_scan_edge = -1.0e12;
  realtime last_mode_rise = -1.0e12;
  realtime last_en_fall = -1.0e12;

  function automatic int random_below(int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  // Random time below one in_clk period, in femtoseconds, so edges land at any phase of both clocks
  function automatic realtime random_phase();
    return random_below(1600000) / 1000.0;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Pin changes, announced to both channels first
  task automatic drive_scan_clk(logic level);
    u_dsp.scan_edge(level);
    u_in.scan_edge(level);
    last_scan_edge = $realtime;
    scan_clk = level;
  endtask

  task automatic drive_controls(logic mode, logic enable);
    if ($realtime - last_scan_edge < SCAN_QUIET || scan_clk) begin
      tester_faults++;
      $display("TESTER %0.3f ps: scan_clk moved within a period of a control edge", $realtime);
    end
    u_dsp.control(mode, enable);
    u_in.control(mode, enable);
    scan_mode = mode;
    scan_en = enable;
  endtask

  task automatic scan_pulse();
    drive_scan_clk(1);
    #(SCAN_PERIOD / 2.0);
    drive_scan_clk(0);
    #(SCAN_PERIOD / 2.0);
  endtask

  // Shift and capture
  task automatic load(input bit first);
    realtime earliest;

    earliest = last_scan_edge + SCAN_QUIET;
    if (earliest < last_mode_rise + MODE_TO_SHIFT)
      earliest = last_mode_rise + MODE_TO_SHIFT;
    if (earliest < last_en_fall + CAPTURE_MIN)
      earliest = last_en_fall + CAPTURE_MIN;
    if (first && break_rule == "early_shift") begin
      earliest = last_mode_rise + 2000.0;
      rule_breaks++;
    end else begin
      earliest = earliest + random_phase();
    end
    wait_until(earliest);
    drive_controls(1, 1);

    #(SCAN_QUIET + random_phase());
    pulses_dsp = random_below(settings);
    pulses_in = random_below(settings);
    repeat (1 + random_below(4))
      scan_pulse();

    if (break_rule == "mode_in_shift") begin
      #(SCAN_QUIET / 2.0 + random_phase());
      drive_controls(0, 1);
      rule_breaks++;
      #(SCAN_QUIET + random_phase());
    end

    #(SCAN_QUIET / 2.0 + random_phase());
    drive_controls(1, 0);
    last_en_fall = $realtime;

    // scan_clk may capture the cfg domain only when neither OCC pulses
    if (pulses_dsp == 0 && pulses_in == 0 && random_below(2) == 1) begin
      #(SCAN_QUIET + random_phase());
      scan_pulse();
    end
  endtask

  // Enter test mode, run up to three loads, leave again
  task automatic session();
    int loads;

    // Enter test mode
    wait_until(last_scan_edge + SCAN_QUIET);
    #(20000.0 + random_phase() * 10.0);
    drive_controls(1, 0);
    last_mode_rise = $realtime;

    // Sometimes leave again without a load
    loads = random_below(8) == 0 ? 0 : 1 + random_below(3);
    for (int index = 0; index < loads; index++)
      load(index == 0);

    // Leave test mode
    if (loads == 0)
      wait_until(last_mode_rise + MODE_TO_SHIFT);
    wait_until(last_scan_edge + SCAN_QUIET);
    wait_until(last_en_fall + CAPTURE_MIN);
    #(random_phase());
    drive_controls(0, 0);
  endtask

  initial begin
    realtime dsp_offset;
    realtime in_offset;
    int errors;

    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("trials=%d", trials))
      ;
    if ($value$plusargs("settings=%d", settings))
      $display("TESTER: pulse settings 0 to %0d only", settings - 1);
    if ($value$plusargs("break=%s", break_rule))
      $display("TESTER: breaking rule %s on purpose", break_rule);
    $display("OCC bench: seed %0d, %0d sessions, dsp_clk %0.3f ps, in_clk %0.3f ps", seed, trials, DSP_PERIOD, IN_PERIOD);

    dsp_offset = random_below(int'(DSP_PERIOD * 1000.0)) / 1000.0;
    in_offset = random_below(1600000) / 1000.0;
    fork
      u_dsp.run_clock(dsp_offset);
      u_in.run_clock(in_offset);
    join_none

    for (int trial = 0; trial < trials; trial++)
      session();
    #(30000.0);

    u_dsp.report();
    u_in.report();
    if (break_rule != "")
      $display("TESTER: rule %s broken %0d times", break_rule, rule_breaks);
    errors = u_dsp.errors + u_in.errors;
    if (break_rule == "" && tester_faults != 0) begin
      $display("ERROR: the tester broke its own rules %0d times", tester_faults);
      errors += tester_faults;
    end
    if (errors == 0)
      $display("OCC SIM PASS");
    else
      $display("OCC SIM FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e9);
    $display("OCC SIM FAIL (watchdog)");
    $finish;
  end

endmodule
