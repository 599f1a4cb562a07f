// Forward radix-2 butterfly with full growth, lower input optionally times -j, one register stage

module rxeq_butterfly #(
  parameter int WIDTH = 11
) (
  input  logic                 clock,
  input  logic                 rotate,
  input  logic [2*WIDTH-1:0]   upper_in,
  input  logic [2*WIDTH-1:0]   lower_in,
  output logic [2*WIDTH+1:0]   upper_out,
  output logic [2*WIDTH+1:0]   lower_out
);

  logic signed [WIDTH:0] a_real;
  logic signed [WIDTH:0] a_imag;
  logic signed [WIDTH:0] b_real;
  logic signed [WIDTH:0] b_imag;

  assign a_real = (WIDTH + 1)'($signed(upper_in[WIDTH-1:0]));
  assign a_imag = (WIDTH + 1)'($signed(upper_in[2*WIDTH-1:WIDTH]));
  assign b_real = (WIDTH + 1)'($signed(lower_in[WIDTH-1:0]));
  assign b_imag = (WIDTH + 1)'($signed(lower_in[2*WIDTH-1:WIDTH]));

  // a + b and a - b, where -j * b = (b_imag, -b_real)
  logic signed [WIDTH:0] sum_real;
  logic signed [WIDTH:0] sum_imag;
  logic signed [WIDTH:0] difference_real;
  logic signed [WIDTH:0] difference_imag;

  assign sum_real = rotate ? a_real + b_imag : a_real + b_real;
  assign sum_imag = rotate ? a_imag - b_real : a_imag + b_imag;
  assign difference_real = rotate ? a_real - b_imag : a_real - b_real;
  assign difference_imag = rotate ? a_imag + b_real : a_imag - b_imag;

  always_ff @(posedge clock) begin
    upper_out <= {sum_imag, sum_real};
    lower_out <= {difference_imag, difference_real};
  end

endmodule
