// Simulation model of fakeregfile_32x46 with the LEF's signal pins.
//
// A write stores wdata_in under wmask_in. A read returns its word after the
// edge that samples it and holds it until the next read. A read and a write
// of one address on the same edge return the old word. An unknown enable or
// address corrupts the memory or the read data, so four-state runs show it.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];
  integer    i;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 32; i = i + 1) begin
        mem[i] <= {46{1'bx}};
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
