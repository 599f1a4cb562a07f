// On-chip clock controller for one fast domain. In functional mode the gate
// is open and clock_out is clock_in. When scan_mode rises the gate closes, the
// mux hands the domain to scan_clk while scan_en is high, and after each fall
// of scan_en the gate opens for exactly `pulses` cycles (3 gives 2).
//
// scan_mode and scan_en pass three flops each on the free-running clock_in
// and the gate enable is a flop, so the gate's latch makes every pulse whole.
// These flops have no reset and are not scanned, and the machine settles
// within four cycles of steady inputs. The mux select is the raw scan_mode & scan_en,
// which is safe only under the tester's rules: scan_mode changes only while
// scan_en is low, scan_en rises no sooner than five clock_in cycles after
// scan_mode (the gate has closed by then), scan_clk is low for a scan_clk
// period around every scan_mode and scan_en edge, and scan_en stays low for
// at least 20 ns.

module rxeq_occ (
  input  logic       clock_in,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [1:0] pulses,
  output logic       clock_out
);

  // Test inputs on the free-running clock
  logic mode_synchronized;
  logic shift_synchronized;
  logic test_mode;
  logic shift;

  rxeq_sync #(
    .WIDTH(1)
  ) u_mode_sync (
    .clock   (clock_in),
    .data_in (scan_mode),
    .data_out(mode_synchronized)
  );

  rxeq_sync #(
    .WIDTH(1)
  ) u_shift_sync (
    .clock   (clock_in),
    .data_in (scan_en),
    .data_out(shift_synchronized)
  );

  always_ff @(posedge clock_in) begin
    test_mode <= mode_synchronized;
    shift     <= shift_synchronized;
  end

  // Pulse control
  logic capture_start;
  logic second_pulse;
  logic gate_enable;

  assign capture_start = shift & ~shift_synchronized;

  always_ff @(posedge clock_in) begin
    second_pulse <= test_mode & capture_start & pulses[1];
    gate_enable  <= ~test_mode | (capture_start & (pulses != 2'd0)) | second_pulse;
  end

  // Gate and mux
  logic gated_clock;
  logic shift_select;

  rxeq_clock_gate u_gate (
    .clock      (clock_in),
    .enable     (gate_enable),
    .test_enable(1'b0),
    .gated_clock(gated_clock)
  );

  assign shift_select = scan_mode & scan_en;

  rxeq_clock_mux u_mux (
    .select(shift_select),
    .clock0(gated_clock),
    .clock1(scan_clk),
    .clock (clock_out)
  );

endmodule
