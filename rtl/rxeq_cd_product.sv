// One complex product of the dispersion filter, Y = sat16(rshift(X * H, 9)), in three register stages.
// The first stage holds the sample with its triple. The second codes the coefficient in radix-8 Booth
// digits, selects the partial products of both real products of each output part and reduces them to
// a carry-save pair. The third resolves the carries, drops nine bits and saturates.

module rxeq_cd_product (
  input  logic        clock,
  input  logic        sample_enable,
  input  logic        multiply_enable,
  input  logic        round_enable,
  input  logic [31:0] sample,
  input  logic [21:0] coefficient,
  output logic [31:0] result
);

  // Sample and triple
  logic [15:0] sample_re;
  logic [15:0] sample_im;
  logic [17:0] triple_re;
  logic [17:0] triple_im;

  always_ff @(posedge clock) begin
    if (sample_enable) begin
      sample_re <= sample[15:0];
      sample_im <= sample[31:16];
      triple_re <= {{2{sample[15]}}, sample[15:0]} + {sample[15], sample[15:0], 1'b0};
      triple_im <= {{2{sample[31]}}, sample[31:16]} + {sample[31], sample[31:16], 1'b0};
    end
  end

  // Coefficient digits
  logic [19:0] digits_re;
  logic [19:0] digits_im;

  rxeq_cd_booth u_booth_re (
    .value  (coefficient[10:0]),
    .digits (digits_re)
  );

  rxeq_cd_booth u_booth_im (
    .value  (coefficient[21:11]),
    .digits (digits_im)
  );

  // Re = Xr Hr - Xi Hi, Im = Xr Hi + Xi Hr
  logic [111:0] rows_rr;
  logic [111:0] rows_ii;
  logic [111:0] rows_ri;
  logic [111:0] rows_ir;
  logic         negative_rr;
  logic         negative_ii;
  logic         negative_ri;
  logic         negative_ir;

  rxeq_cd_rows u_rows_rr (
    .digits        (digits_re),
    .value         (sample_re),
    .triple        (triple_re),
    .negate        (1'b0),
    .rows          (rows_rr),
    .last_negative (negative_rr)
  );

  rxeq_cd_rows u_rows_ii (
    .digits        (digits_im),
    .value         (sample_im),
    .triple        (triple_im),
    .negate        (1'b1),
    .rows          (rows_ii),
    .last_negative (negative_ii)
  );

  rxeq_cd_rows u_rows_ri (
    .digits        (digits_im),
    .value         (sample_re),
    .triple        (triple_re),
    .negate        (1'b0),
    .rows          (rows_ri),
    .last_negative (negative_ri)
  );

  rxeq_cd_rows u_rows_ir (
    .digits        (digits_re),
    .value         (sample_im),
    .triple        (triple_im),
    .negate        (1'b0),
    .rows          (rows_ir),
    .last_negative (negative_ir)
  );

  logic [27:0] reduced_re_sum;
  logic [27:0] reduced_re_carry;
  logic [27:0] reduced_im_sum;
  logic [27:0] reduced_im_carry;

  rxeq_cd_reduce u_reduce_re (
    .first_rows      (rows_rr),
    .first_negative  (negative_rr),
    .second_rows     (rows_ii),
    .second_negative (negative_ii),
    .sum             (reduced_re_sum),
    .carry           (reduced_re_carry)
  );

  rxeq_cd_reduce u_reduce_im (
    .first_rows      (rows_ri),
    .first_negative  (negative_ri),
    .second_rows     (rows_ir),
    .second_negative (negative_ir),
    .sum             (reduced_im_sum),
    .carry           (reduced_im_carry)
  );

  // The carries stay unresolved across this register, because a whole 16x11 product with its
  // carry-propagate adder takes well over one 941 ps stage at SS.
  logic [27:0] pair_re_sum;
  logic [27:0] pair_re_carry;
  logic [27:0] pair_im_sum;
  logic [27:0] pair_im_carry;

  always_ff @(posedge clock) begin
    if (multiply_enable) begin
      pair_re_sum <= reduced_re_sum;
      pair_re_carry <= reduced_re_carry;
      pair_im_sum <= reduced_im_sum;
      pair_im_carry <= reduced_im_carry;
    end
  end

  // Carries, shift by 9, saturation to 16 bits
  logic [27:0] sum_re;
  logic [27:0] sum_im;
  logic [15:0] result_re;
  logic [15:0] result_im;

  rxeq_cd_adder u_adder_re (
    .a   (pair_re_sum),
    .b   (pair_re_carry),
    .sum (sum_re)
  );

  rxeq_cd_adder u_adder_im (
    .a   (pair_im_sum),
    .b   (pair_im_carry),
    .sum (sum_im)
  );

  assign result_re = (sum_re[27:24] == {4{sum_re[27]}}) ? sum_re[24:9] : {sum_re[27], {15{~sum_re[27]}}};
  assign result_im = (sum_im[27:24] == {4{sum_im[27]}}) ? sum_im[24:9] : {sum_im[27], {15{~sum_im[27]}}};

  always_ff @(posedge clock) begin
    if (round_enable) begin
      result <= {result_im, result_re};
    end
  end

endmodule
