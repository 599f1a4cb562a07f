// Bench stand-in for rxeq_sync that models metastability: a bit whose input
// changed during the last cycle is captured on this edge or, at random, on
// the next one. Buses therefore arrive with up to a cycle of skew per bit.
module rxeq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] previous;

  always @(posedge clock) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (data_in[i] == previous[i] || $urandom % 2 == 0) begin
        stage1[i] <= data_in[i];
      end
    end
    previous <= data_in;
    stage2   <= stage1;
  end

  assign data_out = stage2;

endmodule
