// Reset synchronizer: both edges of the port reset are synchronized, and
// scan_mode hands the port reset straight to the domain.
//
// The two flops have no reset of their own, so assertion also waits for two
// clock edges. The clock must run while the reset is asserted.

module rxeq_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic reset_in;
  logic reset_synchronized;

  assign reset_in = ~reset_n_in;

  rxeq_sync #(
    .WIDTH(1)
  ) u_sync (
    .clock   (clock),
    .data_in (reset_in),
    .data_out(reset_synchronized)
  );

  assign reset_out = scan_mode ? reset_in : reset_synchronized;

endmodule
