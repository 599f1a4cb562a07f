// Behavioural stand-in for the 1R1W 32x46 SRAM wrapper, used by the transform unit benches only

module rxeq_sram_1r1w_32x46 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  logic [45:0] memory [32];

  always_ff @(posedge write_clock) begin
    if (write_enable) begin
      memory[write_address] <= write_data;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_enable) begin
      read_data <= memory[read_address];
    end
  end

endmodule
