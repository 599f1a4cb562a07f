// Simulation model of fakeram_32x46 with the LEF's signal pins.
//
// Every enabled edge reads the addressed word, which holds until the next
// enabled edge. A write stores wd_in, and the read on that edge returns the
// old word. An unknown enable or address corrupts the memory or the read
// data, so four-state runs show it.
module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input  wire [4:0]  addr_in,
  input  wire        we_in,
  input  wire [45:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [45:0] mem [0:31];
  integer    i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (i = 0; i < 32; i = i + 1) begin
        mem[i] <= {46{1'bx}};
      end
    end
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
