// LMS update rshift(error * factor, step) for several factors, in two stages: the rounding
// constant 2^(step-1) joins the product's adder tree, then the sum is shifted right by step.
// The step leads the operands by one cycle, so that its constant comes from a register.
module rxeq_lms_update #(
  parameter int FACTOR_WIDTH = 8,
  parameter int SUM_WIDTH    = 17,
  parameter int RESULT_WIDTH = 16,
  parameter int LANES        = 1
) (
  input  logic                               clock,
  input  logic [3:0]                         step,
  input  logic [LANES-1:0][8:0]              error,
  input  logic [LANES-1:0][FACTOR_WIDTH-1:0] factor,
  output logic [LANES-1:0][RESULT_WIDTH-1:0] update
);

  logic [SUM_WIDTH-1:0] constant;
  logic [3:0]           sum_step;
  logic [3:0]           shift_step;

  always_ff @(posedge clock) begin
    constant <= (step == 4'd0) ? '0 : SUM_WIDTH'(1) << (step - 4'd1);
    sum_step <= step;
    shift_step <= sum_step;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic signed [SUM_WIDTH-1:0] sum;
    logic [RESULT_WIDTH-1:0]     result;

    always_ff @(posedge clock) begin
      sum <= signed'(error[lane]) * signed'(factor[lane]) + signed'(constant);
      result <= RESULT_WIDTH'(sum >>> shift_step);
    end

    assign update[lane] = result;
  end

endmodule
