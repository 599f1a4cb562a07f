`timescale 1ns/1ps
// Unit testbench of rxeq_axi_slave, rxeq_regs and the coefficient side of rxeq_cd_filter

module axi_regs_tb;

  // Clocks, cfg_clock rising with every second dsp_clock edge
  logic dsp_clock = 1'b0;
  logic cfg_clock = 1'b0;

  always begin
    #0.5;
    dsp_clock = ~dsp_clock;
    if (dsp_clock) begin
      cfg_clock = ~cfg_clock;
    end
  end

  // Resets come from registers, like the synchronizer outputs; tests set the requests between edges.
  logic dsp_reset = 1'b1;
  logic cfg_reset = 1'b1;
  logic dsp_reset_request = 1'b1;
  logic cfg_reset_request = 1'b1;

  always @(posedge dsp_clock) dsp_reset <= dsp_reset_request;
  always @(posedge cfg_clock) cfg_reset <= cfg_reset_request;

  // AXI master
  logic        awvalid = 1'b0;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bready = 1'b1;
  logic        arvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic        rready = 1'b1;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Slave to register file
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;

  // Register file to units
  logic        coef_request;
  logic        coef_write;
  logic [5:0]  coef_bin;
  logic [21:0] coef_write_data;
  logic        coef_done;
  logic [21:0] coef_read_data;
  logic        swap_request;
  logic        swap_done;
  logic        active_bank;
  logic        ffe_adapt;
  logic [3:0]  ffe_step;
  logic        ffe_tap_write;
  logic [2:0]  ffe_tap_index;
  logic [11:0] ffe_tap_write_data;
  logic [83:0] ffe_taps;
  logic        dfe_adapt;
  logic [3:0]  dfe_step;
  logic        dfe_tap_write;
  logic        dfe_tap_index;
  logic [9:0]  dfe_tap_write_data;
  logic [9:0]  dfe_tap1;
  logic [9:0]  dfe_tap2;
  logic        block_done = 1'b0;
  logic        frame_error = 1'b0;
  logic        snapshot_arm;
  logic        snapshot_busy = 1'b0;
  logic        snapshot_done = 1'b0;
  logic        snapshot_read_request;
  logic [7:0]  snapshot_read_address;
  logic        snapshot_read_done = 1'b0;
  logic        snapshot_read_error = 1'b0;
  logic [31:0] snapshot_read_data = '0;

  // Filter stream
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        out_valid;
  logic        out_first;
  logic [31:0] out_upper;
  logic [31:0] out_lower;

  rxeq_axi_slave u_slave (
    .clock           (cfg_clock),
    .reset           (cfg_reset),
    .dsp_reset       (dsp_reset),
    .awvalid         (awvalid),
    .awready         (awready),
    .awaddr          (awaddr),
    .wvalid          (wvalid),
    .wready          (wready),
    .wdata           (wdata),
    .wstrb           (wstrb),
    .bvalid          (bvalid),
    .bready          (bready),
    .bresp           (bresp),
    .arvalid         (arvalid),
    .arready         (arready),
    .araddr          (araddr),
    .rvalid          (rvalid),
    .rready          (rready),
    .rdata           (rdata),
    .rresp           (rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  rxeq_regs u_regs (
    .clock                 (dsp_clock),
    .reset                 (dsp_reset),
    .cfg_reset             (cfg_reset),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .request_strobe        (request_strobe),
    .response_toggle       (response_toggle),
    .response_error        (response_error),
    .response_data         (response_data),
    .coef_request          (coef_request),
    .coef_write            (coef_write),
    .coef_bin              (coef_bin),
    .coef_write_data       (coef_write_data),
    .coef_done             (coef_done),
    .coef_read_data        (coef_read_data),
    .swap_request          (swap_request),
    .swap_done             (swap_done),
    .active_bank           (active_bank),
    .ffe_adapt             (ffe_adapt),
    .ffe_step              (ffe_step),
    .ffe_tap_write         (ffe_tap_write),
    .ffe_tap_index         (ffe_tap_index),
    .ffe_tap_write_data    (ffe_tap_write_data),
    .ffe_taps              (ffe_taps),
    .dfe_adapt             (dfe_adapt),
    .dfe_step              (dfe_step),
    .dfe_tap_write         (dfe_tap_write),
    .dfe_tap_index         (dfe_tap_index),
    .dfe_tap_write_data    (dfe_tap_write_data),
    .dfe_tap1              (dfe_tap1),
    .dfe_tap2              (dfe_tap2),
    .block_done            (block_done),
    .frame_error           (frame_error),
    .snapshot_arm          (snapshot_arm),
    .snapshot_busy         (snapshot_busy),
    .snapshot_done         (snapshot_done),
    .snapshot_read_request (snapshot_read_request),
    .snapshot_read_address (snapshot_read_address),
    .snapshot_read_done    (snapshot_read_done),
    .snapshot_read_error   (snapshot_read_error),
    .snapshot_read_data    (snapshot_read_data)
  );

  // With every input sample 512 + 0j the filter output equals the coefficients it used.
  rxeq_cd_filter u_filter (
    .clock           (dsp_clock),
    .reset           (dsp_reset),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_upper        (32'h0000_0200),
    .in_lower        (32'h0000_0200),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_upper       (out_upper),
    .out_lower       (out_lower),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_bin        (coef_bin),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .swap_request    (swap_request),
    .swap_done       (swap_done),
    .active_bank     (active_bank)
  );

  // Failure count; +trace prints every access
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // Equalizer stand-ins
  logic [11:0] ffe_tap_value [7];
  logic [9:0]  dfe_tap_value [2];
  int          ffe_write_count = 0;
  int          dfe_write_count = 0;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      ffe_taps[12 * i +: 12] = ffe_tap_value[i];
    end
  end

  assign dfe_tap1 = dfe_tap_value[0];
  assign dfe_tap2 = dfe_tap_value[1];

  always @(posedge dsp_clock) begin
    if (ffe_tap_write) begin
      ffe_tap_value[ffe_tap_index] <= ffe_tap_write_data;
      ffe_write_count <= ffe_write_count + 1;
    end
    if (dfe_tap_write) begin
      dfe_tap_value[dfe_tap_index] <= dfe_tap_write_data;
      dfe_write_count <= dfe_write_count + 1;
    end
  end

  // Snapshot stand-in: answers a window read after snapshot_delay cycles, or never while snapshot_hold
  int   arm_count = 0;
  int   snapshot_read_count = 0;
  int   snapshot_delay = 2;
  logic snapshot_hold = 1'b0;
  int   snapshot_countdown = -1;
  logic [7:0] snapshot_address_seen;

  function automatic logic [31:0] snapshot_word(input logic [7:0] address);
    return {8'hA5, address, ~address, address ^ 8'h3C};
  endfunction

  always @(posedge dsp_clock) begin
    snapshot_read_done <= 1'b0;
    if (dsp_reset) begin
      snapshot_countdown <= -1;
    end else if (snapshot_read_request) begin
      snapshot_read_count <= snapshot_read_count + 1;
      snapshot_address_seen <= snapshot_read_address;
      snapshot_countdown <= snapshot_delay;
    end else if (snapshot_countdown == 0 && !snapshot_hold) begin
      snapshot_read_done <= 1'b1;
      snapshot_read_error <= snapshot_busy;
      snapshot_read_data <= snapshot_word(snapshot_address_seen);
      snapshot_countdown <= -1;
    end else if (snapshot_countdown > 0) begin
      snapshot_countdown <= snapshot_countdown - 1;
    end
    if (snapshot_arm) begin
      arm_count <= arm_count + 1;
    end
  end

  // Unit request counts
  int swap_request_count = 0;
  int swap_done_count = 0;
  int coef_request_count = 0;
  time last_swap_done_time = 0;

  always @(posedge dsp_clock) begin
    if (swap_request) swap_request_count <= swap_request_count + 1;
    if (swap_done) begin
      swap_done_count <= swap_done_count + 1;
      last_swap_done_time <= $time;
    end
    if (coef_request) coef_request_count <= coef_request_count + 1;
  end

  // Coefficient model: bank contents {im, re} and the active bank
  logic [21:0] bank_model [2][64];
  logic        model_active = 1'b0;

  function automatic logic [31:0] coef_register(input logic [21:0] value);
    return {{5{value[21]}}, value[21:11], {5{value[10]}}, value[10:0]};
  endfunction

  function automatic logic [31:0] coef_write_value(input logic [21:0] value);
    logic [31:0] noise;
    noise = $urandom;
    return {noise[31:27], value[21:11], noise[15:11], value[10:0]};
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Stream driver: blocks of 32 cycles; a dsp reset drops the rest of a block
  int blocks_sent = 0;
  int blocks_checked = 0;

  task automatic send_blocks(input int count, input int gap);
    for (int b = 0; b < count; b++) begin
      for (int q = 0; q < 32; q++) begin
        @(negedge dsp_clock);
        if (dsp_reset) begin
          in_valid = 1'b0;
          in_first = 1'b0;
          return;
        end
        in_valid = 1'b1;
        in_first = q == 0;
      end
      blocks_sent++;
      @(negedge dsp_clock);
      in_valid = 1'b0;
      in_first = 1'b0;
      repeat (gap) @(negedge dsp_clock);
    end
  endtask

  // Output check: every block carries exactly the coefficients of the bank active at its first read
  logic block_bank_queue [$];
  int   out_word = -1;
  logic out_bank;

  always @(posedge dsp_clock) begin
    if (dsp_reset) begin
      block_bank_queue.delete();
      out_word = -1;
    end else begin
      if (in_valid && in_first) begin
        block_bank_queue.push_back(active_bank);
      end
      if (out_valid) begin
        if (out_first) begin
          if (block_bank_queue.size() == 0) begin
            fail("filter output block without an input block");
          end else begin
            out_bank = block_bank_queue.pop_front();
          end
          out_word = 0;
        end
        if (out_word >= 0) begin
          if (out_upper != coef_register(bank_model[out_bank][bitrev5(5'(out_word))])
              || out_lower != coef_register(bank_model[out_bank][bitrev5(5'(out_word)) + 32])) begin
            fail($sformatf("block word %0d from bank %0d: got %h %h", out_word, out_bank, out_upper, out_lower));
          end
          out_word++;
          if (out_word == 32) begin
            blocks_checked++;
            out_word = -1;
          end
        end
      end
    end
  end

  // The swap must fall between blocks: never while a block is being read
  int stream_word = -1;

  always @(posedge dsp_clock) begin
    if (dsp_reset) begin
      stream_word = -1;
    end else begin
      if (swap_done && stream_word >= 0 && stream_word != 0) begin
        fail($sformatf("swap took effect inside a block, before word %0d", stream_word));
      end
      if (in_valid) begin
        stream_word = in_first ? 1 : stream_word + 1;
        if (stream_word == 32) stream_word = -1;
      end
    end
  end

  // Protocol checks on every cfg edge
  logic dsp_reset_seen = 1'b1;
  logic was_bvalid = 1'b0;
  logic was_bready = 1'b0;
  logic [1:0] was_bresp;
  logic was_rvalid = 1'b0;
  logic was_rready = 1'b0;
  logic [1:0] was_rresp;
  logic [31:0] was_rdata;
  logic was_cfg_reset = 1'b1;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int ready_cycles_in_reset = 0;

  always @(negedge cfg_clock) begin
    if ((cfg_reset || dsp_reset_seen) && (awready || wready || arready)) begin
      fail("ready high while a reset is seen");
      ready_cycles_in_reset++;
    end
    if (cfg_reset && (bvalid || rvalid)) fail("response valid while the cfg domain is in reset");
    if (!was_cfg_reset && !cfg_reset) begin
      if (was_bvalid && !was_bready && (!bvalid || bresp != was_bresp)) fail("B changed before its handshake");
      if (was_rvalid && !was_rready && (!rvalid || rresp != was_rresp || rdata != was_rdata)) fail("R changed before its handshake");
    end
    was_bvalid = bvalid;
    was_bready = bready;
    was_bresp = bresp;
    was_rvalid = rvalid;
    was_rready = rready;
    was_rresp = rresp;
    was_rdata = rdata;
    was_cfg_reset = cfg_reset;
  end

  always @(posedge cfg_clock) begin
    if (cfg_reset) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else begin
      if (awvalid && awready) aw_count++;
      if (wvalid && wready) w_count++;
      if (arvalid && arready) ar_count++;
      if (bvalid && bready) begin
        b_count++;
        if (b_count > aw_count || b_count > w_count) fail("B without its address and data");
      end
      if (rvalid && rready) begin
        r_count++;
        if (r_count > ar_count) fail("R without its address");
      end
      if (aw_count > b_count + 1 || w_count > b_count + 1 || ar_count > r_count + 1) begin
        fail("more than one transfer outstanding");
      end
    end
    dsp_reset_seen <= dsp_reset;
  end

  // Channel tasks decide while cfg_clock is low, where the readies and valids are stable up to the next
  // rising edge; each ends just after a falling cfg edge.
  task automatic aw_phase(input logic [11:0] address);
    if (cfg_clock) @(negedge cfg_clock);
    awvalid = 1'b1;
    awaddr = address;
    while (!awready) @(negedge cfg_clock);
    @(negedge cfg_clock);
    awvalid = 1'b0;
  endtask

  task automatic w_phase(input logic [31:0] data, input logic [3:0] strobe);
    if (cfg_clock) @(negedge cfg_clock);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    while (!wready) @(negedge cfg_clock);
    @(negedge cfg_clock);
    wvalid = 1'b0;
  endtask

  task automatic ar_phase(input logic [11:0] address);
    if (cfg_clock) @(negedge cfg_clock);
    arvalid = 1'b1;
    araddr = address;
    while (!arready) @(negedge cfg_clock);
    @(negedge cfg_clock);
    arvalid = 1'b0;
  endtask

  task automatic b_phase(output logic [1:0] response, input int stall);
    if (cfg_clock) @(negedge cfg_clock);
    if (stall > 0) begin
      bready = 1'b0;
      while (!bvalid) @(negedge cfg_clock);
      repeat (stall) @(negedge cfg_clock);
      bready = 1'b1;
    end
    while (!bvalid) @(negedge cfg_clock);
    response = bresp;
    @(negedge cfg_clock);
  endtask

  task automatic r_phase(output logic [31:0] data, output logic [1:0] response, input int stall);
    if (cfg_clock) @(negedge cfg_clock);
    if (stall > 0) begin
      rready = 1'b0;
      while (!rvalid) @(negedge cfg_clock);
      repeat (stall) @(negedge cfg_clock);
      rready = 1'b1;
    end
    while (!rvalid) @(negedge cfg_clock);
    data = rdata;
    response = rresp;
    @(negedge cfg_clock);
  endtask

  // Write orders: 0 AW and W together, 1 AW first, 2 W first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    int gap;
    gap = $urandom_range(0, 3);
    case (order)
      1: begin
        aw_phase(address);
        repeat (gap) @(negedge cfg_clock);
        w_phase(data, strobe);
      end
      2: begin
        w_phase(data, strobe);
        repeat (gap) @(negedge cfg_clock);
        aw_phase(address);
      end
      default: begin
        fork
          aw_phase(address);
          w_phase(data, strobe);
        join
      end
    endcase
    b_phase(response, $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
    if (trace) $display("%0t write %h %h %h order %0d: %0d", $time, address, data, strobe, order, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    ar_phase(address);
    r_phase(data, response, $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
    if (trace) $display("%0t read %h: %h %0d", $time, address, data, response);
  endtask

  // Checked accesses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input int order = 0, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    if (response != expected) fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != expected || data !== expected_data) begin
      fail($sformatf("read %h: %h response %0d, expected %h response %0d", address, data, response, expected_data, expected));
    end
  endtask

  task automatic write_coef(input int bin, input logic [21:0] value, input int order = 0);
    write_expect(12'h100 + 12'(4 * bin), coef_write_value(value), OKAY, order);
    bank_model[!model_active][bin] = value;
  endtask

  task automatic check_shadow();
    for (int k = 0; k < 64; k++) begin
      read_expect(12'h100 + 12'(4 * k), coef_register(bank_model[!model_active][k]), OKAY);
    end
  endtask

  task automatic swap_banks();
    write_expect(12'h00C, 32'h1, OKAY, $urandom_range(0, 2));
    model_active = !model_active;
    read_expect(12'h008, {31'd0, model_active}, OKAY);
  endtask

  // The stream check then compares every word of the bank just loaded.
  task automatic stream_check_active();
    int count_before;
    count_before = blocks_checked;
    send_blocks(1, 0);
    repeat (8) @(negedge dsp_clock);
    if (blocks_checked != count_before + 1) fail("stream block not checked");
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge cfg_clock);
  endtask

  // Reset values and plain registers
  task automatic test_reset_values();
    read_expect(12'h000, 32'h5258_4551, OKAY);
    read_expect(12'h004, 32'h0000_BB00, OKAY);
    read_expect(12'h008, 32'h0, OKAY);
    read_expect(12'h00C, 32'h0, OKAY);
    read_expect(12'h010, 32'h0, OKAY);
    read_expect(12'h014, 32'h0, OKAY);
    read_expect(12'h018, 32'h0, OKAY);
    if (ffe_adapt || dfe_adapt || ffe_step != 4'd11 || dfe_step != 4'd11) fail("CONTROL outputs after reset");
  endtask

  // Back-to-back writes to every register kind, in the three orders, each acting once
  task automatic test_every_kind();
    int ffe_before;
    int dfe_before;
    int arm_before;
    int swap_before;
    int coef_before;
    logic [31:0] value;
    logic [21:0] coefficient;
    for (int order = 0; order < 3; order++) begin
      ffe_before = ffe_write_count;
      dfe_before = dfe_write_count;
      arm_before = arm_count;
      swap_before = swap_request_count;
      coef_before = coef_request_count;
      value = $urandom;
      write_expect(12'h004, value, OKAY, order);
      for (int i = 0; i < 7; i++) begin
        write_expect(12'h020 + 12'(4 * i), 32'hABC0_0000 + 32'(i * 291 + order), OKAY, order);
      end
      write_expect(12'h040, 32'h0000_0155 + 32'(order), OKAY, order);
      write_expect(12'h044, 32'hFFFF_FE2A - 32'(order), OKAY, order);
      write_expect(12'h010, 32'h1, OKAY, order);
      write_expect(12'h010, 32'h2, OKAY, order);
      write_expect(12'h00C, 32'h1, OKAY, order);
      model_active = !model_active;
      write_expect(12'h00C, 32'hFFFF_FFFE, OKAY, order);
      write_expect(12'h014, 32'h0, OKAY, order);
      write_expect(12'h018, 32'h0, OKAY, order);
      coefficient = 22'($urandom);
      write_coef(order * 7, coefficient, order);
      repeat (4) @(negedge dsp_clock);
      if (ffe_write_count != ffe_before + 7) fail($sformatf("FFE tap writes acted %0d times", ffe_write_count - ffe_before));
      if (dfe_write_count != dfe_before + 2) fail($sformatf("DFE tap writes acted %0d times", dfe_write_count - dfe_before));
      if (arm_count != arm_before + 1) fail($sformatf("snapshot arm acted %0d times", arm_count - arm_before));
      if (swap_request_count != swap_before + 1) fail($sformatf("bank swap acted %0d times", swap_request_count - swap_before));
      if (coef_request_count != coef_before + 1) fail($sformatf("coefficient write acted %0d times", coef_request_count - coef_before));
      read_expect(12'h004, value & 32'h0000_FF03, OKAY);
      if (ffe_adapt != value[0] || dfe_adapt != value[1] || ffe_step != value[11:8] || dfe_step != value[15:12]) fail("CONTROL outputs");
      for (int i = 0; i < 7; i++) begin
        value = 32'(i * 291 + order);
        read_expect(12'h020 + 12'(4 * i), {{20{value[11]}}, value[11:0]}, OKAY);
      end
      value = 32'h0000_0155 + 32'(order);
      read_expect(12'h040, {{22{value[9]}}, value[9:0]}, OKAY);
      value = 32'hFFFF_FE2A - 32'(order);
      read_expect(12'h044, {{22{value[9]}}, value[9:0]}, OKAY);
      read_expect(12'h008, {31'd0, model_active}, OKAY);
      read_expect(12'h100 + 12'(4 * order * 7), coef_register(coefficient), OKAY);
    end
    write_expect(12'h004, 32'h0000_BB00, OKAY);
  endtask

  // Taps read back the units' current values, which adaptation changes without a write
  task automatic test_tap_readback();
    for (int i = 0; i < 7; i++) begin
      ffe_tap_value[i] = 12'($urandom);
    end
    dfe_tap_value[0] = 10'h200;
    dfe_tap_value[1] = 10'h1FF;
    for (int i = 0; i < 7; i++) begin
      read_expect(12'h020 + 12'(4 * i), {{20{ffe_tap_value[i][11]}}, ffe_tap_value[i]}, OKAY);
    end
    read_expect(12'h040, 32'hFFFF_FE00, OKAY);
    read_expect(12'h044, 32'h0000_01FF, OKAY);
  endtask

  // Error responses, with no effect
  task automatic test_errors();
    int ffe_before;
    int coef_before;
    int swap_before;
    int arm_before;
    logic [11:0] refused_writes [$] = '{12'h000, 12'h008, 12'h01C, 12'h03C, 12'h048, 12'h0FC, 12'h200,
                                        12'h3FC, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'h005, 12'h106, 12'h023};
    logic [11:0] refused_reads [$] = '{12'h01C, 12'h03C, 12'h048, 12'h0FC, 12'h200, 12'h3FC, 12'h800,
                                       12'hFFC, 12'h001, 12'h102, 12'h403, 12'h027};
    logic [3:0] strobes [$] = '{4'h0, 4'h7, 4'hE, 4'hB, 4'h1};
    ffe_before = ffe_write_count;
    coef_before = coef_request_count;
    swap_before = swap_request_count;
    arm_before = arm_count;
    foreach (refused_writes[i]) begin
      write_expect(refused_writes[i], 32'hFFFF_FFFF, SLVERR, i % 3);
    end
    foreach (refused_reads[i]) begin
      read_expect(refused_reads[i], 32'h0, SLVERR);
    end
    foreach (strobes[i]) begin
      write_expect(12'h004, 32'h0000_0003, SLVERR, i % 3, strobes[i]);
      write_expect(12'h020, 32'h0000_0123, SLVERR, i % 3, strobes[i]);
      write_expect(12'h104, 32'h0123_0456, SLVERR, i % 3, strobes[i]);
      write_expect(12'h00C, 32'h1, SLVERR, i % 3, strobes[i]);
      write_expect(12'h010, 32'h1, SLVERR, i % 3, strobes[i]);
      write_expect(12'h014, 32'h0, SLVERR, i % 3, strobes[i]);
    end
    repeat (4) @(negedge dsp_clock);
    if (ffe_write_count != ffe_before || coef_request_count != coef_before || swap_request_count != swap_before
        || arm_count != arm_before) fail("a refused write acted");
    read_expect(12'h004, 32'h0000_BB00, OKAY);
    read_expect(12'h008, {31'd0, model_active}, OKAY);
    read_expect(12'h104, coef_register(bank_model[!model_active][1]), OKAY);
  endtask

  // Snapshot window: busy refuses, otherwise the word; reads only
  task automatic test_snapshot_window();
    int count_before;
    count_before = snapshot_read_count;
    snapshot_busy = 1'b0;
    for (int w = 0; w < 256; w += 51) begin
      snapshot_delay = w % 4;
      read_expect(12'h400 + 12'(4 * w), snapshot_word(8'(w)), OKAY);
    end
    snapshot_busy = 1'b1;
    read_expect(12'h408, 32'h0, SLVERR);
    read_expect(12'h008, 32'h2 | {31'd0, model_active}, OKAY);
    snapshot_busy = 1'b0;
    snapshot_done = 1'b1;
    read_expect(12'h008, 32'h4 | {31'd0, model_active}, OKAY);
    snapshot_done = 1'b0;
    snapshot_delay = 2;
    if (snapshot_read_count != count_before + 7) fail("snapshot window reads acted more or less than once");
  endtask

  // Counters: block_done and frame_error pulses, clear on write, saturation
  task automatic pulse_counters(input int blocks, input int frames);
    for (int i = 0; i < blocks || i < frames; i++) begin
      @(negedge dsp_clock);
      block_done = i < blocks;
      frame_error = i < frames;
    end
    @(negedge dsp_clock);
    block_done = 1'b0;
    frame_error = 1'b0;
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [1:0]  response;
    write_expect(12'h014, 32'h0, OKAY);
    write_expect(12'h018, 32'h0, OKAY);
    pulse_counters(37, 5);
    read_expect(12'h014, 32'd37, OKAY);
    read_expect(12'h018, 32'd5, OKAY);
    write_expect(12'h014, 32'hFFFF_FFFF, OKAY, 1);
    read_expect(12'h014, 32'd0, OKAY);
    read_expect(12'h018, 32'd5, OKAY);
    write_expect(12'h018, 32'h1234_5678, OKAY, 2);
    read_expect(12'h018, 32'd0, OKAY);

    // An event in the clearing cycle is counted after the clear.
    fork
      write_expect(12'h014, 32'h0, OKAY);
      begin
        @(negedge dsp_clock);
        block_done = 1'b1;
        while (!u_regs.clear_block_count) @(negedge dsp_clock);
        @(negedge dsp_clock);
        block_done = 1'b0;
      end
    join
    read_expect(12'h014, 32'd1, OKAY);

    // Wrap and saturation, from values set inside
    @(negedge dsp_clock);
    u_regs.block_count = 32'hFFFF_FFFE;
    u_regs.frame_errors = 32'hFFFF_FFFD;
    pulse_counters(3, 4);
    read_expect(12'h014, 32'd1, OKAY);
    read_expect(12'h018, 32'hFFFF_FFFF, OKAY);
    write_expect(12'h018, 32'h0, OKAY);
    axi_read(12'h018, data, response);
    if (data != 0) fail("FRAME_ERRORS not cleared after saturation");
  endtask

  // Coefficient read-modify-write in storage order, frequency order and single halves
  task automatic test_coefficients();
    logic [21:0] value;
    int          order [64];

    // Storage order: both halves of word w in turn, upper first on odd words
    for (int w = 0; w < 32; w++) begin
      if (w % 2 == 1) begin
        write_coef(bitrev5(5'(w)) + 32, 22'($urandom), w % 3);
        write_coef(bitrev5(5'(w)), 22'($urandom), (w + 1) % 3);
      end else begin
        write_coef(bitrev5(5'(w)), 22'($urandom), w % 3);
        write_coef(bitrev5(5'(w)) + 32, 22'($urandom), (w + 1) % 3);
      end
    end
    check_shadow();
    swap_banks();
    stream_check_active();

    // Frequency order, descending then ascending
    for (int k = 63; k >= 0; k--) write_coef(k, 22'($urandom), k % 3);
    for (int k = 0; k < 64; k++) write_coef(k, 22'($urandom), k % 3);
    check_shadow();
    swap_banks();
    stream_check_active();

    // Single halves: each write leaves its word's other coefficient as it was
    for (int k = 0; k < 64; k++) order[k] = k;
    order.shuffle();
    for (int i = 0; i < 20; i++) begin
      value = 22'($urandom);
      write_coef(order[i], value, i % 3);
      read_expect(12'h100 + 12'(4 * (order[i] ^ 32)), coef_register(bank_model[!model_active][order[i] ^ 32]), OKAY);
      read_expect(12'h100 + 12'(4 * order[i]), coef_register(value), OKAY);
    end
    // Extremes of the field
    write_coef(3, 22'h200_400, 0);
    write_coef(35, 22'h1FF_3FF, 1);
    write_coef(4, 22'h3FF_7FF, 2);
    check_shadow();
    swap_banks();
    stream_check_active();
  endtask

  // Read and write in flight together: both answered, the read gives the old or the new value
  task automatic test_read_with_write();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [21:0] coefficient;
    for (int i = 0; i < 12; i++) begin
      old_value = 32'h0000_BB00;
      new_value = 32'($urandom) & 32'h0000_FF03;
      write_expect(12'h004, old_value, OKAY);
      fork
        axi_write(12'h004, new_value, 4'hF, i % 3, write_response);
        begin
          wait_cfg(i / 3);
          axi_read(12'h004, data, read_response);
        end
      join
      if (write_response != OKAY || read_response != OKAY) fail("read with write: response");
      if (data != old_value && data != new_value) fail($sformatf("read with write: %h", data));
    end
    for (int i = 0; i < 6; i++) begin
      coefficient = 22'($urandom);
      old_value = coef_register(bank_model[!model_active][9]);
      fork
        axi_write(12'h124, coef_write_value(coefficient), 4'hF, i % 3, write_response);
        begin
          wait_cfg(i % 2);
          axi_read(12'h124, data, read_response);
        end
      join
      bank_model[!model_active][9] = coefficient;
      if (write_response != OKAY || read_response != OKAY) fail("coefficient read with write: response");
      if (data != old_value && data != coef_register(coefficient)) fail($sformatf("coefficient read with write: %h", data));
    end
    write_expect(12'h004, 32'h0000_BB00, OKAY);
  endtask

  // Bank swap: answered at once when idle, held to the block boundary during a block
  task automatic test_swap();
    time  request_time;
    time  answer_time;
    int   done_before;
    logic [1:0] response;
    logic [31:0] data;

    // Idle
    done_before = swap_done_count;
    request_time = $time;
    write_expect(12'h00C, 32'h1, OKAY);
    model_active = !model_active;
    if ($time - request_time > 20) fail("idle swap answered late");
    if (swap_done_count != done_before + 1) fail("idle swap");

    // During a block, with a read of STATUS in flight beside it
    for (int start = 2; start < 30; start += 9) begin
      fork
        send_blocks(3, 0);
        begin
          repeat (start) @(negedge dsp_clock);
          @(negedge cfg_clock);
          request_time = $time;
          fork
            axi_write(12'h00C, 32'h1, 4'hF, start % 3, response);
            begin
              wait_cfg(1);
              axi_read(12'h008, data, response);
            end
          join
          answer_time = $time;
          model_active = !model_active;
          if (response != OKAY) fail("held swap response");
          if (last_swap_done_time < request_time || last_swap_done_time > answer_time) fail("swap answered before it took effect");
          // Writes after the answer land in the new shadow bank.
          write_coef(start, 22'($urandom), 0);
          write_coef(start + 32, 22'($urandom), 1);
        end
      join
      repeat (8) @(negedge dsp_clock);
      read_expect(12'h008, {31'd0, model_active}, OKAY);
    end
    check_shadow();
  endtask

  // dsp reset alone: readies low while it is seen, open transfers end with SLVERR, then an access in
  // the first cycle after it ends. phase 1 starts the reset on a dsp edge between cfg edges.
  task automatic dsp_reset_pulse(input int phase, input int length);
    do @(negedge dsp_clock); while (cfg_clock != (phase == 1));
    dsp_reset_request = 1'b1;
    repeat (length) @(negedge dsp_clock);
    dsp_reset_request = 1'b0;
  endtask

  // Reset on the dsp edge offset cycles after the next address handshake, which offset 0 meets
  task automatic dsp_reset_after_handshake(input int offset, input int length);
    do @(negedge dsp_clock); while (!(awvalid && awready && !cfg_clock));
    repeat (offset) @(negedge dsp_clock);
    dsp_reset_request = 1'b1;
    repeat (length) @(negedge dsp_clock);
    dsp_reset_request = 1'b0;
  endtask

  // Called while a reset is in force: waits for it to end as the slave sees it, then presents a write
  // and a read in that first cycle, which the readies must take at once.
  task automatic wait_reset_over();
    while (!(cfg_reset || dsp_reset_seen)) @(negedge cfg_clock);
    while (cfg_reset || dsp_reset_seen) @(negedge cfg_clock);
  endtask

  task automatic first_cycle_access();
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [31:0] data;
    logic [1:0]  read_response;
    value = 32'($urandom) & 32'h0000_FF03;
    wait_reset_over();
    if (request_toggle || response_toggle || u_regs.request_seen) fail("toggles not cleared by the reset");
    awvalid = 1'b1;
    awaddr = 12'h004;
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 12'h000;
    if (!awready || !wready || !arready) fail("readies not high in the first cycle after reset");
    @(negedge cfg_clock);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    fork
      b_phase(write_response, 0);
      r_phase(data, read_response, 0);
    join
    if (write_response != OKAY) fail("first write after reset refused");
    if (read_response != OKAY || data != 32'h5258_4551) fail("first read after reset");
    read_expect(12'h004, value, OKAY);
    write_expect(12'h004, 32'h0000_BB00, OKAY);
  endtask

  task automatic dsp_reset_with_access(input int phase, input int length);
    fork
      dsp_reset_pulse(phase, length);
      first_cycle_access();
    join
    model_active = 1'b0;
  endtask

  task automatic test_dsp_reset();
    int          ffe_count;
    logic [1:0]  response;
    logic [1:0]  write_response;
    logic [31:0] data;
    logic [21:0] old_value;
    logic [21:0] new_value;

    for (int phase = 0; phase < 2; phase++) begin
      // Open read waiting on the snapshot window
      snapshot_hold = 1'b1;
      fork
        begin
          axi_read(12'h40C, data, response);
          if (response != SLVERR || data != 0) fail("read open at dsp reset not refused");
        end
        begin
          wait_cfg(6);
          dsp_reset_with_access(phase, 6);
        end
      join
      snapshot_hold = 1'b0;
      read_expect(12'h004, 32'h0000_BB00, OKAY);

      // Held swap during a block
      fork
        send_blocks(2, 0);
        begin
          repeat (3) @(negedge dsp_clock);
          fork
            begin
              axi_write(12'h00C, 32'h1, 4'hF, 0, response);
              if (response != SLVERR) fail("held swap at dsp reset not refused");
            end
            begin
              wait_cfg(4);
              dsp_reset_with_access(phase, 2);
            end
          join
        end
      join
      read_expect(12'h008, 32'h0, OKAY);

      // Half-accepted write: refused once its other half arrives, with no effect
      for (int order = 1; order < 3; order++) begin
        old_value = bank_model[1][5];
        new_value = ~old_value;
        if (order == 1) aw_phase(12'h114); else w_phase(coef_write_value(new_value), 4'hF);
        fork
          dsp_reset_pulse(phase, 3);
          wait_reset_over();
        join
        model_active = 1'b0;
        if (order == 1) w_phase(coef_write_value(new_value), 4'hF); else aw_phase(12'h114);
        b_phase(response, 0);
        if (response != SLVERR) fail("half-accepted write at dsp reset not refused");
        read_expect(12'h114, coef_register(old_value), OKAY);
      end

      // Reset at every offset from a coefficient write's handshake: SLVERR unless answered count_before,
      // the old or the new value, and the next accesses normal
      for (int offset = 0; offset < 12; offset++) begin
        old_value = bank_model[1][40];
        new_value = 22'($urandom);
        fork
          axi_write(12'h1A0, coef_write_value(new_value), 4'hF, 0, response);
          dsp_reset_after_handshake(offset, 2);
        join
        wait_cfg(3);
        model_active = 1'b0;
        write_response = response;
        axi_read(12'h1A0, data, response);
        if (write_response == OKAY && data != coef_register(new_value)) fail("answered write lost at dsp reset");
        if (data == coef_register(new_value)) begin
          bank_model[1][40] = new_value;
        end else if (data != coef_register(old_value)) begin
          fail($sformatf("coefficient after reset at offset %0d: %h", offset, data));
        end
        read_expect(12'h000, 32'h5258_4551, OKAY);
        write_expect(12'h004, 32'h0000_1103, OKAY);
        read_expect(12'h004, 32'h0000_1103, OKAY);
      end
      // The same with a tap write, whose pulses are counted: at most one, and one if answered OKAY
      for (int offset = 0; offset < 12; offset++) begin
        ffe_count = ffe_write_count;
        fork
          axi_write(12'h028, 32'h0000_0100 + 32'(offset), 4'hF, 0, response);
          dsp_reset_after_handshake(offset, 2 + offset % 2);
        join
        wait_cfg(3);
        model_active = 1'b0;
        write_response = response;
        if (offset % 2 == 1) write_expect(12'h040, 32'h0, OKAY);
        repeat (4) @(negedge dsp_clock);
        if (ffe_write_count > ffe_count + 1) fail($sformatf("tap write acted %0d times at dsp reset offset %0d", ffe_write_count - ffe_count, offset));
        if (write_response == OKAY && ffe_write_count != ffe_count + 1) fail("answered tap write lost at dsp reset");
      end
      write_expect(12'h004, 32'h0000_BB00, OKAY);
    end
    check_shadow();
  endtask

  // cfg reset alone: the register file drops the answer of an access under way, and an access in the
  // first cycle after the reset is served normally
  task automatic cfg_reset_pulse(input int length);
    if (cfg_clock) @(negedge cfg_clock);
    cfg_reset_request = 1'b1;
    repeat (length) @(negedge cfg_clock);
    cfg_reset_request = 1'b0;
  endtask

  task automatic master_abort();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
  endtask

  task automatic cfg_reset_with_access(input int length);
    fork
      cfg_reset_pulse(length);
      first_cycle_access();
    join
  endtask

  task automatic test_cfg_reset();
    int          ffe_count;
    int          done_before;
    logic [21:0] old_value;
    logic [21:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;

    // Held swap: its answer is dropped, the swap still happens once
    done_before = swap_done_count;
    fork
      send_blocks(2, 0);
      begin
        repeat (4) @(negedge dsp_clock);
        @(negedge cfg_clock);
        awvalid = 1'b1;
        awaddr = 12'h00C;
        wvalid = 1'b1;
        wdata = 32'h1;
        wstrb = 4'hF;
        wait_cfg(1);
        master_abort();
        wait_cfg(3);
        cfg_reset_with_access(2);
      end
    join
    model_active = !model_active;
    repeat (8) @(negedge dsp_clock);
    if (swap_done_count != done_before + 1) fail("swap under way at cfg reset did not happen once");
    read_expect(12'h008, {31'd0, model_active}, OKAY);

    // Responses held by the master when the reset comes are withdrawn from the edge it starts.
    bready = 1'b0;
    rready = 1'b0;
    fork
      aw_phase(12'h004);
      w_phase(32'h0000_1101, 4'hF);
      ar_phase(12'h000);
    join
    while (!(bvalid && rvalid)) @(negedge cfg_clock);
    wait_cfg(2);
    fork
      cfg_reset_with_access(2);
      begin
        while (!cfg_reset) @(negedge cfg_clock);
        master_abort();
      end
    join
    read_expect(12'h004, 32'h0000_BB00, OKAY);

    // Snapshot read under way: a new request waits for it and gets its own answer
    snapshot_hold = 1'b1;
    @(negedge cfg_clock);
    arvalid = 1'b1;
    araddr = 12'h420;
    wait_cfg(1);
    master_abort();
    wait_cfg(3);
    cfg_reset_pulse(1);
    wait_cfg(1);
    fork
      read_expect(12'h018, 32'h0, OKAY);
      begin
        repeat (30) @(negedge dsp_clock);
        if (rvalid) fail("answer given while the register file waits");
        snapshot_hold = 1'b0;
      end
    join
    read_expect(12'h000, 32'h5258_4551, OKAY);

    // Reset at every offset from a coefficient write's handshake: old or new value, then normal
    for (int offset = 0; offset < 8; offset++) begin
      old_value = bank_model[!model_active][17];
      new_value = 22'($urandom);
      @(negedge cfg_clock);
      awvalid = 1'b1;
      awaddr = 12'h144;
      wvalid = 1'b1;
      wdata = coef_write_value(new_value);
      wstrb = 4'hF;
      wait_cfg(1);
      master_abort();
      repeat (offset) @(negedge dsp_clock);
      cfg_reset_with_access(1 + offset % 2);
      axi_read(12'h144, data, response);
      if (data == coef_register(new_value)) begin
        bank_model[!model_active][17] = new_value;
      end else if (data != coef_register(old_value)) begin
        fail($sformatf("coefficient after cfg reset at offset %0d: %h", offset, data));
      end
    end

    // The same with a tap write. A reset that starts on the handshake edge stops the write, one that
    // starts later lets it act, and it acts once; the extra write on odd offsets flips the toggle parity.
    for (int offset = 0; offset < 12; offset++) begin
      if (offset % 4 >= 2) write_expect(12'h044, 32'h0, OKAY);
      ffe_count = ffe_write_count;
      @(negedge cfg_clock);
      awvalid = 1'b1;
      awaddr = 12'h030;
      wvalid = 1'b1;
      wdata = 32'h0000_0200 + 32'(offset);
      wstrb = 4'hF;
      fork
        begin
          wait_cfg(1);
          master_abort();
        end
        begin
          wait_cfg(offset / 4);
          cfg_reset_with_access(1 + offset % 2);
        end
      join
      repeat (4) @(negedge dsp_clock);
      if (ffe_write_count != ffe_count + (offset < 4 ? 0 : 1)) begin
        fail($sformatf("tap write acted %0d times at cfg reset offset %0d", ffe_write_count - ffe_count, offset));
      end
    end
    check_shadow();
  endtask

  // Initial load of both banks, swap through the register
  task automatic load_banks();
    for (int k = 0; k < 64; k++) write_coef(k, 22'($urandom), k % 3);
    swap_banks();
    for (int k = 0; k < 64; k++) write_coef(k, 22'($urandom), k % 3);
    check_shadow();
    stream_check_active();
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("ERROR: watchdog"); $display("master aw %b w %b ar %b bready %b rready %b", awvalid, wvalid, arvalid, bready, rready);
    $display("slave: aw %b w %b ar %b wi %b ri %b bv %b rv %b req %b resp %b arready %b", u_slave.address_held, u_slave.data_held,
             u_slave.read_held, u_slave.write_issued, u_slave.read_issued, bvalid, rvalid, request_toggle, response_toggle, arready);
    $display("regs: seen %b answer %b waits %b%b%b dropped %b", u_regs.request_seen, u_regs.answer_now, u_regs.wait_coef,
             u_regs.wait_swap, u_regs.wait_snapshot, u_regs.dropped);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int i = 0; i < 7; i++) ffe_tap_value[i] = '0;
    dfe_tap_value[0] = '0;
    dfe_tap_value[1] = '0;
    wait_cfg(4);
    cfg_reset_request = 1'b0;
    @(negedge dsp_clock);
    dsp_reset_request = 1'b0;
    wait_cfg(3);

    $display("%0t test_reset_values", $time);
    test_reset_values();
    $display("%0t load_banks", $time);
    load_banks();
    $display("%0t test_every_kind", $time);
    test_every_kind();
    $display("%0t test_tap_readback", $time);
    test_tap_readback();
    $display("%0t test_errors", $time);
    test_errors();
    $display("%0t test_snapshot_window", $time);
    test_snapshot_window();
    $display("%0t test_counters", $time);
    test_counters();
    $display("%0t test_coefficients", $time);
    test_coefficients();
    $display("%0t test_read_with_write", $time);
    test_read_with_write();
    $display("%0t test_swap", $time);
    test_swap();
    $display("%0t test_dsp_reset", $time);
    test_dsp_reset();
    $display("%0t test_cfg_reset", $time);
    test_cfg_reset();

    wait_cfg(10);
    $display("blocks checked %0d, swaps %0d, coefficient accesses %0d", blocks_checked, swap_done_count, coef_request_count);
    if (ready_cycles_in_reset != 0) $display("ready cycles in reset %0d", ready_cycles_in_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
