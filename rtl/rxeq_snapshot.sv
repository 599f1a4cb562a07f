// Snapshot of 1,024 consecutive equalizer inputs into a 256x32 single-port SRAM, four per word.
// An arm waits for the next block's first pair, then every pair of the following blocks is
// collected until 512 pairs are in. Window reads use the same SRAM port and are refused while
// a capture is pending, so the two never meet.
module rxeq_snapshot (
  input  logic        clock,
  input  logic        reset,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [7:0]  sample0,
  input  logic [7:0]  sample1,

  input  logic        arm,
  output logic        busy,
  output logic        done,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_done,
  output logic        read_error,
  output logic [31:0] read_data
);

  // Capture control
  logic        waiting;
  logic        capturing;
  logic        take;
  logic [8:0]  pair_count;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] word;

  assign take = sample_valid & (capturing | (waiting & sample_first));

  always_ff @(posedge clock) begin
    if (reset) begin
      waiting <= 1'b0;
      capturing <= 1'b0;
      pair_count <= 9'd0;
      write_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      write_pending <= take & pair_count[0] & ~arm;
      if (arm) begin
        waiting <= 1'b1;
        capturing <= 1'b0;
        pair_count <= 9'd0;
        done <= 1'b0;
      end else begin
        if (take) begin
          waiting <= 1'b0;
          capturing <= pair_count != 9'd511;
          pair_count <= pair_count + 9'd1;
        end
        if (write_pending && write_address == 8'd255)
          done <= 1'b1;
      end
    end
  end

  assign busy = waiting | capturing | write_pending;

  // Word assembly: the first pair of a word in the low half
  always_ff @(posedge clock) begin
    if (take) begin
      if (pair_count[0])
        word[31:16] <= {sample1, sample0};
      else
        word[15:0] <= {sample1, sample0};
    end
  end

  always_ff @(posedge clock) begin
    if (take && pair_count[0])
      write_address <= pair_count[8:1];
  end

  // Window reads
  logic        read_pending;
  logic        read_refused;
  logic [7:0]  read_word;
  logic        result_pending;
  logic        result_refused;
  logic [31:0] ram_read_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_refused <= 1'b0;
      result_pending <= 1'b0;
      result_refused <= 1'b0;
      read_done <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_pending <= read_request & ~busy;
      read_refused <= read_request & busy;
      result_pending <= read_pending;
      result_refused <= read_refused;
      read_done <= result_pending | result_refused;
      read_error <= result_refused;
    end
  end

  always_ff @(posedge clock) begin
    if (read_request)
      read_word <= read_address;
  end

  always_ff @(posedge clock) begin
    if (result_pending)
      read_data <= ram_read_data;
    else if (result_refused)
      read_data <= 32'd0;
  end

  // SRAM port: a pending word write, else a window read
  rxeq_sram_1p_256x32 u_ram (
    .clock        (clock),
    .enable       (write_pending | read_pending),
    .write_enable (write_pending),
    .address      (write_pending ? write_address : read_word),
    .write_data   (word),
    .read_data    (ram_read_data)
  );

endmodule
