// Simulation model of fakeram7_256x32 with the LEF's signal pins.
//
// Every enabled edge reads the addressed word, which holds until the next
// enabled edge. A write stores wd_in, and the read on that edge returns the
// old word. An unknown enable or address corrupts the memory or the read
// data, so four-state runs show it.
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];
  integer    i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {32{1'bx}};
      end
    end
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
