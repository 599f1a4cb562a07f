`timescale 1ps/1fs

// One OCC's free-running clock and the checks on its clock output
module rxeq_occ_channel #(
  parameter      NAME   = "dsp",
  parameter real PERIOD = 1000.0
) (
  output logic       clock_in,
  input  logic       clock_out,
  input  logic [1:0] pulses
);

  localparam int SETTLE_CYCLES = 8;
  localparam realtime NEVER = 1.0e12;

  // scan_en may rise 8 ns after scan_mode, so the gate must be closed by then
  localparam realtime GATE_CLOSE_LIMIT = 8000.0;

  // The tester raises scan_en again 20 ns after it fell, so every capture pulse
  // must be over by then. The second pulse must follow the first on the next
  // clock cycle, or the capture is not at speed. +capture_window=PS and
  // +capture_gap=CYCLES change these expectations, to see the checks fail.
  realtime capture_window = 20000.0;
  int capture_gap = 1;

  localparam int CLOCK = 0;
  localparam int SCAN = 1;
  localparam int NONE = 2;

  typedef enum int {SETTLE, FUNCTION, ENTER, SHIFT, CAPTURE} state_type;

  int errors = 0;
  bit settled = 0;
  state_type state = SETTLE;
  int settle_count = 0;
  bit scan_mode = 0;
  bit scan_en = 0;
  logic scan_level = 0;

  // Source edges and their shortest phases
  realtime clock_rise = -NEVER;
  realtime clock_fall = -NEVER;
  realtime scan_rise = -NEVER;
  realtime scan_fall = 0.0;
  realtime source_high_min[2] = '{NEVER, NEVER};
  realtime source_low_min[2] = '{NEVER, NEVER};

  // Output edges and their shortest phases by source
  realtime out_rise = -NEVER;
  realtime out_fall = -NEVER;
  int out_source = NONE;
  realtime out_high_min[2] = '{NEVER, NEVER};
  realtime out_low_min[2] = '{NEVER, NEVER};
  realtime out_high_min_time[2] = '{0.0, 0.0};
  realtime out_low_min_time[2] = '{0.0, 0.0};
  longint raw_rises = 0;
  longint checked_rises = 0;

  // Counts in the current window
  longint window_clock_rises = 0;
  longint window_out_rises = 0;
  longint window_scan_rises = 0;
  int capture_expected = 0;
  realtime capture_start = 0.0;
  realtime mode_rise = 0.0;

  // Totals for the summary
  longint function_pulses = 0;
  longint shift_pulses = 0;
  longint capture_pulses = 0;
  longint capture_pulses_expected = 0;
  longint held_scan_pulses = 0;
  int captures_by_count[4] = '{0, 0, 0, 0};
  int captures_exact[4] = '{0, 0, 0, 0};
  int capture_setting = 0;
  realtime capture_first_rise = 0.0;
  realtime capture_last_fall = 0.0;
  realtime capture_end_max = 0.0;
  longint clock_pulses_in_shift = 0;
  int enter_count = 0;
  int leave_count = 0;
  int shift_count = 0;
  int capture_count = 0;
  int enter_pulses_max = 0;
  realtime gate_close_max = 0.0;
  realtime first_pulse_min = NEVER;
  // Edges by kind (scan_en fall, rise, scan_mode fall, rise) and quarter of the clock cycle
  int quarter_hits[4][4];

  initial begin
    if ($value$plusargs("capture_window=%f", capture_window))
      $display("OCC %s: capture window taken as %0.3f ps", NAME, capture_window);
    if ($value$plusargs("capture_gap=%d", capture_gap))
      $display("OCC %s: capture pulses expected %0d clock period(s) apart", NAME, capture_gap);
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ps: %s: %s", $realtime, NAME, message);
    else if (errors == 21)
      $display("ERROR %s: further errors are only counted", NAME);
  endfunction

  // Free-running clock
  // Each edge is recorded before it is driven, and the testbench announces scan_clk, scan_mode and
  // scan_en the same way, because a zero-delay netlist answers in the same time step. A clock_out
  // edge then has to coincide with a recorded source edge of the same kind.
  task automatic run_clock(input realtime offset);
    clock_in = 0;
    #(offset);
    forever begin
      if (clock_fall >= 0.0 && $realtime - clock_fall < source_low_min[CLOCK])
        source_low_min[CLOCK] = $realtime - clock_fall;
      clock_rise = $realtime;
      note_clock_rise();
      clock_in = 1;
      #(PERIOD / 2.0);
      if ($realtime - clock_rise < source_high_min[CLOCK])
        source_high_min[CLOCK] = $realtime - clock_rise;
      clock_fall = $realtime;
      clock_in = 0;
      #(PERIOD / 2.0);
    end
  endtask

  // The rising edge about to be driven counts in the window it opens
  function automatic void note_clock_rise();
    if (state == SETTLE) begin
      settle_count++;
      if (settle_count >= SETTLE_CYCLES) begin
        settled = 1;
        state = scan_mode ? ENTER : FUNCTION;
        window_clock_rises = 1;
        window_out_rises = 0;
      end
    end else begin
      window_clock_rises++;
    end
  endfunction

  // Announced by the testbench before it drives scan_clk
  function automatic void scan_edge(input logic level);
    if (level && !scan_level) begin
      if ($realtime - scan_fall < source_low_min[SCAN])
        source_low_min[SCAN] = $realtime - scan_fall;
      scan_rise = $realtime;
      window_scan_rises++;
      if (state == CAPTURE)
        held_scan_pulses++;
    end else if (!level && scan_level) begin
      if ($realtime - scan_rise < source_high_min[SCAN])
        source_high_min[SCAN] = $realtime - scan_rise;
      scan_fall = $realtime;
    end
    scan_level = level;
  endfunction

  // Which quarter of the fast clock's cycle (from its rising edge) a control edge hit
  function automatic void note_quarter(int kind);
    int quarter;
    quarter = int'($floor(($realtime - clock_rise) * 4.0 / PERIOD));
    if (quarter > 3)
      quarter = 3;
    quarter_hits[kind][quarter]++;
  endfunction

  // Windows
  function automatic void open_window(state_type next);
    window_clock_rises = 0;
    window_out_rises = 0;
    window_scan_rises = 0;
    state = next;
  endfunction

  function automatic void close_window();
    case (state)
      FUNCTION: begin
        if (window_out_rises != window_clock_rises)
          fail($sformatf("functional mode passed %0d of %0d clock pulses", window_out_rises,
                         window_clock_rises));
        function_pulses += window_out_rises;
      end
      ENTER: begin
        if (window_out_rises > enter_pulses_max)
          enter_pulses_max = window_out_rises;
      end
      SHIFT: begin
        if (window_out_rises != window_scan_rises)
          fail($sformatf("shift passed %0d of %0d scan_clk pulses", window_out_rises, window_scan_rises));
        shift_pulses += window_out_rises;
      end
      CAPTURE: begin
        if (window_out_rises != capture_expected)
          fail($sformatf("capture from the scan_en fall at %0.3f ps gave %0d pulses, programmed %0d",
                         capture_start, window_out_rises, capture_expected));
        else
          captures_exact[capture_setting]++;
        if (window_out_rises > 0) begin
          if (capture_last_fall - capture_start > capture_end_max)
            capture_end_max = capture_last_fall - capture_start;
          if (capture_last_fall - capture_start > capture_window)
            fail($sformatf("capture from the scan_en fall at %0.3f ps ended %0.3f ps later, after the %0.3f ps window",
                           capture_start, capture_last_fall - capture_start, capture_window));
        end
        capture_pulses += window_out_rises;
      end
      default: ;
    endcase
  endfunction

  // Announced by the testbench before it drives scan_mode or scan_en
  function automatic void control(input bit new_mode, input bit new_en);
    if (settled && new_en != scan_en)
      note_quarter(new_en);
    if (settled && new_mode != scan_mode)
      note_quarter(2 + new_mode);

    if (settled && new_mode && !scan_mode) begin
      close_window();
      enter_count++;
      mode_rise = $realtime;
      open_window(ENTER);
    end

    if (settled && new_mode && new_en && !scan_en) begin
      close_window();
      shift_count++;
      open_window(SHIFT);
    end

    if (settled && new_mode && !new_en && scan_en) begin
      close_window();
      capture_count++;
      capture_expected = (pulses == 2'd3) ? 2 : int'(pulses);
      capture_setting = pulses;
      captures_by_count[pulses]++;
      capture_pulses_expected += capture_expected;
      capture_start = $realtime;
      open_window(CAPTURE);
    end

    if (settled && !new_mode && scan_mode) begin
      close_window();
      leave_count++;
      settle_count = 0;
      open_window(SETTLE);
    end

    scan_mode = new_mode;
    scan_en = new_en;
  endfunction

  function automatic int source_of_rise();
    bit from_clock;
    bit from_scan;
    from_clock = (clock_rise == $realtime);
    from_scan = (scan_rise == $realtime);
    if (from_clock && from_scan)
      return (scan_mode && scan_en) ? SCAN : CLOCK;
    if (from_clock)
      return CLOCK;
    if (from_scan)
      return SCAN;
    return NONE;
  endfunction

  // Output edges
  always @(posedge clock_out)
    if (settled)
      raw_rises++;

  always @(clock_out) begin
    if (settled && clock_out !== 1'b0 && clock_out !== 1'b1) begin
      fail($sformatf("clock_out is %b", clock_out));
    end else if (settled && clock_out === 1'b1) begin
      checked_rises++;
      window_out_rises++;
      out_source = source_of_rise();
      if (out_source == NONE) begin
        fail("clock_out rose without a rising source edge (partial pulse)");
      end else if ($realtime - out_fall < out_low_min[out_source]) begin
        out_low_min[out_source] = $realtime - out_fall;
        out_low_min_time[out_source] = $realtime;
      end
      case (state)
        FUNCTION, ENTER: begin
          if (out_source == SCAN)
            fail("scan_clk pulse on clock_out while scan_en is low");
        end
        SHIFT: begin
          if (out_source != SCAN) begin
            clock_pulses_in_shift++;
            fail("pulse that is not scan_clk's while scan_en is high");
          end
        end
        CAPTURE: begin
          if (out_source == SCAN)
            fail("scan_clk pulse on clock_out in capture");
          if (window_out_rises == 1 && $realtime - capture_start < first_pulse_min)
            first_pulse_min = $realtime - capture_start;
          if (window_out_rises == 1 && $realtime - capture_start < 2.0 * PERIOD)
            fail($sformatf("first capture pulse only %0.3f ps after scan_en fell", $realtime - capture_start));
          if (window_out_rises == 1)
            capture_first_rise = $realtime;
          // The simulator rounds each half period to 1 fs, so a period may be up to 2 fs off
          // its nominal value (903.529 ps gives 903.530).
          if (window_out_rises == 2 && ($realtime - capture_first_rise - capture_gap * PERIOD > 0.002
                                        || capture_gap * PERIOD - ($realtime - capture_first_rise) > 0.002))
            fail($sformatf("second capture pulse %0.3f ps after the first, not %0d clock period(s)",
                           $realtime - capture_first_rise, capture_gap));
        end
        default: ;
      endcase
      out_rise = $realtime;
    end else if (settled && clock_out === 1'b0) begin
      if (out_source == CLOCK && clock_fall != $realtime)
        fail("clock_out fell before the clock did (partial pulse)");
      if (out_source == SCAN && scan_fall != $realtime)
        fail("clock_out fell before scan_clk did (partial pulse)");
      if (out_source != NONE && $realtime - out_rise < out_high_min[out_source]) begin
        out_high_min[out_source] = $realtime - out_rise;
        out_high_min_time[out_source] = $realtime;
      end
      if (state == CAPTURE)
        capture_last_fall = $realtime;
      if (state == ENTER && out_source == CLOCK) begin
        if ($realtime - mode_rise > gate_close_max)
          gate_close_max = $realtime - mode_rise;
        if ($realtime - mode_rise > GATE_CLOSE_LIMIT)
          fail($sformatf("gate still open %0.3f ps after scan_mode rose", $realtime - mode_rise));
      end
      out_fall = $realtime;
    end
  end

  // Summary, with the shortest output phases judged against the shortest measured source phases
  function automatic void report();
    string source_name[2];
    string edge_name[4];
    source_name[CLOCK] = "clock";
    source_name[SCAN] = "scan_clk";
    edge_name = '{"scan_en falling", "scan_en rising", "scan_mode falling", "scan_mode rising"};
    close_window();
    if (raw_rises != checked_rises)
      fail($sformatf("%0d rising edges of clock_out were glitches", raw_rises - checked_rises));
    for (int source = 0; source < 2; source++) begin
      $display("OCC %s: from %s, shortest clock_out high %0.3f ps (source %0.3f), low %0.3f ps (source %0.3f)",
               NAME, source_name[source], out_high_min[source], source_high_min[source],
               out_low_min[source], source_low_min[source]);
      if (out_high_min[source] < source_high_min[source])
        fail($sformatf("high phase of %0.3f ps from %s ending at %0.3f ps", out_high_min[source],
                       source_name[source], out_high_min_time[source]));
      if (out_low_min[source] < source_low_min[source])
        fail($sformatf("low phase of %0.3f ps before a %s pulse at %0.3f ps", out_low_min[source],
                       source_name[source], out_low_min_time[source]));
    end
    $display("OCC %s: entries %0d, exits %0d, shifts %0d, captures %0d (programmed 0/1/2/3: %0d/%0d/%0d/%0d)",
             NAME, enter_count, leave_count, shift_count, capture_count,
             captures_by_count[0], captures_by_count[1], captures_by_count[2], captures_by_count[3]);
    $display("OCC %s: capture pulses %0d of %0d programmed, shift pulses %0d, scan_clk pulses held off in capture %0d",
             NAME, capture_pulses, capture_pulses_expected, shift_pulses, held_scan_pulses);
    $display("OCC %s: captures with exactly the programmed pulses, by setting 0/1/2/3: %0d/%0d/%0d/%0d",
             NAME, captures_exact[0], captures_exact[1], captures_exact[2], captures_exact[3]);
    $display("OCC %s: pulses %0d clock period(s) apart, last capture pulse over at most %0.3f ps after scan_en fell (window %0.3f ps)",
             NAME, capture_gap, capture_end_max, capture_window);
    $display("OCC %s: clock pulses while scan_en was high %0d", NAME, clock_pulses_in_shift);
    for (int setting = 0; setting < 4; setting++)
      if (captures_by_count[setting] == 0)
        fail($sformatf("pulse setting %0d was never programmed", setting));
    $display("OCC %s: functional pulses %0d, at most %0d pulses after scan_mode rose, gate closed within %0.3f ps",
             NAME, function_pulses, enter_pulses_max, gate_close_max);
    $display("OCC %s: first capture pulse at least %0.3f ps (%0.2f cycles) after scan_en fell",
             NAME, first_pulse_min, first_pulse_min / PERIOD);
    for (int kind = 0; kind < 4; kind++) begin
      $display("OCC %s: %s edges by quarter of the clock cycle %0d/%0d/%0d/%0d", NAME, edge_name[kind],
               quarter_hits[kind][0], quarter_hits[kind][1], quarter_hits[kind][2], quarter_hits[kind][3]);
      for (int quarter = 0; quarter < 4; quarter++)
        if (quarter_hits[kind][quarter] == 0)
          fail($sformatf("no %s edge in quarter %0d of the clock cycle", edge_name[kind], quarter));
    end
    if (capture_count == 0 || shift_count == 0 || enter_count == 0 || leave_count == 0)
      fail("some switch was never made");
    $display("OCC %s: errors %0d", NAME, errors);
  endfunction

endmodule
