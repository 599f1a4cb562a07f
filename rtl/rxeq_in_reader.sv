// Input buffer read side, on dsp_clock. A committed block is read one SRAM
// word a cycle for 32 cycles from the cycle its commit leaves the
// synchronizer: step 4j+q reads word j (q even) or j+8 (q odd) of SRAM 0
// (q < 2) or SRAM 1 of the slot's pair. A word register and two hold
// registers turn the words into the (x[n], x[n+32]) stream, which starts
// three cycles after the first read, and the slot is freed after its last.

module rxeq_in_reader (
  input  logic        clock,
  input  logic        reset,

  input  logic        clear_request,
  input  logic [2:0]  block_count_gray,
  input  logic [2:0]  error_count_gray,
  output logic [2:0]  free_count_gray,
  output logic [1:0]  reader_state,

  output logic [3:0]  read_enable,
  output logic [4:0]  read_address,
  input  logic [45:0] read_data_a0,
  input  logic [45:0] read_data_a1,
  input  logic [45:0] read_data_b0,
  input  logic [45:0] read_data_b1,

  output logic        fft_valid,
  output logic        fft_first,
  output logic [19:0] fft_upper,
  output logic [19:0] fft_lower,
  output logic        frame_error
);

  // Write side counts and request
  logic       request;
  logic [2:0] block_count_synchronized;
  logic [2:0] error_count_synchronized;
  logic [2:0] block_count;
  logic [2:0] error_count;

  rxeq_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clock   (clock),
    .data_in (clear_request),
    .data_out(request)
  );

  rxeq_sync #(
    .WIDTH(3)
  ) u_block_sync (
    .clock   (clock),
    .data_in (block_count_gray),
    .data_out(block_count_synchronized)
  );

  rxeq_sync #(
    .WIDTH(3)
  ) u_error_sync (
    .clock   (clock),
    .data_in (error_count_gray),
    .data_out(error_count_synchronized)
  );

  assign block_count[2] = block_count_synchronized[2];
  assign block_count[1] = block_count[2] ^ block_count_synchronized[1];
  assign block_count[0] = block_count[1] ^ block_count_synchronized[0];

  assign error_count[2] = error_count_synchronized[2];
  assign error_count[1] = error_count[2] ^ error_count_synchronized[1];
  assign error_count[0] = error_count[1] ^ error_count_synchronized[0];

  // Clear handshake. The state {ack, restart} crosses to in_clock and must
  // change one bit at a time, so a reset sets restart first and clears ack
  // only once restart is 1, a cycle later.
  // A clear request is acknowledged once the current block has been read,
  // and the pointers then stay at zero until the request is withdrawn.
  logic ack;
  logic ack_reset;
  logic restart;
  logic normal;
  logic busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      restart <= 1'b1;
    end else if (ack & request) begin
      restart <= 1'b0;
    end
  end

  assign ack_reset = reset & restart;

  always_ff @(posedge clock) begin
    if (ack_reset) begin
      ack <= 1'b0;
    end else if (!reset) begin
      ack <= request & (ack | restart | ~busy);
    end
  end

  assign reader_state = {ack, restart};
  assign normal       = ~ack & ~restart;

  // One synchronizer carries both bits, so the in side could see a false state mid-change.
  // The previous state is a named register, which only the assertion reads.
  logic [1:0] reader_state_previous;

  always_ff @(posedge clock)
    reader_state_previous <= reader_state;

  reader_state_one_bit: assert property (@(posedge clock) (reader_state ^ reader_state_previous) != 2'b11)
    else $error("reader state changed in both bits at once, from %b to %b", reader_state_previous, reader_state);

  // Read sequence
  logic       issued_valid;
  logic [4:0] issued_step;
  logic [1:0] issued_slot;
  logic [2:0] start_count;
  logic       start;
  logic       read_active;
  logic [4:0] read_step;
  logic [1:0] read_slot;

  assign busy  = issued_valid & (issued_step != 5'd31);
  assign start = normal & ~request & ~busy & (block_count != start_count);

  assign read_active = busy | start;
  assign read_step   = busy ? issued_step + 5'd1 : 5'd0;
  assign read_slot   = busy ? issued_slot : start_count[1:0];

  assign read_address   = {read_slot[1], read_step[0], read_step[4:2]};
  assign read_enable[0] = read_active & ~read_slot[0] & ~read_step[1];
  assign read_enable[1] = read_active & ~read_slot[0] & read_step[1];
  assign read_enable[2] = read_active & read_slot[0] & ~read_step[1];
  assign read_enable[3] = read_active & read_slot[0] & read_step[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= read_active;
    end
  end

  always_ff @(posedge clock) begin
    issued_step <= read_step;
    issued_slot <= read_slot;
  end

  // Start and free counts
  logic [2:0] free_count;
  logic [2:0] free_count_next;

  always_ff @(posedge clock) begin
    if (reset | ~normal) begin
      start_count <= 3'd0;
    end else if (start) begin
      start_count <= start_count + 3'd1;
    end
  end

  assign free_count_next = (reset | ~normal) ? 3'd0 : free_count + {2'd0, issued_valid & (issued_step == 5'd31)};

  always_ff @(posedge clock) begin
    free_count      <= free_count_next;
    free_count_gray <= free_count_next ^ (free_count_next >> 1);
  end

  // Read data register
  logic [3:0]  read_select;
  logic [39:0] word;
  logic        word_valid;
  logic [4:0]  word_step;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_select <= 4'd0;
      word_valid  <= 1'b0;
    end else begin
      read_select <= read_enable;
      word_valid  <= issued_valid;
    end
  end

  always_ff @(posedge clock) begin
    word      <= (read_data_a0[39:0] & {40{read_select[0]}})
               | (read_data_a1[39:0] & {40{read_select[1]}})
               | (read_data_b0[39:0] & {40{read_select[2]}})
               | (read_data_b1[39:0] & {40{read_select[3]}});
    word_step <= issued_step;
  end

  // Reorder to (x[n], x[n+32])
  logic [39:0] hold_first;
  logic [19:0] hold_high;
  logic        low_half;

  always_ff @(posedge clock) begin
    if (word_valid & ~word_step[0]) begin
      hold_first <= word;
    end
    if (word_valid & word_step[0]) begin
      hold_high <= word[39:20];
    end
    low_half <= issued_valid & issued_step[0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
    end else begin
      fft_valid <= (issued_valid & (issued_step != 5'd0)) | (word_valid & (word_step == 5'd31));
      fft_first <= issued_valid & (issued_step == 5'd1);
    end
  end

  assign fft_upper = low_half ? hold_first[19:0] : hold_first[39:20];
  assign fft_lower = low_half ? word[19:0] : hold_high;

  // Frame errors
  logic [2:0] errors_reported;
  logic       error_pending;

  assign error_pending = normal & (error_count != errors_reported);

  always_ff @(posedge clock) begin
    if (reset | ~normal) begin
      errors_reported <= 3'd0;
    end else if (error_pending) begin
      errors_reported <= errors_reported + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= error_pending;
    end
  end

endmodule
