// Delay-commutator between two butterfly columns: the lower path is delayed by DEPTH cycles, the
// two paths are swapped while swap is high, and the new upper path is delayed by DEPTH again.
// swap goes with the inputs; lower_out is combinational from registers, upper_out a register.
// The outputs run DEPTH cycles behind the inputs.

module rxeq_commutator #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 8
) (
  input  logic             clock,
  input  logic             swap,
  input  logic [WIDTH-1:0] upper_in,
  input  logic [WIDTH-1:0] lower_in,
  output logic [WIDTH-1:0] upper_out,
  output logic [WIDTH-1:0] lower_out
);

  logic [WIDTH-1:0] lower_delay [DEPTH];
  logic [WIDTH-1:0] upper_delay [DEPTH];
  logic [WIDTH-1:0] switched_upper;

  assign switched_upper = swap ? lower_delay[DEPTH-1] : upper_in;
  assign lower_out = swap ? upper_in : lower_delay[DEPTH-1];
  assign upper_out = upper_delay[DEPTH-1];

  always_ff @(posedge clock) begin
    lower_delay[0] <= lower_in;
    upper_delay[0] <= switched_upper;
    for (int k = 1; k < DEPTH; k++) begin
      lower_delay[k] <= lower_delay[k-1];
      upper_delay[k] <= upper_delay[k-1];
    end
  end

endmodule
