`timescale 1ns/1ps
// Unit testbench of rxeq_cd_filter against vectors from the reference model (make_filter_vectors.py)

module cd_filter_tb;

  localparam int SETS = 3;
  localparam int BLOCKS = 12;
  localparam int LATENCY = 4;

  logic clock = 1'b0;
  always #0.5 clock = ~clock;

  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [31:0] in_upper = '0;
  logic [31:0] in_lower = '0;
  logic        out_valid;
  logic        out_first;
  logic [31:0] out_upper;
  logic [31:0] out_lower;
  logic        coef_request = 1'b0;
  logic        coef_write = 1'b0;
  logic [5:0]  coef_bin = '0;
  logic [21:0] coef_write_data = '0;
  logic        coef_done;
  logic [21:0] coef_read_data;
  logic        swap_request = 1'b0;
  logic        swap_done;
  logic        active_bank;

  rxeq_cd_filter dut (
    .clock           (clock),
    .reset           (reset),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_upper        (in_upper),
    .in_lower        (in_lower),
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

  // Vectors
  logic [21:0] bin_values [SETS * 64];
  logic [43:0] words [SETS * 32];
  logic [63:0] block_in [BLOCKS * 32];
  logic [63:0] block_out [BLOCKS * 32];
  string       directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/cfg/filter_vectors";
    $readmemh({directory, "/bins.hex"}, bin_values);
    $readmemh({directory, "/words.hex"}, words);
    $readmemh({directory, "/blocks_in.hex"}, block_in);
    $readmemh({directory, "/blocks_out.hex"}, block_out);
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR at %0t: %s", $time, text);
  endtask

  int cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  // Output check: each input cycle queues its expected output and the cycle it must appear in
  logic [63:0] expected_data [$];
  int          expected_cycle [$];
  logic        expected_first [$];
  int          outputs_checked = 0;

  always @(posedge clock) begin
    if (reset) begin
      expected_data.delete();
      expected_cycle.delete();
      expected_first.delete();
    end else if (out_valid) begin
      if (expected_data.size() == 0) begin
        fail("output without input");
      end else begin
        if (expected_cycle[0] != cycle) fail($sformatf("output in cycle %0d, expected %0d", cycle, expected_cycle[0]));
        if ({out_upper, out_lower} != expected_data[0]) begin
          fail($sformatf("output %h %h, expected %h", out_upper, out_lower, expected_data[0]));
        end
        if (out_first != expected_first[0]) fail("out_first");
        void'(expected_data.pop_front());
        void'(expected_cycle.pop_front());
        void'(expected_first.pop_front());
        outputs_checked++;
      end
    end else if (expected_cycle.size() != 0 && expected_cycle[0] <= cycle) begin
      fail("output missing");
      void'(expected_data.pop_front());
      void'(expected_cycle.pop_front());
      void'(expected_first.pop_front());
    end
  end

  // The swap must fall between blocks
  int stream_word = -1;

  always @(posedge clock) begin
    if (reset) begin
      stream_word = -1;
    end else begin
      if (swap_done && stream_word > 0) fail($sformatf("swap inside a block, before word %0d", stream_word));
      if (in_valid) begin
        stream_word = in_first ? 1 : stream_word + 1;
        if (stream_word == 32) stream_word = -1;
      end
    end
  end

  // Stream driver; swap_word >= 0 requests a swap in that cycle of the block
  task automatic send_block(input int block, input int gap, input int swap_word = -1);
    for (int q = 0; q < 32; q++) begin
      @(negedge clock);
      if (reset) break;
      in_valid = 1'b1;
      in_first = q == 0;
      {in_upper, in_lower} = block_in[block * 32 + q];
      swap_request = q == swap_word;
      expected_data.push_back(block_out[block * 32 + q]);
      expected_cycle.push_back(cycle + LATENCY);
      expected_first.push_back(q == 0);
    end
    @(negedge clock);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_upper = 32'($urandom);
    in_lower = 32'($urandom);
    swap_request = 1'b0;
    repeat (gap) @(negedge clock);
  endtask

  // Coefficient port; the request fields are scrambled after the pulse, since the filter keeps its own
  task automatic coef_access(input logic write, input int bin, input logic [21:0] data, output logic [21:0] read_data);
    @(negedge clock);
    coef_request = 1'b1;
    coef_write = write;
    coef_bin = 6'(bin);
    coef_write_data = data;
    @(negedge clock);
    coef_request = 1'b0;
    coef_write = 1'($urandom);
    coef_bin = 6'($urandom);
    coef_write_data = 22'($urandom);
    if (coef_done) fail("coefficient done too early");
    @(negedge clock);
    if (!coef_done) fail("coefficient done not two cycles after the request");
    read_data = coef_read_data;
    @(negedge clock);
    if (coef_done) fail("coefficient done longer than a cycle");
  endtask

  // Orders: 0 frequency, 1 storage (both halves of each word in turn), 2 shuffled
  task automatic load_set(input int set, input int order);
    int          bin_order [64];
    logic [21:0] unused;
    for (int i = 0; i < 64; i++) begin
      if (order == 1) begin
        bin_order[i] = {i[0], i[1], i[2], i[3], i[4], i[5]};
      end else begin
        bin_order[i] = i;
      end
    end
    if (order == 2) bin_order.shuffle();
    for (int i = 0; i < 64; i++) begin
      coef_access(1'b1, bin_order[i], bin_values[set * 64 + bin_order[i]], unused);
    end
  endtask

  task automatic check_shadow(input int set);
    logic [21:0] value;
    for (int w = 0; w < 32; w++) begin
      if (active_bank ? dut.u_coef_ram0.u_macro.mem[w][43:0] != words[set * 32 + w]
                      : dut.u_coef_ram1.u_macro.mem[w][43:0] != words[set * 32 + w]) begin
        fail($sformatf("shadow word %0d of set %0d", w, set));
      end
    end
    for (int k = 0; k < 64; k++) begin
      coef_access(1'b0, k, 22'($urandom), value);
      if (value != bin_values[set * 64 + k]) fail($sformatf("read of bin %0d: %h, expected %h", k, value, bin_values[set * 64 + k]));
    end
  endtask

  // A swap while idle takes effect on the next edge.
  task automatic idle_swap();
    logic bank;
    bank = active_bank;
    @(negedge clock);
    swap_request = 1'b1;
    @(negedge clock);
    swap_request = 1'b0;
    if (!swap_done || active_bank == bank) fail("idle swap not at once");
    @(negedge clock);
    if (swap_done) fail("swap done longer than a cycle");
  endtask

  // Single halves: a write changes its own coefficient and no other
  task automatic check_single_halves(input int set);
    logic [21:0] value;
    logic [21:0] unused;
    for (int i = 0; i < 16; i++) begin
      int bin;
      bin = $urandom_range(0, 63);
      value = 22'($urandom);
      coef_access(1'b1, bin, value, unused);
      coef_access(1'b0, bin ^ 32, 22'($urandom), unused);
      if (unused != bin_values[set * 64 + (bin ^ 32)]) fail($sformatf("write of bin %0d changed bin %0d", bin, bin ^ 32));
      coef_access(1'b0, bin, 22'($urandom), unused);
      if (unused != value) fail($sformatf("write of bin %0d lost", bin));
      coef_access(1'b1, bin, bin_values[set * 64 + bin], unused);
    end
  endtask

  initial begin
    #100000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (3) @(negedge clock);
    reset = 1'b0;
    if (active_bank != 1'b0) fail("bank 0 not active after reset");

    // Set 0 in bank 1, set 1 in bank 0
    load_set(0, 2);
    check_shadow(0);
    check_single_halves(0);
    check_shadow(0);
    idle_swap();
    load_set(1, 1);
    check_shadow(1);

    // Set 0 blocks with gaps, a swap asked in block 3 and set 1 blocks straight after it
    send_block(0, 0);
    send_block(1, 1);
    send_block(2, 0);
    send_block(3, 0, 10);
    fork
      begin
        send_block(4, 0);
        send_block(5, 3);
        send_block(6, 0);
        send_block(7, 6);
      end
      begin
        // Set 2 goes into the new shadow bank while set 1 streams.
        while (!swap_done) @(negedge clock);
        load_set(2, 0);
      end
    join
    check_shadow(2);
    idle_swap();
    send_block(8, 0);
    send_block(9, 0);
    send_block(10, 2);
    send_block(11, 0);

    // A swap asked with a block's first beat waits for the end of that block.
    send_block(8, 0, 0);
    send_block(4, 0);
    repeat (LATENCY + 2) @(negedge clock);
    if (active_bank != 1'b0) fail("bank after the last swap");

    // Reset in mid-block empties the pipeline and makes bank 0 active.
    idle_swap();
    fork
      send_block(9, 0);
      begin
        repeat (12) @(negedge clock);
        reset = 1'b1;
        repeat (2) @(negedge clock);
        if (out_valid) fail("output during reset");
        reset = 1'b0;
      end
    join
    @(negedge clock);
    if (active_bank != 1'b0 || out_valid) fail("state after reset");

    repeat (8) @(negedge clock);
    $display("outputs checked %0d", outputs_checked);
    if (outputs_checked < 14 * 32) fail("output count");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
