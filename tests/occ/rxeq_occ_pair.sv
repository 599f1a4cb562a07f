// Both OCCs as the slice's top connects them, for synthesis without the rest of the design
module rxeq_occ_pair (
  input  logic       dsp_clk,
  input  logic       in_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_pulses_dsp,
  input  logic [1:0] scan_pulses_in,
  output logic       dsp_clock,
  output logic       in_clock
);

  rxeq_occ u_occ_dsp (
    .clock_in  (dsp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .pulses    (scan_pulses_dsp),
    .clock_out (dsp_clock)
  );

  rxeq_occ u_occ_in (
    .clock_in  (in_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .pulses    (scan_pulses_in),
    .clock_out (in_clock)
  );

endmodule
