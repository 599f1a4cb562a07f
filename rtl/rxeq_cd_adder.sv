// 28-bit parallel-prefix adder (Sklansky), carry out dropped

module rxeq_cd_adder (
  input  logic [27:0] a,
  input  logic [27:0] b,
  output logic [27:0] sum
);

  logic [27:0] bit_propagate;
  logic [27:0] bit_generate;
  logic [27:0] group_propagate;
  logic [27:0] group_generate;

  assign bit_propagate = a ^ b;
  assign bit_generate = a & b;

  // Each level joins the upper half of every block to the last bit of its lower half.
  always_comb begin
    group_propagate = bit_propagate;
    group_generate = bit_generate;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 28; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
    end
  end

  assign sum = bit_propagate ^ {group_generate[26:0], 1'b0};

endmodule
