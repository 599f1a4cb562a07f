// Sum of two products' partial-product rows as a carry-save pair, nine rows in four levels, mod 2^28

module rxeq_cd_reduce (
  input  logic [111:0] first_rows,
  input  logic         first_negative,
  input  logic [111:0] second_rows,
  input  logic         second_negative,
  output logic [27:0]  sum,
  output logic [27:0]  carry
);

  // The two sign-extension constants and the rounding half, 2 * -(2^17 + 2^20 + 2^23 + 2^26) + 256
  // mod 2^28, fill free bits of the first product's rows 0 and 3.
  localparam logic [27:0] OFFSET = 28'h6dc_0100;

  // Carry-save adder: {carry, sum}
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] carry_out;
    carry_out = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_out, a ^ b ^ c};
  endfunction

  logic [27:0] negation;
  logic [55:0] level_a;
  logic [55:0] level_b;
  logic [55:0] level_c;
  logic [55:0] level_d;
  logic [55:0] level_e;
  logic [55:0] level_f;
  logic [55:0] level_g;

  // Both last negation bits at bit 9, as a two-bit sum
  assign negation = 28'({first_negative & second_negative, first_negative ^ second_negative}) << 9;

  assign level_a = compress(first_rows[27:0] | (OFFSET & 28'hffc_0000), first_rows[55:28], first_rows[83:56]);
  assign level_b = compress(first_rows[111:84] | (OFFSET & 28'h000_01ff), second_rows[27:0], second_rows[55:28]);
  assign level_c = compress(second_rows[83:56], second_rows[111:84], negation);
  assign level_d = compress(level_a[27:0], level_a[55:28], level_b[27:0]);
  assign level_e = compress(level_b[55:28], level_c[27:0], level_c[55:28]);
  assign level_f = compress(level_d[27:0], level_d[55:28], level_e[27:0]);
  assign level_g = compress(level_f[27:0], level_f[55:28], level_e[55:28]);

  assign sum = level_g[27:0];
  assign carry = level_g[55:28];

endmodule
