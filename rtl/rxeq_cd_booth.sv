// Radix-8 Booth digits of an 11-bit signed coefficient: digit i is {four, three, two, one, negative}, H = sum d_i 8^i

module rxeq_cd_booth (
  input  logic [10:0] value,
  output logic [19:0] digits
);

  logic [12:0] extended;

  assign extended = {value[10], value, 1'b0};

  // The magnitude is read from the three lower window bits, inverted for a negative digit.
  for (genvar i = 0; i < 4; i++) begin : digit
    logic       negative;
    logic [2:0] window;

    assign negative = extended[3 * i + 3];
    assign window = extended[3 * i +: 3] ^ {3{negative}};

    assign digits[5 * i] = negative;
    assign digits[5 * i + 1] = ~window[2] & (window[1] ^ window[0]);
    assign digits[5 * i + 2] = (~window[2] & window[1] & window[0]) | (window[2] & ~window[1] & ~window[0]);
    assign digits[5 * i + 3] = window[2] & (window[1] ^ window[0]);
    assign digits[5 * i + 4] = window[2] & window[1] & window[0];
  end

endmodule
