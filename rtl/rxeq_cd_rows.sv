// Partial-product rows of one real product of a 16-bit sample and radix-8 Booth coefficient digits, mod 2^28.
// Row i is the selected multiple, inverted for a negative digit and with its sign bit inverted, at bit 3i;
// the sign extension this saves is a constant that the caller adds. Row i also carries the negation bit of
// row i - 1 at bit 3i - 3, and the negation bit of row 3 is an output of its own.

module rxeq_cd_rows (
  input  logic [19:0]  digits,
  input  logic [15:0]  value,
  input  logic [17:0]  triple,
  input  logic         negate,
  output logic [111:0] rows,
  output logic         last_negative
);

  logic [17:0] single;
  logic [3:0]  negative;

  assign single = {{2{value[15]}}, value};
  assign last_negative = negative[3];

  for (genvar i = 0; i < 4; i++) begin : row
    logic [17:0] multiple;
    logic [27:0] shifted;

    assign negative[i] = digits[5 * i] ^ negate;
    assign multiple = (({18{digits[5 * i + 1]}} & single)
                     | ({18{digits[5 * i + 2]}} & {single[16:0], 1'b0})
                     | ({18{digits[5 * i + 3]}} & triple)
                     | ({18{digits[5 * i + 4]}} & {single[15:0], 2'b00}))
                    ^ {18{negative[i]}};
    assign shifted = 28'({~multiple[17], multiple[16:0]}) << (3 * i);

    if (i == 0) begin : first
      assign rows[27:0] = shifted;
    end else begin : next
      assign rows[28 * i +: 28] = shifted | (28'(negative[i - 1]) << (3 * i - 3));
    end
  end

endmodule
