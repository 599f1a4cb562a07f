// Seven-tap half-symbol feedforward equalizer with delayed LMS.
// Kept sample pairs shift into a line, and symbol k multiplies pairs k to k+3 in the cycle after
// pair k+3 arrives. Its sum, rounded and taken modulo the precoder interval, leaves four cycles
// later for the feedback equalizer. Each tap accumulator ticks as a symbol passes the multipliers
// and adds the update of the symbol 15 before, built from that symbol's error (read from the
// feedback equalizer's history) and its samples, which are still in the older end of the line.
module rxeq_ffe (
  input  logic        clock,
  input  logic        reset,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [7:0]  sample0,
  input  logic [7:0]  sample1,

  input  logic        ffe_adapt,
  input  logic [3:0]  ffe_step,
  input  logic        dfe_adapt,
  input  logic [3:0]  dfe_step,
  input  logic        tap_write,
  input  logic [2:0]  tap_index,
  input  logic [11:0] tap_write_data,
  output logic [83:0] ffe_taps,

  output logic        history_request,
  input  logic        history_valid,
  input  logic [8:0]  history_error_next,

  output logic        equalized_valid,
  output logic        equalized_first,
  output logic        equalized_warmup,
  output logic        equalized_last,
  output logic [9:0]  equalized,
  output logic        equalized_dfe_adapt,
  output logic [3:0]  block_dfe_step
);

  // Block position
  logic [4:0] position;
  logic [4:0] pair_index;
  logic       symbol_complete;

  assign pair_index = sample_first ? 5'd0 : position;
  assign symbol_complete = sample_valid & (pair_index >= 5'd3);

  always_ff @(posedge clock) begin
    if (reset) begin
      position <= 5'd0;
      history_request <= 1'b0;
    end else begin
      if (sample_valid)
        position <= pair_index + 5'd1;
      history_request <= sample_valid & (pair_index <= 5'd25);
    end
  end

  // Sample line, newest pair first
  logic [18:0][15:0] line;

  always_ff @(posedge clock) begin
    if (sample_valid)
      line <= {line[17:0], sample1, sample0};
  end

  // Samples of the symbol at the taps (pairs k to k+3 in line[3] to line[0])
  logic [6:0][7:0] current;

  assign current = {line[0][7:0], line[1], line[2], line[3]};

  // Samples of the symbol 15 earlier, taken one cycle after pair k: from line[15] within a block,
  // from line[18] for symbols 0 to 14, whose source sits in the block before, three pairs further
  // back because of the pairs after that block's last symbol
  logic            crossing;
  logic [6:0][7:0] earlier;

  assign crossing = pair_index <= 5'd15;

  always_ff @(posedge clock) begin
    if (crossing)
      earlier <= {line[15][7:0], line[16], line[17], line[18]};
    else
      earlier <= {line[12][7:0], line[13], line[14], line[15]};
  end

  // Stage flags
  logic tap_valid;
  logic tap_first;
  logic tap_warmup;
  logic tap_last;

  always_ff @(posedge clock) begin
    if (reset)
      tap_valid <= 1'b0;
    else
      tap_valid <= symbol_complete;
  end

  always_ff @(posedge clock) begin
    tap_first <= symbol_complete & (pair_index == 5'd3);
    tap_warmup <= symbol_complete & (pair_index <= 5'd4);
    tap_last <= symbol_complete & (pair_index == 5'd28);
  end

  // Steps bound per block, so that the updates of a block's last symbols, applied in the next
  // block, keep the step that was set when they were decided
  logic [3:0] step_current;
  logic [3:0] step_previous;
  logic [3:0] update_step;

  always_ff @(posedge clock) begin
    if (reset) begin
      step_current <= 4'd0;
      step_previous <= 4'd0;
    end else if (sample_valid && sample_first) begin
      step_current <= ffe_step;
      step_previous <= step_current;
    end
  end

  // The step is given a cycle ahead of the error and samples
  assign update_step = crossing ? step_previous : step_current;

  // Adaptation bound per block like the steps. An update is applied only if both its source
  // block and the block at the taps adapt, so that updates waiting across a gap are dropped once
  // adaptation is switched off.
  logic       adapt_current;
  logic       adapt_previous;
  logic [2:0] update_adapt;

  always_ff @(posedge clock) begin
    if (reset) begin
      adapt_current <= 1'b0;
      adapt_previous <= 1'b0;
    end else if (sample_valid && sample_first) begin
      adapt_current <= ffe_adapt;
      adapt_previous <= adapt_current;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      update_adapt <= 3'd0;
    else
      update_adapt <= {update_adapt[1:0], crossing ? adapt_previous : adapt_current};
  end

  // Feedback settings of the block, taken with the FFE's and passed on with the block
  logic block_dfe_adapt;

  always_ff @(posedge clock) begin
    if (reset)
      block_dfe_adapt <= 1'b0;
    else if (sample_valid && sample_first)
      block_dfe_adapt <= dfe_adapt;
  end

  always_ff @(posedge clock) begin
    if (sample_valid && sample_first)
      block_dfe_step <= dfe_step;
  end

  // Updates of the symbol 15 earlier, ready as the symbol reaches the taps
  logic             sum_update_valid;
  logic             update_valid;
  logic [6:0][15:0] update;

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_update_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      sum_update_valid <= history_valid;
      update_valid <= sum_update_valid;
    end
  end

  // The error comes from the feedback equalizer's history a cycle early and is
  // registered here once for each lane. A single register driving all seven
  // multipliers across the unit boundary was the worst path at the fast grade
  // (run whatif_fast). Synthesis keeps the copies (flow/synth.tcl).
  logic [6:0][8:0] history_error_copy;

  always_ff @(posedge clock) begin
    history_error_copy <= {7{history_error_next}};
  end

  rxeq_lms_update #(
    .FACTOR_WIDTH (8),
    .SUM_WIDTH    (17),
    .RESULT_WIDTH (16),
    .LANES        (7)
  ) u_update (
    .clock  (clock),
    .step   (update_step),
    .error  (history_error_copy),
    .factor (earlier),
    .update (update)
  );

  logic apply_update;

  assign apply_update = tap_valid & update_valid & update_adapt[2] & adapt_current;

  // Taps
  for (genvar tap = 0; tap < 7; tap++) begin : gen_tap
    logic signed [19:0] accumulator;
    logic signed [11:0] coefficient;
    logic signed [20:0] total;
    logic [16:0]        product;

    assign coefficient = accumulator[19:8];
    assign ffe_taps[12 * tap +: 12] = coefficient;

    // Filter product, kept modulo 2^17 since only bits 16:7 of the sum are used
    always_ff @(posedge clock) begin
      product <= coefficient * signed'(current[tap]);
    end

    // Accumulator tick, superseded by a register write in the same cycle
    assign total = accumulator + 21'(signed'(update[tap]));

    always_ff @(posedge clock) begin
      if (reset)
        accumulator <= (tap == 3) ? 20'sh20000 : 20'sh00000;
      else if (tap_write && tap_index == tap)
        accumulator <= {tap_write_data, 8'h00};
      else if (apply_update) begin
        if (total[20] != total[19])
          accumulator <= total[20] ? 20'sh80000 : 20'sh7FFFF;
        else
          accumulator <= total[19:0];
      end
    end
  end

  // Sum with the rounding constant of the shift by 7
  logic [3:0][16:0] sum_first;
  logic [1:0][16:0] sum_second;
  logic [16:0]      sum_total;
  logic [2:0]       sum_valid;
  logic [2:0]       sum_first_flag;
  logic [2:0]       sum_warmup;
  logic [2:0]       sum_last;

  always_ff @(posedge clock) begin
    sum_first[0] <= gen_tap[0].product + gen_tap[1].product;
    sum_first[1] <= gen_tap[2].product + gen_tap[3].product;
    sum_first[2] <= gen_tap[4].product + gen_tap[5].product;
    sum_first[3] <= gen_tap[6].product + 17'd64;
    sum_second[0] <= sum_first[0] + sum_first[1];
    sum_second[1] <= sum_first[2] + sum_first[3];
  end

  assign sum_total = sum_second[0] + sum_second[1];

  always_ff @(posedge clock) begin
    if (reset)
      sum_valid <= 3'd0;
    else
      sum_valid <= {sum_valid[1:0], tap_valid};
  end

  always_ff @(posedge clock) begin
    sum_first_flag <= {sum_first_flag[1:0], tap_first};
    sum_warmup <= {sum_warmup[1:0], tap_warmup};
    sum_last <= {sum_last[1:0], tap_last};
  end

  // Output to the feedback equalizer
  always_ff @(posedge clock) begin
    if (reset)
      equalized_valid <= 1'b0;
    else
      equalized_valid <= sum_valid[2];
  end

  always_ff @(posedge clock) begin
    equalized_first <= sum_first_flag[2];
    equalized_warmup <= sum_warmup[2];
    equalized_last <= sum_last[2];
    equalized <= sum_total[16:7];
  end

  always_ff @(posedge clock) begin
    if (reset)
      equalized_dfe_adapt <= 1'b0;
    else if (sum_first_flag[2])
      equalized_dfe_adapt <= block_dfe_adapt;
  end

endmodule
