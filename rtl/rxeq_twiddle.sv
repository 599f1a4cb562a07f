// Twiddle multiplier of the transforms, z times W / 2 forward or z times conj(W) inverse, with the
// rounding of the specification and saturation to 16 bits in the inverse direction. The exponent
// goes with sample_in, and sample_out follows three cycles later forward and four cycles inverse.
// Forward, we use three real multipliers: k = wr (zr + zi) is shared, and the results are
// k - zi (wr + wi) and k - zr (wr - wi). Inverse, the four real products are coded in radix-8 Booth
// digits and each output part is reduced with the rounding half to a carry-save pair, whose carries
// and saturation then take a stage each.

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

  if (INVERSE) begin : g_inverse
    // Multiples 2z and 4z of a sample fit MULTIPLE bits, and every sum of two products fits the
    // SUM_WIDTH-bit two's complement range in which the rows are added.
    localparam int MULTIPLE = WIDTH + 2;
    localparam int SUM_WIDTH = MULTIPLE + 9;
    localparam int SHIFT = 10;

    // Sign-extension constants of both products' rows, placed above row 0 of the first product
    localparam logic [SUM_WIDTH-1:0] SIGN_OFFSET = -(SUM_WIDTH'(2) * (SUM_WIDTH'(1) << (MULTIPLE - 1))
                                                     * SUM_WIDTH'(1 + 8 + 64 + 512));

    // Radix-8 Booth digits of a 12-bit signed weight, digit i as {four, three, two, one, negative}
    function automatic logic [19:0] booth_digits(input logic [11:0] weight);
      logic [12:0] extended;
      logic [19:0] digits;
      extended = {weight, 1'b0};
      for (int i = 0; i < 4; i++) begin
        logic       negative;
        logic [2:0] window;
        negative = extended[3 * i + 3];
        window = extended[3 * i +: 3] ^ {3{negative}};
        digits[5 * i] = negative;
        digits[5 * i + 1] = ~window[2] & (window[1] ^ window[0]);
        digits[5 * i + 2] = (~window[2] & window[1] & window[0]) | (window[2] & ~window[1] & ~window[0]);
        digits[5 * i + 3] = window[2] & (window[1] ^ window[0]);
        digits[5 * i + 4] = window[2] & window[1] & window[0];
      end
      return digits;
    endfunction

    // Partial-product rows of one real product, the last row's negation bit above them.
    // Row i holds the selected multiple, inverted for a negative digit and with its sign bit
    // inverted, at bit 3i, and the negation bit of row i - 1 at bit 3i - 3.
    function automatic logic [4*SUM_WIDTH:0] product_rows(input logic [19:0] digits,
                                                          input logic [WIDTH-1:0] value,
                                                          input logic [MULTIPLE-1:0] triple,
                                                          input logic negate);
      logic [MULTIPLE-1:0]  single;
      logic [MULTIPLE-1:0]  multiple;
      logic [3:0]           negative;
      logic [SUM_WIDTH-1:0] row;
      logic [4*SUM_WIDTH:0] rows;
      single = MULTIPLE'($signed(value));
      for (int i = 0; i < 4; i++) begin
        negative[i] = digits[5 * i] ^ negate;
        multiple = (({MULTIPLE{digits[5 * i + 1]}} & single)
                  | ({MULTIPLE{digits[5 * i + 2]}} & (single << 1))
                  | ({MULTIPLE{digits[5 * i + 3]}} & triple)
                  | ({MULTIPLE{digits[5 * i + 4]}} & (single << 2)))
                 ^ {MULTIPLE{negative[i]}};
        row = SUM_WIDTH'({~multiple[MULTIPLE-1], multiple[MULTIPLE-2:0]}) << (3 * i);
        if (i > 0) begin
          row = row | (SUM_WIDTH'(negative[i - 1]) << (3 * i - 3));
        end
        rows[SUM_WIDTH * i +: SUM_WIDTH] = row;
      end
      rows[4 * SUM_WIDTH] = negative[3];
      return rows;
    endfunction

    // Carry-save adder, {carry, sum}
    function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] a,
                                                        input logic [SUM_WIDTH-1:0] b,
                                                        input logic [SUM_WIDTH-1:0] c);
      logic [SUM_WIDTH-1:0] carry;
      carry = ((a & b) | (a & c) | (b & c)) << 1;
      return {carry, a ^ b ^ c};
    endfunction

    // Two products plus the rounding half, nine rows in four levels to a carry-save pair.
    // Both last negation bits and the half share bit 9, so they enter as one two-bit row.
    function automatic logic [2*SUM_WIDTH-1:0] reduce(input logic [4*SUM_WIDTH:0] first,
                                                      input logic [4*SUM_WIDTH:0] second);
      logic [SUM_WIDTH-1:0]   last;
      logic [2*SUM_WIDTH-1:0] level_a;
      logic [2*SUM_WIDTH-1:0] level_b;
      logic [2*SUM_WIDTH-1:0] level_c;
      logic [2*SUM_WIDTH-1:0] level_d;
      logic [2*SUM_WIDTH-1:0] level_e;
      logic [2*SUM_WIDTH-1:0] level_f;
      last = '0;
      last[SHIFT-1] = ~(first[4 * SUM_WIDTH] ^ second[4 * SUM_WIDTH]);
      last[SHIFT] = first[4 * SUM_WIDTH] | second[4 * SUM_WIDTH];
      level_a = compress(first[0 +: SUM_WIDTH] | SIGN_OFFSET, first[SUM_WIDTH +: SUM_WIDTH], first[2 * SUM_WIDTH +: SUM_WIDTH]);
      level_b = compress(first[3 * SUM_WIDTH +: SUM_WIDTH], second[0 +: SUM_WIDTH], second[SUM_WIDTH +: SUM_WIDTH]);
      level_c = compress(second[2 * SUM_WIDTH +: SUM_WIDTH], second[3 * SUM_WIDTH +: SUM_WIDTH], last);
      level_d = compress(level_a[0 +: SUM_WIDTH], level_a[SUM_WIDTH +: SUM_WIDTH], level_b[0 +: SUM_WIDTH]);
      level_e = compress(level_b[SUM_WIDTH +: SUM_WIDTH], level_c[0 +: SUM_WIDTH], level_c[SUM_WIDTH +: SUM_WIDTH]);
      level_f = compress(level_d[0 +: SUM_WIDTH], level_d[SUM_WIDTH +: SUM_WIDTH], level_e[0 +: SUM_WIDTH]);
      return compress(level_f[0 +: SUM_WIDTH], level_f[SUM_WIDTH +: SUM_WIDTH], level_e[SUM_WIDTH +: SUM_WIDTH]);
    endfunction

    // wi(e) is the table's wr(e + 16)
    logic [5:0]         sine_exponent;
    logic signed [11:0] table_negative_sine;

    assign sine_exponent = exponent + 6'd16;

    rxeq_twiddle_table u_sine_table (
      .exponent   (sine_exponent),
      .cosine     (table_negative_sine),
      .sum        (),
      .difference ()
    );

    // Samples, triples and weight digits
    logic [WIDTH-1:0]    held_real;
    logic [WIDTH-1:0]    held_imag;
    logic [MULTIPLE-1:0] triple_real;
    logic [MULTIPLE-1:0] triple_imag;
    logic [19:0]         digits_cosine;
    logic [19:0]         digits_sine;

    always_ff @(posedge clock) begin
      held_real <= z_real;
      held_imag <= z_imag;
      triple_real <= MULTIPLE'(z_real) + (MULTIPLE'(z_real) <<< 1);
      triple_imag <= MULTIPLE'(z_imag) + (MULTIPLE'(z_imag) <<< 1);
      digits_cosine <= booth_digits(table_cosine);
      digits_sine <= booth_digits(table_negative_sine);
    end

    // Real part zr wr + zi wi, imaginary part zi wr - zr wi, as carry-save pairs
    logic [2*SUM_WIDTH-1:0] reduced_real;
    logic [2*SUM_WIDTH-1:0] reduced_imag;
    logic [2*SUM_WIDTH-1:0] pair_real;
    logic [2*SUM_WIDTH-1:0] pair_imag;

    assign reduced_real = reduce(product_rows(digits_cosine, held_real, triple_real, 1'b0),
                                 product_rows(digits_sine, held_imag, triple_imag, 1'b0));
    assign reduced_imag = reduce(product_rows(digits_cosine, held_imag, triple_imag, 1'b0),
                                 product_rows(digits_sine, held_real, triple_real, 1'b1));

    always_ff @(posedge clock) begin
      pair_real <= reduced_real;
      pair_imag <= reduced_imag;
    end

    // Carries and shift
    localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;

    logic [SUM_WIDTH-1:0]    total_real;
    logic [SUM_WIDTH-1:0]    total_imag;
    logic [SCALED_WIDTH-1:0] scaled_real;
    logic [SCALED_WIDTH-1:0] scaled_imag;

    assign total_real = pair_real[0 +: SUM_WIDTH] + pair_real[SUM_WIDTH +: SUM_WIDTH];
    assign total_imag = pair_imag[0 +: SUM_WIDTH] + pair_imag[SUM_WIDTH +: SUM_WIDTH];

    always_ff @(posedge clock) begin
      scaled_real <= total_real[SUM_WIDTH-1:SHIFT];
      scaled_imag <= total_imag[SUM_WIDTH-1:SHIFT];
    end

    // Saturation
    localparam int GUARD = SCALED_WIDTH - OUT_WIDTH + 1;

    logic [OUT_WIDTH-1:0] limited_real;
    logic [OUT_WIDTH-1:0] limited_imag;

    assign limited_real = (scaled_real[SCALED_WIDTH-1:OUT_WIDTH-1] == {GUARD{scaled_real[SCALED_WIDTH-1]}})
                        ? scaled_real[OUT_WIDTH-1:0]
                        : {scaled_real[SCALED_WIDTH-1], {(OUT_WIDTH - 1){~scaled_real[SCALED_WIDTH-1]}}};
    assign limited_imag = (scaled_imag[SCALED_WIDTH-1:OUT_WIDTH-1] == {GUARD{scaled_imag[SCALED_WIDTH-1]}})
                        ? scaled_imag[OUT_WIDTH-1:0]
                        : {scaled_imag[SCALED_WIDTH-1], {(OUT_WIDTH - 1){~scaled_imag[SCALED_WIDTH-1]}}};

    always_ff @(posedge clock) begin
      sample_out <= {limited_imag, limited_real};
    end
  end else begin : g_forward
    localparam int PRODUCT_WIDTH = WIDTH + 12;
    localparam int SHIFT = 11;
    localparam logic signed [PRODUCT_WIDTH-1:0] ROUND = PRODUCT_WIDTH'(1) <<< (SHIFT - 1);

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
      weight_imag <= table_sum;
      weight_real <= table_difference;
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

    // The forward result always fits OUT_WIDTH, so the upper bits are dropped
    always_ff @(posedge clock) begin
      sample_out <= {total_imag[SHIFT+OUT_WIDTH-1:SHIFT], total_real[SHIFT+OUT_WIDTH-1:SHIFT]};
    end
  end

endmodule
