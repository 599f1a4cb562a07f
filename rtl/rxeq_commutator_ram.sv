// Delay-commutator of depth 16 whose two delay lines share one 32-word 1R1W SRAM used as a ring.
// Each word holds the lower input and the switched upper sample of one cycle, so one read returns
// both delayed samples. The read runs 14 words behind the write, and with the SRAM's own cycle
// and the read data register that gives exactly 16 cycles. Ports and timing match rxeq_commutator.

module rxeq_commutator_ram #(
  parameter int WIDTH = 22
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             swap,
  input  logic [WIDTH-1:0] upper_in,
  input  logic [WIDTH-1:0] lower_in,
  output logic [WIDTH-1:0] upper_out,
  output logic [WIDTH-1:0] lower_out,

  output logic             write_enable,
  output logic [4:0]       write_address,
  output logic [45:0]      write_data,
  output logic             read_enable,
  output logic [4:0]       read_address,
  input  logic [45:0]      read_data
);

  localparam int DEPTH = 16;
  localparam logic [4:0] READ_OFFSET = 5'(DEPTH - 2);

  // Ring address
  logic [4:0] address;

  always_ff @(posedge clock) begin
    if (reset) begin
      address <= '0;
    end else begin
      address <= address + 5'd1;
    end
  end

  // Read data register
  logic [WIDTH-1:0] lower_delayed;

  always_ff @(posedge clock) begin
    lower_delayed <= read_data[WIDTH-1:0];
    upper_out <= read_data[2*WIDTH-1:WIDTH];
  end

  // Switch
  logic [WIDTH-1:0] switched_upper;

  assign switched_upper = swap ? lower_delayed : upper_in;
  assign lower_out = swap ? upper_in : lower_delayed;

  // SRAM ports
  assign write_enable = 1'b1;
  assign write_address = address;
  assign write_data = {(46 - 2 * WIDTH)'(0), switched_upper, lower_in};
  assign read_enable = 1'b1;
  assign read_address = address - READ_OFFSET;

endmodule
