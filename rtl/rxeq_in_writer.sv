// Input buffer write side, on in_clock. Beats are framed into 16-beat blocks
// by in_last and written a cycle later into the next block slot (A0, B0, A1,
// B1 in turn), and a block that ends exactly on its 16th beat is committed on
// that beat's edge through the Gray-coded block count. Any other block is
// dropped as a frame error. in_ready admits a block's first beat only when a
// slot is free and a model of the reader shows that the block's first read
// will start within 45 dsp_clk cycles, and an admitted block is never stalled.
// The model follows the reader's free count, so it holds over the range of
// clock ratios that the specification states.

module rxeq_in_writer (
  input  logic        clock,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [79:0] in_data,
  output logic        in_ready,

  output logic        write_enable_a,
  output logic        write_enable_b,
  output logic [4:0]  write_address,
  output logic [79:0] write_data,

  output logic        clear_request,
  output logic [2:0]  block_count_gray,
  output logic [2:0]  error_count_gray,
  input  logic [2:0]  free_count_gray,
  input  logic [1:0]  reader_state
);

  // Reader backlog model, in tenths of a dsp_clk cycle: an upper bound on the
  // time to the reader's next possible first read. The free count arrives too
  // late to show how far the reader has got, so the writer tracks it itself
  // and re-aligns with each step of the free count. The model drains 1.7
  // cycles an in_clk cycle, exact at 625 and 1062.5 MHz, and the error of any
  // other ratio lasts only until the next step. From a commit to
  // the first read takes at most 4 cycles: one to the first synchronizer flop,
  // one more if it goes metastable, one through the second and one to the
  // SRAM edge.
  localparam logic [9:0] IN_CYCLE = 10'd17;
  localparam logic [9:0] START_DELAY = 10'd40;
  localparam logic [9:0] READ_SPAN = 10'd320;
  localparam logic [9:0] WINDOW = 10'd450;
  localparam logic [9:0] ADMIT_AFTER_COMMIT = WINDOW + IN_CYCLE - READ_SPAN;
  localparam logic [9:0] ADMIT_WITHOUT_COMMIT = WINDOW + IN_CYCLE;

  // Read side state and free count
  logic [1:0] reader_state_synchronized;
  logic [2:0] free_count_synchronized;
  logic       reader_ack;
  logic       reader_restart;
  logic [2:0] free_count;

  rxeq_sync #(
    .WIDTH(2)
  ) u_state_sync (
    .clock   (clock),
    .data_in (reader_state),
    .data_out(reader_state_synchronized)
  );

  rxeq_sync #(
    .WIDTH(3)
  ) u_free_sync (
    .clock   (clock),
    .data_in (free_count_gray),
    .data_out(free_count_synchronized)
  );

  assign reader_ack     = reader_state_synchronized[1];
  assign reader_restart = reader_state_synchronized[0];

  assign free_count[2] = free_count_synchronized[2];
  assign free_count[1] = free_count[2] ^ free_count_synchronized[1];
  assign free_count[0] = free_count[1] ^ free_count_synchronized[0];

  // Clear handshake with the read side, for a reset of either domain. The
  // counts clear only while the read side acknowledges, on the edge that
  // withdraws the request. The read side ignores them for a cycle after it
  // sees the withdrawal, which covers the skew between the synchronizers.
  logic clear_counts;
  logic flush;
  logic run;

  assign clear_counts = clear_request & reader_ack;

  always_ff @(posedge clock) begin
    if (reset | reader_restart) begin
      clear_request <= 1'b1;
    end else if (reader_ack) begin
      clear_request <= 1'b0;
    end
  end

  assign flush = reset | clear_request;
  assign run   = ~reset & ~clear_request & ~reader_ack & ~reader_restart;

  // Framing
  logic       ready;
  logic       accept;
  logic [3:0] beat_count;
  logic       dropping;
  logic       last_beat;
  logic       commit;
  logic       frame_error;
  logic [3:0] beat_count_next;
  logic       dropping_next;
  logic       boundary_next;

  assign in_ready  = ready & ~reset;
  assign accept    = in_valid & in_ready;
  assign last_beat = beat_count == 4'd15;

  assign commit      = accept & ~dropping & in_last & last_beat;
  assign frame_error = accept & ~dropping & (in_last ^ last_beat);

  always_comb begin
    beat_count_next = beat_count;
    dropping_next   = dropping;
    if (accept) begin
      if (dropping | in_last | last_beat) begin
        beat_count_next = 4'd0;
      end else begin
        beat_count_next = beat_count + 4'd1;
      end
      dropping_next = ~in_last & (dropping | last_beat);
    end
  end

  assign boundary_next = ~dropping_next & (beat_count_next == 4'd0);

  always_ff @(posedge clock) begin
    if (flush) begin
      beat_count <= 4'd0;
      dropping   <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      dropping   <= dropping_next;
    end
  end

  // Block and error counts
  logic [2:0] block_count;
  logic [2:0] block_count_next;
  logic [2:0] error_count;
  logic [2:0] error_count_next;

  assign block_count_next = clear_counts ? 3'd0 : block_count + {2'd0, commit};
  assign error_count_next = clear_counts ? 3'd0 : error_count + {2'd0, frame_error};

  always_ff @(posedge clock) begin
    block_count      <= block_count_next;
    block_count_gray <= block_count_next ^ (block_count_next >> 1);
    error_count      <= error_count_next;
    error_count_gray <= error_count_next ^ (error_count_next >> 1);
  end

  // Reader backlog
  logic [9:0] backlog;
  logic [9:0] backlog_decayed;
  logic [9:0] backlog_started;
  logic [9:0] backlog_modelled;

  assign backlog_decayed  = (backlog > IN_CYCLE) ? backlog - IN_CYCLE : 10'd0;
  assign backlog_started  = (backlog_decayed > START_DELAY) ? backlog_decayed : START_DELAY;
  assign backlog_modelled = commit ? backlog_started + READ_SPAN : backlog_decayed;

  // Re-alignment with the reader
  // The free count steps as the reader issues a block's last read, when the
  // reader's backlog is at most one read span for each block still committed
  // plus the start delay, and at least one read span for each. The step
  // reaches the backlog register two to four in_clk cycles later, at most 7.2
  // cycles. Above the upper bound the model is cut to it, which clears the
  // pessimism of a fast dsp_clk (the fast grade) at every block. Below the
  // lower bound it has turned optimistic (an in_clk that runs fast), and it is
  // raised to the upper bound. At exactly 1.7 neither binds.
  localparam logic [10:0] STEP_LAG = 11'd72;

  logic [2:0]  free_count_seen;
  logic        free_step;
  logic [2:0]  occupied_next;
  logic [10:0] committed_span;
  logic [10:0] backlog_upper;
  logic        above_upper;
  logic        below_lower;

  always_ff @(posedge clock) begin
    free_count_seen <= free_count;
  end

  assign free_step      = free_count != free_count_seen;
  assign occupied_next  = block_count_next - free_count;
  assign committed_span = 11'(occupied_next) * 11'(READ_SPAN);
  assign backlog_upper  = committed_span + 11'(START_DELAY);
  assign above_upper    = backlog_upper < 11'(backlog_modelled);
  assign below_lower    = 11'(backlog_modelled) + STEP_LAG < committed_span;

  always_ff @(posedge clock) begin
    if (flush) begin
      backlog <= 10'd0;
    end else if (free_step && (above_upper || below_lower)) begin
      backlog <= (backlog_upper > 11'd1023) ? 10'd1023 : 10'(backlog_upper);
    end else begin
      backlog <= backlog_modelled;
    end
  end

  // Admission
  logic [2:0] occupied;
  logic       admit_after_commit;
  logic       admit_without_commit;
  logic       admit;

  assign occupied = block_count - free_count;

  assign admit_after_commit   = (backlog_started <= ADMIT_AFTER_COMMIT) & ~occupied[2] & ~(occupied[1] & occupied[0]);
  assign admit_without_commit = (backlog_decayed <= ADMIT_WITHOUT_COMMIT) & ~occupied[2];
  assign admit                = commit ? admit_after_commit : admit_without_commit;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= run & (~boundary_next | admit);
    end
  end

  // Beat register and SRAM write
  logic       write_pending;
  logic       write_pair;

  always_ff @(posedge clock) begin
    if (flush) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept & ~dropping;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      write_data    <= in_data;
      write_address <= {block_count[1], beat_count};
      write_pair    <= block_count[0];
    end
  end

  assign write_enable_a = write_pending & ~write_pair;
  assign write_enable_b = write_pending & write_pair;

endmodule
