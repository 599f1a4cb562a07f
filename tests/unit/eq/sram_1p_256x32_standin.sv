// Behavioural stand-in for the single-port 256x32 SRAM wrapper, for the unit benches only

module rxeq_sram_1p_256x32 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] memory [256];

  always_ff @(posedge clock) begin
    if (enable) begin
      if (write_enable)
        memory[address] <= write_data;
      else
        read_data <= memory[address];
    end
  end

endmodule
