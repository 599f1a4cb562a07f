// Overlap drop and reorder of the IFFT output: y[t] and y[t+32] arrive together in cycle t, and the
// 58 kept samples y[6..63] leave in time order, two a cycle, saturated to 8 bits. Each kept sample
// has its own register, even and odd samples apart. The read starts 19 cycles after the block so
// that y[31] is in hand for the pair (y[30], y[31]), which takes it straight from the input.
// A slot of y[32..63] is always read before the next block's sample for that slot arrives.

module rxeq_ifft_reorder #(
  parameter int WIDTH = 17
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             in_first,
  input  logic [WIDTH-1:0] in_upper,
  input  logic [WIDTH-1:0] in_lower,
  output logic             out_valid,
  output logic             out_first,
  output logic [7:0]       out_sample0,
  output logic [7:0]       out_sample1
);

  localparam logic [4:0] READ_START = 5'd18;
  localparam logic [4:0] READ_LAST = 5'd28;
  localparam logic [4:0] UPPER_LAST = 5'd12;

  // Saturate to 8 bits
  logic [7:0] upper_sample;
  logic [7:0] lower_sample;

  assign upper_sample = (in_upper[WIDTH-1:7] == {(WIDTH - 7){in_upper[WIDTH-1]}}) ? in_upper[7:0] : {in_upper[WIDTH-1], {7{~in_upper[WIDTH-1]}}};
  assign lower_sample = (in_lower[WIDTH-1:7] == {(WIDTH - 7){in_lower[WIDTH-1]}}) ? in_lower[7:0] : {in_lower[WIDTH-1], {7{~in_lower[WIDTH-1]}}};

  // Write time, 32 while idle
  logic [5:0] write_count;
  logic       write_active;
  logic [4:0] write_time;

  assign write_active = in_first | ~write_count[5];
  assign write_time = in_first ? 5'd0 : write_count[4:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      write_count <= 6'd32;
    end else if (write_active) begin
      write_count <= 6'(write_time) + 6'd1;
    end
  end

  // Kept samples y[6..30] and y[32..63]
  logic [7:0] upper_even [13];
  logic [7:0] upper_odd [12];
  logic [7:0] lower_even [16];
  logic [7:0] lower_odd [16];
  logic [4:0] upper_offset;
  logic [3:0] upper_slot;
  logic [3:0] lower_slot;

  assign upper_offset = write_time - 5'd6;
  assign upper_slot = upper_offset[4:1];
  assign lower_slot = write_time[4:1];

  always_ff @(posedge clock) begin
    if (write_active && write_time >= 5'd6 && write_time <= 5'd30) begin
      if (write_time[0]) begin
        upper_odd[upper_slot] <= upper_sample;
      end else begin
        upper_even[upper_slot] <= upper_sample;
      end
    end
    if (write_active) begin
      if (write_time[0]) begin
        lower_odd[lower_slot] <= lower_sample;
      end else begin
        lower_even[lower_slot] <= lower_sample;
      end
    end
  end

  // Read sequence, pair c in cycle READ_START + 1 + c
  logic       read_start;
  logic       read_active;
  logic [4:0] read_index;
  logic [3:0] lower_index;

  assign read_start = write_active && write_time == READ_START;
  assign lower_index = 4'(read_index - UPPER_LAST - 5'd1);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_active <= 1'b0;
      read_index <= '0;
    end else begin
      read_index <= read_start ? 5'd0 : read_index + 5'd1;
      if (read_start) begin
        read_active <= 1'b1;
      end else if (read_index == READ_LAST) begin
        read_active <= 1'b0;
      end
    end
  end

  // Output pair
  logic [7:0] pair_even;
  logic [7:0] pair_odd;

  always_comb begin
    if (read_index <= UPPER_LAST) begin
      pair_even = upper_even[read_index[3:0]];
      pair_odd = (read_index == UPPER_LAST) ? upper_sample : upper_odd[read_index[3:0]];
    end else begin
      pair_even = lower_even[lower_index];
      pair_odd = lower_odd[lower_index];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= read_active;
      out_first <= read_active && read_index == 5'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (read_active) begin
      out_sample0 <= pair_even;
      out_sample1 <= pair_odd;
    end
  end

endmodule
