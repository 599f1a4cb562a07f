// Register file on dsp_clock behind rxeq_axi_slave. A request is taken in the first cycle in which
// request_toggle differs from the last one seen; a register acts on that edge and answers a cycle later,
// while coefficient, bank swap and snapshot window accesses answer when their unit reports done. While
// cfg_reset is high the toggle state is held clear and no request is taken, and a unit access already
// started runs to its end with its answer dropped.

module rxeq_regs (
  input  logic        clock,
  input  logic        reset,
  input  logic        cfg_reset,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        response_toggle,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic        coef_request,
  output logic        coef_write,
  output logic [5:0]  coef_bin,
  output logic [21:0] coef_write_data,
  input  logic        coef_done,
  input  logic [21:0] coef_read_data,
  output logic        swap_request,
  input  logic        swap_done,
  input  logic        active_bank,

  output logic        ffe_adapt,
  output logic [3:0]  ffe_step,
  output logic        ffe_tap_write,
  output logic [2:0]  ffe_tap_index,
  output logic [11:0] ffe_tap_write_data,
  input  logic [83:0] ffe_taps,
  output logic        dfe_adapt,
  output logic [3:0]  dfe_step,
  output logic        dfe_tap_write,
  output logic        dfe_tap_index,
  output logic [9:0]  dfe_tap_write_data,
  input  logic [9:0]  dfe_tap1,
  input  logic [9:0]  dfe_tap2,
  input  logic        block_done,
  input  logic        frame_error,

  output logic        snapshot_arm,
  input  logic        snapshot_busy,
  input  logic        snapshot_done,
  output logic        snapshot_read_request,
  output logic [7:0]  snapshot_read_address,
  input  logic        snapshot_read_done,
  input  logic        snapshot_read_error,
  input  logic [31:0] snapshot_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5258_4551;

  // Address decode
  logic [9:0] word;
  logic       aligned;
  logic       is_id;
  logic       is_control;
  logic       is_status;
  logic       is_bank_swap;
  logic       is_snap_ctrl;
  logic       is_block_count;
  logic       is_frame_errors;
  logic       is_ffe_tap;
  logic       is_dfe_tap;
  logic       is_coef;
  logic       is_snap;

  assign word = request_address[11:2];
  assign aligned = request_address[1:0] == 2'b00;
  assign is_id = aligned & (word == 10'd0);
  assign is_control = aligned & (word == 10'd1);
  assign is_status = aligned & (word == 10'd2);
  assign is_bank_swap = aligned & (word == 10'd3);
  assign is_snap_ctrl = aligned & (word == 10'd4);
  assign is_block_count = aligned & (word == 10'd5);
  assign is_frame_errors = aligned & (word == 10'd6);
  assign is_ffe_tap = aligned & (word[9:3] == 7'd1) & (word[2:0] != 3'd7);
  assign is_dfe_tap = aligned & (word[9:1] == 9'd8);
  assign is_coef = aligned & (word[9:6] == 4'd1);
  assign is_snap = aligned & (word[9:8] == 2'd1);

  logic writable;
  logic readable;
  logic refused;

  assign writable = is_control | is_bank_swap | is_snap_ctrl | is_block_count | is_frame_errors
                  | is_ffe_tap | is_dfe_tap | is_coef;
  assign readable = writable | is_id | is_status | is_snap;
  assign refused = request_write ? (~writable | (request_strobe != 4'b1111)) : ~readable;

  // Request start
  logic request_seen;
  logic answer_now;
  logic waiting;
  logic dropped;
  logic start;
  logic start_write;
  logic start_read;
  logic unit_access;

  assign start = ~cfg_reset & ~answer_now & ~waiting & (request_toggle != request_seen);
  assign start_write = start & request_write & ~refused;
  assign start_read = start & ~request_write & ~refused;
  assign unit_access = is_coef | (is_bank_swap & request_write & request_data[0]) | is_snap;

  always_ff @(posedge clock) begin
    if (reset | cfg_reset) begin
      request_seen <= 1'b0;
    end else if (start) begin
      request_seen <= request_toggle;
    end
  end

  // Unit requests
  logic [7:0]  unit_index;
  logic [11:0] unit_data_low;
  logic [10:0] unit_data_high;

  always_ff @(posedge clock) begin
    if (start) begin
      unit_index <= word[7:0];
      unit_data_low <= request_data[11:0];
      unit_data_high <= request_data[26:16];
      coef_write <= request_write;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      coef_request <= 1'b0;
      swap_request <= 1'b0;
      snapshot_read_request <= 1'b0;
      snapshot_arm <= 1'b0;
      ffe_tap_write <= 1'b0;
      dfe_tap_write <= 1'b0;
    end else begin
      coef_request <= (start_write | start_read) & is_coef;
      swap_request <= start_write & is_bank_swap & request_data[0];
      snapshot_read_request <= start_read & is_snap;
      snapshot_arm <= start_write & is_snap_ctrl & request_data[0];
      ffe_tap_write <= start_write & is_ffe_tap;
      dfe_tap_write <= start_write & is_dfe_tap;
    end
  end

  assign coef_bin = unit_index[5:0];
  assign coef_write_data = {unit_data_high, unit_data_low[10:0]};
  assign ffe_tap_index = unit_index[2:0];
  assign ffe_tap_write_data = unit_data_low;
  assign dfe_tap_index = unit_index[0];
  assign dfe_tap_write_data = unit_data_low[9:0];
  assign snapshot_read_address = unit_index;

  // CONTROL
  always_ff @(posedge clock) begin
    if (reset) begin
      ffe_adapt <= 1'b0;
      dfe_adapt <= 1'b0;
      ffe_step <= 4'd11;
      dfe_step <= 4'd11;
    end else if (start_write & is_control) begin
      ffe_adapt <= request_data[0];
      dfe_adapt <= request_data[1];
      ffe_step <= request_data[11:8];
      dfe_step <= request_data[15:12];
    end
  end

  // Counters
  logic [31:0] block_count;
  logic [31:0] frame_errors;
  logic        clear_block_count;
  logic        clear_frame_errors;

  assign clear_block_count = start_write & is_block_count;
  assign clear_frame_errors = start_write & is_frame_errors;

  // An event in the cycle of a clearing write is counted after the clear.
  always_ff @(posedge clock) begin
    if (reset) begin
      block_count <= 32'd0;
    end else if (clear_block_count) begin
      block_count <= {31'd0, block_done};
    end else if (block_done) begin
      block_count <= block_count + 32'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_errors <= 32'd0;
    end else if (clear_frame_errors) begin
      frame_errors <= {31'd0, frame_error};
    end else if (frame_error & ~&frame_errors) begin
      frame_errors <= frame_errors + 32'd1;
    end
  end

  // Read selects for the answer cycle
  logic select_id;
  logic select_control;
  logic select_status;
  logic select_block_count;
  logic select_frame_errors;
  logic select_ffe_tap;
  logic select_dfe_tap;
  logic answer_error;

  always_ff @(posedge clock) begin
    if (reset) begin
      answer_now <= 1'b0;
    end else begin
      answer_now <= start & (refused | ~unit_access);
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      answer_error <= refused;
      select_id <= start_read & is_id;
      select_control <= start_read & is_control;
      select_status <= start_read & is_status;
      select_block_count <= start_read & is_block_count;
      select_frame_errors <= start_read & is_frame_errors;
      select_ffe_tap <= start_read & is_ffe_tap;
      select_dfe_tap <= start_read & is_dfe_tap;
    end
  end

  // Unit waits
  logic wait_coef;
  logic wait_swap;
  logic wait_snapshot;
  logic unit_answer;

  assign waiting = wait_coef | wait_swap | wait_snapshot;
  assign unit_answer = (wait_coef & coef_done) | (wait_swap & swap_done) | (wait_snapshot & snapshot_read_done);

  always_ff @(posedge clock) begin
    if (reset) begin
      wait_coef <= 1'b0;
      wait_swap <= 1'b0;
      wait_snapshot <= 1'b0;
    end else begin
      wait_coef <= ((start_write | start_read) & is_coef) | (wait_coef & ~coef_done);
      wait_swap <= (start_write & is_bank_swap & request_data[0]) | (wait_swap & ~swap_done);
      wait_snapshot <= (start_read & is_snap) | (wait_snapshot & ~snapshot_read_done);
    end
  end

  // A cfg reset during a unit access drops its answer.
  always_ff @(posedge clock) begin
    if (reset | start) begin
      dropped <= 1'b0;
    end else if (cfg_reset) begin
      dropped <= 1'b1;
    end
  end

  // Answer
  logic [31:0] control_word;
  logic [31:0] status_word;
  logic [95:0] ffe_tap_list;
  logic [11:0] ffe_tap_value;
  logic [9:0]  dfe_tap_value;
  logic [31:0] coef_word;
  logic [31:0] answer_data;
  logic        answer;

  assign control_word = {16'd0, dfe_step, ffe_step, 6'd0, dfe_adapt, ffe_adapt};
  assign status_word = {29'd0, snapshot_done, snapshot_busy, active_bank};
  assign ffe_tap_list = {12'd0, ffe_taps};
  assign ffe_tap_value = ffe_tap_list[12 * unit_index[2:0] +: 12];
  assign dfe_tap_value = unit_index[0] ? dfe_tap2 : dfe_tap1;
  assign coef_word = {{5{coef_read_data[21]}}, coef_read_data[21:11], {5{coef_read_data[10]}}, coef_read_data[10:0]};

  assign answer_data = ({32{select_id}} & IDENTIFIER)
                     | ({32{select_control}} & control_word)
                     | ({32{select_status}} & status_word)
                     | ({32{select_block_count}} & block_count)
                     | ({32{select_frame_errors}} & frame_errors)
                     | ({32{select_ffe_tap}} & {{20{ffe_tap_value[11]}}, ffe_tap_value})
                     | ({32{select_dfe_tap}} & {{22{dfe_tap_value[9]}}, dfe_tap_value})
                     | ({32{wait_coef & ~coef_write}} & coef_word)
                     | ({32{wait_snapshot & ~snapshot_read_error}} & snapshot_read_data);

  assign answer = answer_now | unit_answer;

  always_ff @(posedge clock) begin
    if (reset | cfg_reset) begin
      response_toggle <= 1'b0;
    end else if (answer & ~dropped) begin
      response_toggle <= ~response_toggle;
    end
  end

  always_ff @(posedge clock) begin
    if (answer) begin
      response_error <= answer_now ? answer_error : (wait_snapshot & snapshot_read_error);
      response_data <= answer_data;
    end
  end

endmodule
