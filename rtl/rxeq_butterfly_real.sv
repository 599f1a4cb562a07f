// Inverse radix-2 butterfly that keeps only the real parts of its halved outputs, one register stage

module rxeq_butterfly_real #(
  parameter int WIDTH = 17
) (
  input  logic                 clock,
  input  logic                 rotate,
  input  logic [WIDTH-1:0]     upper_real,
  input  logic [WIDTH-1:0]     upper_imag,
  input  logic [WIDTH-1:0]     lower_real,
  input  logic [WIDTH-1:0]     lower_imag,
  output logic [WIDTH-1:0]     upper_out,
  output logic [WIDTH-1:0]     lower_out
);

  localparam logic signed [WIDTH:0] HALF = 1;

  logic signed [WIDTH:0] a_real;
  logic signed [WIDTH:0] a_imag;
  logic signed [WIDTH:0] b_real;
  logic signed [WIDTH:0] b_imag;

  assign a_real = (WIDTH + 1)'($signed(upper_real));
  assign a_imag = (WIDTH + 1)'($signed(upper_imag));
  assign b_real = (WIDTH + 1)'($signed(lower_real));
  assign b_imag = (WIDTH + 1)'($signed(lower_imag));

  // The real part of +j * d is (b_imag - a_imag) >>> 1, without the rounding term
  logic signed [WIDTH:0] sum;
  logic signed [WIDTH:0] difference;

  assign sum = a_real + b_real + HALF;
  assign difference = rotate ? b_imag - a_imag : a_real - b_real + HALF;

  always_ff @(posedge clock) begin
    upper_out <= sum[WIDTH:1];
    lower_out <= difference[WIDTH:1];
  end

endmodule
