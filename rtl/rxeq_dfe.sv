// Two-tap feedback equalizer for the precoded PAM4 signal, with modulo wrap, slicer and LMS.
// All arithmetic is modulo 2^10, so the wrap is free. The tap-2 term is subtracted for all four
// levels a stage early and picked by the decision two back; then the four tap-1 candidates are
// formed, and the loop only picks one with the previous decision. Warm-up symbols zero the terms
// they must not see, so every candidate equals the seed. The LMS history of errors and
// decisions lives here and also serves the feedforward taps.
module rxeq_dfe (
  input  logic        clock,
  input  logic        reset,

  input  logic        equalized_valid,
  input  logic        equalized_first,
  input  logic        equalized_warmup,
  input  logic        equalized_last,
  input  logic [9:0]  equalized,

  input  logic        history_request,
  output logic        history_valid,
  output logic [8:0]  history_error_next,

  input  logic        dfe_adapt,
  input  logic [3:0]  dfe_step,
  input  logic        tap_write,
  input  logic        tap_index,
  input  logic [9:0]  tap_write_data,
  output logic [9:0]  dfe_tap1,
  output logic [9:0]  dfe_tap2,

  output logic        dec_valid,
  output logic [1:0]  dec_symbol,
  output logic [5:0]  dec_reliability,
  output logic        dec_last,
  output logic        block_done
);

  logic signed [17:0] accumulator1;
  logic signed [17:0] accumulator2;
  logic [9:0]         tap1;
  logic [9:0]         tap2;

  assign tap1 = accumulator1[17:8];
  assign tap2 = accumulator2[17:8];
  assign dfe_tap1 = tap1;
  assign dfe_tap2 = tap2;

  // Stage flags
  logic [4:1] stage_valid;
  logic [4:1] stage_first;
  logic [4:1] stage_warmup;
  logic [4:1] stage_last;

  always_ff @(posedge clock) begin
    if (reset)
      stage_valid <= 4'd0;
    else
      stage_valid <= {stage_valid[3:1], equalized_valid};
  end

  always_ff @(posedge clock) begin
    stage_first <= {stage_first[3:1], equalized_first};
    stage_warmup <= {stage_warmup[3:1], equalized_warmup};
    stage_last <= {stage_last[3:1], equalized_last};
  end

  // Tap 2 read
  logic [9:0] stage1_sample;
  logic [9:0] feedback2_single;
  logic [9:0] feedback2_triple;

  always_ff @(posedge clock) begin
    stage1_sample <= equalized;
    feedback2_single <= equalized_warmup ? 10'd0 : tap2;
    feedback2_triple <= equalized_warmup ? 10'd0 : tap2 + {tap2[8:0], 1'b0};
  end

  // Tap-2 terms for levels -3, -1, +1, +3, and tap 1 read
  logic [3:0][9:0] partial;
  logic [9:0]      feedback1_single;
  logic [9:0]      feedback1_triple;

  always_ff @(posedge clock) begin
    partial[0] <= stage1_sample + feedback2_triple;
    partial[1] <= stage1_sample + feedback2_single;
    partial[2] <= stage1_sample - feedback2_single;
    partial[3] <= stage1_sample - feedback2_triple;
    feedback1_single <= stage_first[1] ? 10'd0 : tap1;
    feedback1_triple <= stage_first[1] ? 10'd0 : tap1 + {tap1[8:0], 1'b0};
  end

  // Tap-1 candidates, with the tap-2 term picked by the decision two back
  logic [1:0]      decision;
  logic [9:0]      selected;
  logic [3:0][9:0] candidate;

  assign selected = decision[1] ? (decision[0] ? partial[3] : partial[2])
                                : (decision[0] ? partial[1] : partial[0]);

  always_ff @(posedge clock) begin
    candidate[0] <= selected + feedback1_triple;
    candidate[1] <= selected + feedback1_single;
    candidate[2] <= selected - feedback1_single;
    candidate[3] <= selected - feedback1_triple;
  end

  // Decision loop: one register and one mux. The slice of v is {~v[9], v[8]}.
  logic [9:0] chosen;
  logic [7:0] decided;

  assign chosen = decision[1] ? (decision[0] ? candidate[3] : candidate[2])
                              : (decision[0] ? candidate[1] : candidate[0]);

  always_ff @(posedge clock) begin
    decision <= {~chosen[9], chosen[8]};
    decided <= chosen[7:0];
  end

  // Error and reliability: e = 128 - v[7:0], and 128 - |e| is v[7:0] or 256 - v[7:0]
  logic [1:0]        previous_decision;
  logic [1:0]        earlier_decision;
  logic signed [8:0] error;
  logic [7:0]        margin;
  logic [5:0]        reliability;

  always_ff @(posedge clock) begin
    previous_decision <= decision;
    earlier_decision <= previous_decision;
  end

  assign error = 9'sd128 - signed'({1'b0, decided});
  assign margin = decided[7] ? 8'd0 - decided : decided;
  assign reliability = margin[7] ? 6'd63 : margin[6:1];

  // Outputs
  logic sent;

  assign sent = stage_valid[4] & ~stage_warmup[4];

  always_ff @(posedge clock) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_symbol <= 2'd0;
      dec_reliability <= 6'd0;
      dec_last <= 1'b0;
    end else begin
      dec_valid <= sent;
      dec_symbol <= sent ? decision : 2'd0;
      dec_reliability <= sent ? reliability : 6'd0;
      dec_last <= stage_valid[4] & stage_last[4];
    end
  end

  assign block_done = dec_last;

  // Block parity and the feedback step bound per block, kept with each history entry so that a
  // step changed between blocks does not reach the pending updates of the block before
  logic       parity;
  logic       entry_parity;
  logic [3:0] step_even;
  logic [3:0] step_odd;

  assign entry_parity = parity ^ stage_first[4];

  always_ff @(posedge clock) begin
    if (reset) begin
      parity <= 1'b0;
      step_even <= 4'd0;
      step_odd <= 4'd0;
    end else if (stage_valid[4] && stage_first[4]) begin
      parity <= entry_parity;
      if (entry_parity)
        step_odd <= dfe_step;
      else
        step_even <= dfe_step;
    end
  end

  logic adapt_even;
  logic adapt_odd;

  always_ff @(posedge clock) begin
    if (reset) begin
      adapt_even <= 1'b0;
      adapt_odd <= 1'b0;
    end else if (stage_valid[4] && stage_first[4]) begin
      if (entry_parity)
        adapt_odd <= dfe_adapt;
      else
        adapt_even <= dfe_adapt;
    end
  end

  // LMS history: warm-up symbols store zero errors and levels, so their updates are zero
  logic [13:0]      history_entry;
  logic [1:0]       history_read_valid;
  logic [1:0][13:0] history_read_data;
  logic [1:0][13:0] history_read_next;
  logic [2:0]       request_delay;

  always_comb begin
    history_entry = {entry_parity, error, previous_decision, earlier_decision};
    if (stage_warmup[4])
      history_entry[12:0] = 13'd0;
  end

  // The feedback taps read a symbol's history three cycles after the feedforward taps
  always_ff @(posedge clock) begin
    if (reset)
      request_delay <= 3'd0;
    else
      request_delay <= {request_delay[1:0], history_request};
  end

  rxeq_lms_history #(
    .WIDTH (14)
  ) u_history (
    .clock      (clock),
    .reset      (reset),
    .write      (stage_valid[4]),
    .write_data (history_entry),
    .read       ({request_delay[2], history_request}),
    .read_valid (history_read_valid),
    .read_data  (history_read_data),
    .read_next  (history_read_next)
  );

  assign history_valid = history_read_valid[0];
  assign history_error_next = history_read_next[0][12:4];

  // Updates w = rshift(e * a, step), a = 2 * sym - 3. The entry waits a cycle behind its step.
  logic [12:0]     update_entry;
  logic [1:0][2:0] level;
  logic [3:0]      update_step;
  logic [1:0][9:0] update;
  logic [9:0]      update1_delayed;
  logic            entry_valid;
  logic            sum_valid;
  logic            update2_valid;
  logic            update1_valid;

  assign update_step = history_read_data[1][13] ? step_odd : step_even;

  // Source block's adaptation, kept in step with the updates
  logic [3:0] update_adapt;

  always_ff @(posedge clock) begin
    if (reset)
      update_adapt <= 4'd0;
    else
      update_adapt <= {update_adapt[2:0], history_read_data[1][13] ? adapt_odd : adapt_even};
  end

  always_ff @(posedge clock) begin
    update_entry <= history_read_data[1][12:0];
  end

  assign level[0] = {~update_entry[3], update_entry[2], 1'b1};
  assign level[1] = {~update_entry[1], update_entry[0], 1'b1};

  rxeq_lms_update #(
    .FACTOR_WIDTH (3),
    .SUM_WIDTH    (16),
    .RESULT_WIDTH (10),
    .LANES        (2)
  ) u_update (
    .clock  (clock),
    .step   (update_step),
    .error  ({2{update_entry[12:4]}}),
    .factor (level),
    .update (update)
  );

  always_ff @(posedge clock) begin
    update1_delayed <= update[0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= 1'b0;
      sum_valid <= 1'b0;
      update2_valid <= 1'b0;
      update1_valid <= 1'b0;
    end else begin
      entry_valid <= history_read_valid[1];
      sum_valid <= entry_valid;
      update2_valid <= sum_valid;
      update1_valid <= update2_valid;
    end
  end

  // Tap ticks: tap 2 as a symbol enters, tap 1 a stage later, each superseded by a register write
  logic signed [18:0] difference1;
  logic signed [18:0] difference2;

  assign difference1 = accumulator1 - 19'(signed'(update1_delayed));
  assign difference2 = accumulator2 - 19'(signed'(update[1]));

  always_ff @(posedge clock) begin
    if (reset)
      accumulator2 <= 18'sd0;
    else if (tap_write && tap_index)
      accumulator2 <= {tap_write_data, 8'h00};
    else if (equalized_valid && dfe_adapt && update_adapt[2] && update2_valid) begin
      if (difference2[18] != difference2[17])
        accumulator2 <= difference2[18] ? 18'sh20000 : 18'sh1FFFF;
      else
        accumulator2 <= difference2[17:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      accumulator1 <= 18'sd0;
    else if (tap_write && !tap_index)
      accumulator1 <= {tap_write_data, 8'h00};
    else if (stage_valid[1] && dfe_adapt && update_adapt[3] && update1_valid) begin
      if (difference1[18] != difference1[17])
        accumulator1 <= difference1[18] ? 18'sh20000 : 18'sh1FFFF;
      else
        accumulator1 <= difference1[17:0];
    end
  end

endmodule
