// Inverse radix-2 butterfly, outputs halved with round half up, difference optionally times +j

module rxeq_butterfly_inverse #(
  parameter int WIDTH = 17
) (
  input  logic                 clock,
  input  logic                 rotate,
  input  logic [2*WIDTH-1:0]   upper_in,
  input  logic [2*WIDTH-1:0]   lower_in,
  output logic [2*WIDTH-1:0]   upper_out,
  output logic [2*WIDTH-1:0]   lower_out
);

  logic signed [WIDTH:0] a_real;
  logic signed [WIDTH:0] a_imag;
  logic signed [WIDTH:0] b_real;
  logic signed [WIDTH:0] b_imag;

  assign a_real = (WIDTH + 1)'($signed(upper_in[WIDTH-1:0]));
  assign a_imag = (WIDTH + 1)'($signed(upper_in[2*WIDTH-1:WIDTH]));
  assign b_real = (WIDTH + 1)'($signed(lower_in[WIDTH-1:0]));
  assign b_imag = (WIDTH + 1)'($signed(lower_in[2*WIDTH-1:WIDTH]));

  // Halved sums and differences
  localparam logic signed [WIDTH:0] HALF = 1;

  logic signed [WIDTH:0] sum_real;
  logic signed [WIDTH:0] sum_imag;
  logic signed [WIDTH:0] difference_real;
  logic signed [WIDTH:0] difference_imag;

  assign sum_real = a_real + b_real + HALF;
  assign sum_imag = a_imag + b_imag + HALF;
  assign difference_real = a_real - b_real + HALF;

  // +j * d takes -rshift(a_imag - b_imag, 1) as its real part, which is (b_imag - a_imag) >>> 1
  // without rounding, so the operands swap and the rounding term drops when rotating.
  assign difference_imag = rotate ? b_imag - a_imag : a_imag - b_imag + HALF;

  always_ff @(posedge clock) begin
    upper_out <= {sum_imag[WIDTH:1], sum_real[WIDTH:1]};
    if (rotate) begin
      lower_out <= {difference_real[WIDTH:1], difference_imag[WIDTH:1]};
    end else begin
      lower_out <= {difference_imag[WIDTH:1], difference_real[WIDTH:1]};
    end
  end

endmodule
