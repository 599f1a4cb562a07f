// Twiddle multiplier of the transforms, z times W / 2 forward or z times conj(W) inverse, with the
// rounding of the specification and saturation to 16 bits in the inverse direction.
// We use three real multipliers: k = wr (zr + zi) is shared, and the real and imaginary results are
// k - zi (wr +- wi) and k - zr (wr -+ wi), with wr + wi and wr - wi read from the table.
// Stages: pre-add with table lookup, multiply, then post-add with rounding (and saturation).

module rxeq_twiddle #(
  parameter int WIDTH     = 12,
  parameter int OUT_WIDTH = 12,
  parameter bit INVERSE   = 1'b0
) (
  input  logic                   clock,
  input  logic [5:0]             exponent,
  input  logic [2*WIDTH-1:0]     sample_in,
  output logic [2*OUT_WIDTH-1:0] sample_out
);

  localparam int PRODUCT_WIDTH = WIDTH + 12;
  localparam int SHIFT = INVERSE ? 10 : 11;
  localparam int SCALED_WIDTH = PRODUCT_WIDTH - SHIFT;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND = PRODUCT_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [WIDTH-1:0] z_real;
  logic signed [WIDTH-1:0] z_imag;

  assign z_real = sample_in[WIDTH-1:0];
  assign z_imag = sample_in[2*WIDTH-1:WIDTH];

  // Table
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sum;
  logic signed [11:0] table_difference;

  rxeq_twiddle_table u_table (
    .exponent   (exponent),
    .cosine     (table_cosine),
    .sum        (table_sum),
    .difference (table_difference)
  );

  // Pre-add
  logic signed [WIDTH:0]   pair_sum;
  logic signed [WIDTH-1:0] held_real;
  logic signed [WIDTH-1:0] held_imag;
  logic signed [11:0]      weight_common;
  logic signed [11:0]      weight_imag;
  logic signed [11:0]      weight_real;

  always_ff @(posedge clock) begin
    pair_sum <= (WIDTH + 1)'(z_real) + (WIDTH + 1)'(z_imag);
    held_real <= z_real;
    held_imag <= z_imag;
    weight_common <= table_cosine;
    weight_imag <= INVERSE ? table_difference : table_sum;
    weight_real <= INVERSE ? table_sum : table_difference;
  end

  // Multiply
  logic signed [PRODUCT_WIDTH-1:0] product_common;
  logic signed [PRODUCT_WIDTH-1:0] product_imag;
  logic signed [PRODUCT_WIDTH-1:0] product_real;

  always_ff @(posedge clock) begin
    product_common <= pair_sum * weight_common;
    product_imag <= held_imag * weight_imag;
    product_real <= held_real * weight_real;
  end

  // Post-add, round half up
  logic signed [PRODUCT_WIDTH-1:0] total_real;
  logic signed [PRODUCT_WIDTH-1:0] total_imag;

  assign total_real = product_common - product_imag + ROUND;
  assign total_imag = product_common - product_real + ROUND;

  if (INVERSE) begin : g_saturate
    // Saturate
    localparam int GUARD = SCALED_WIDTH - OUT_WIDTH + 1;

    logic signed [SCALED_WIDTH-1:0] scaled_real;
    logic signed [SCALED_WIDTH-1:0] scaled_imag;
    logic [OUT_WIDTH-1:0]           limited_real;
    logic [OUT_WIDTH-1:0]           limited_imag;

    assign scaled_real = total_real[PRODUCT_WIDTH-1:SHIFT];
    assign scaled_imag = total_imag[PRODUCT_WIDTH-1:SHIFT];
    assign limited_real = (scaled_real[SCALED_WIDTH-1:OUT_WIDTH-1] == {GUARD{scaled_real[SCALED_WIDTH-1]}})
                        ? scaled_real[OUT_WIDTH-1:0]
                        : {scaled_real[SCALED_WIDTH-1], {(OUT_WIDTH - 1){~scaled_real[SCALED_WIDTH-1]}}};
    assign limited_imag = (scaled_imag[SCALED_WIDTH-1:OUT_WIDTH-1] == {GUARD{scaled_imag[SCALED_WIDTH-1]}})
                        ? scaled_imag[OUT_WIDTH-1:0]
                        : {scaled_imag[SCALED_WIDTH-1], {(OUT_WIDTH - 1){~scaled_imag[SCALED_WIDTH-1]}}};

    always_ff @(posedge clock) begin
      sample_out <= {limited_imag, limited_real};
    end
  end else begin : g_truncate
    // The forward result always fits OUT_WIDTH, so the upper bits are dropped
    always_ff @(posedge clock) begin
      sample_out <= {total_imag[SHIFT+OUT_WIDTH-1:SHIFT], total_real[SHIFT+OUT_WIDTH-1:SHIFT]};
    end
  end

endmodule
