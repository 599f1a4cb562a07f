// Per-symbol LMS history: every symbol writes one entry, and each port's n-th read returns the
// entry of symbol n - 15, so the delay is counted in symbols whatever the gaps between blocks.
// Entry j lives at address j mod 16 and is overwritten only by symbol j + 16, which leaves the
// feedback equalizer well after both ports have read it. The first 15 reads after reset come back
// not valid, because those symbols have no source 15 symbols earlier. read_next is the entry that
// read_data will hold after the next edge, for a reader that keeps its own copies.
module rxeq_lms_history #(
  parameter int WIDTH = 13
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,

  input  logic [1:0]            read,
  output logic [1:0]            read_valid,
  output logic [1:0][WIDTH-1:0] read_data,
  output logic [1:0][WIDTH-1:0] read_next
);

  // Entries
  logic [15:0][WIDTH-1:0] entry;
  logic [3:0]             write_address;

  always_ff @(posedge clock) begin
    if (write)
      entry[write_address] <= write_data;
  end

  always_ff @(posedge clock) begin
    if (reset)
      write_address <= 4'd0;
    else if (write)
      write_address <= write_address + 4'd1;
  end

  // Read ports
  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic [3:0]       read_count;
    logic             primed;
    logic             valid;
    logic [WIDTH-1:0] data;

    always_ff @(posedge clock) begin
      if (reset) begin
        read_count <= 4'd0;
        primed <= 1'b0;
        valid <= 1'b0;
      end else begin
        valid <= read[port] & primed;
        if (read[port]) begin
          read_count <= read_count + 4'd1;
          if (read_count == 4'd14)
            primed <= 1'b1;
        end
      end
    end

    // Address n + 1 is n - 15 modulo 16
    always_ff @(posedge clock) begin
      data <= read_next[port];
    end

    assign read_next[port] = entry[read_count + 4'd1];
    assign read_valid[port] = valid;
    assign read_data[port] = data;
  end

endmodule
