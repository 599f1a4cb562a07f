// Clock mux from SLVT cells: clock = select ? clock1 : clock0.
//
// The kit has no clock mux cell, so this is an AND-OR gate with its own
// select inverter. It passes either clock without glitches while select is
// steady, but it is only safe to switch while both clocks are low: a select
// edge during a high phase cuts that pulse short. The callers keep to this.
// The OCC closes its gate before scan_en can move the select, and the tester
// changes scan_mode only while scan_en is low, holds scan_clk low for a
// scan_clk period around every scan_mode and scan_en edge, and lets the OCC
// gate close (five clock_in cycles) before it raises scan_en.

module rxeq_clock_mux (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock
);

  logic select_n;

  INVx2_ASAP7_75t_SL u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(clock0),
    .A2(select_n),
    .B1(clock1),
    .B2(select),
    .Y (clock)
  );

endmodule
