// Unit bench of rxeq_ffe and rxeq_dfe: replays per-cycle vectors made by eq_bench.py from the model
`timescale 1ns/1ps

module eq_tb;

  localparam int WIDTH = 176;
  localparam int DEPTH = 1 << 17;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  // Vector fields, see eq_bench.py
  logic [WIDTH-1:0] vectors [DEPTH];
  logic [WIDTH-1:0] vector;

  logic        reset;
  logic        sample_valid;
  logic        sample_first;
  logic [7:0]  sample0;
  logic [7:0]  sample1;
  logic        ffe_adapt;
  logic [3:0]  ffe_step;
  logic        dfe_adapt;
  logic [3:0]  dfe_step;
  logic        ffe_tap_write;
  logic [2:0]  ffe_tap_index;
  logic [11:0] ffe_tap_write_data;
  logic        dfe_tap_write;
  logic        dfe_tap_index;
  logic [9:0]  dfe_tap_write_data;

  // Design
  logic [83:0] ffe_taps;
  logic [9:0]  dfe_tap1;
  logic [9:0]  dfe_tap2;
  logic        history_request;
  logic        history_valid;
  logic [8:0]  history_error;
  logic        equalized_valid;
  logic        equalized_first;
  logic        equalized_warmup;
  logic        equalized_last;
  logic [9:0]  equalized;
  logic        dec_valid;
  logic [1:0]  dec_symbol;
  logic [5:0]  dec_reliability;
  logic        dec_last;
  logic        block_done;

  rxeq_ffe u_ffe (
    .clock            (clock),
    .reset            (reset),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample0          (sample0),
    .sample1          (sample1),
    .ffe_adapt        (ffe_adapt),
    .ffe_step         (ffe_step),
    .tap_write        (ffe_tap_write),
    .tap_index        (ffe_tap_index),
    .tap_write_data   (ffe_tap_write_data),
    .ffe_taps         (ffe_taps),
    .history_request  (history_request),
    .history_valid    (history_valid),
    .history_error    (history_error),
    .equalized_valid  (equalized_valid),
    .equalized_first  (equalized_first),
    .equalized_warmup (equalized_warmup),
    .equalized_last   (equalized_last),
    .equalized        (equalized)
  );

  rxeq_dfe u_dfe (
    .clock            (clock),
    .reset            (reset),
    .equalized_valid  (equalized_valid),
    .equalized_first  (equalized_first),
    .equalized_warmup (equalized_warmup),
    .equalized_last   (equalized_last),
    .equalized        (equalized),
    .history_request  (history_request),
    .history_valid    (history_valid),
    .history_error    (history_error),
    .dfe_adapt        (dfe_adapt),
    .dfe_step         (dfe_step),
    .tap_write        (dfe_tap_write),
    .tap_index        (dfe_tap_index),
    .tap_write_data   (dfe_tap_write_data),
    .dfe_tap1         (dfe_tap1),
    .dfe_tap2         (dfe_tap2),
    .dec_valid        (dec_valid),
    .dec_symbol       (dec_symbol),
    .dec_reliability  (dec_reliability),
    .dec_last         (dec_last),
    .block_done       (block_done)
  );

  // Replay
  string vector_file;
  int    cycles;
  int    errors = 0;
  int    decisions = 0;
  int    tap_checks = 0;
  int    last_pair_cycle = -1;
  int    worst_latency = 0;

  task automatic fail(input string what, input int cycle);
    errors++;
    if (errors <= 20)
      $display("mismatch at cycle %0d: %s", cycle, what);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("BENCH FAIL: +vectors and +cycles are needed");
      $finish;
    end
    if (cycles > DEPTH) begin
      $display("BENCH FAIL: %0d cycles exceed the vector memory", cycles);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      vector = vectors[cycle];

      // Registered outputs of this cycle, judged once reset has acted
      if (cycle > 0) begin
        if (vector[57] && ffe_taps !== vector[141:58])
          fail($sformatf("ffe_taps %h, expected %h", ffe_taps, vector[141:58]), cycle);
        if (vector[142] && dfe_tap2 !== vector[152:143])
          fail($sformatf("dfe_tap2 %h, expected %h", dfe_tap2, vector[152:143]), cycle);
        if (vector[153] && dfe_tap1 !== vector[163:154])
          fail($sformatf("dfe_tap1 %h, expected %h", dfe_tap1, vector[163:154]), cycle);
        tap_checks += int'(vector[57]) + int'(vector[142]) + int'(vector[153]);
        if ({dec_last, dec_reliability, dec_symbol, dec_valid} !== vector[173:164])
          fail($sformatf("decision %b %0d %0d %b, expected %b %0d %0d %b", dec_valid, dec_symbol,
                         dec_reliability, dec_last, vector[164], vector[166:165], vector[172:167],
                         vector[173]), cycle);
        if (block_done !== dec_last)
          fail("block_done differs from dec_last", cycle);
        decisions += int'(dec_valid);
        if (dec_last && last_pair_cycle >= 0 && cycle - last_pair_cycle > worst_latency)
          worst_latency = cycle - last_pair_cycle;
      end

      // Inputs of this cycle
      reset = vector[0];
      sample_valid = vector[1];
      sample_first = vector[2];
      sample0 = vector[10:3];
      sample1 = vector[18:11];
      ffe_adapt = vector[19];
      ffe_step = vector[23:20];
      dfe_adapt = vector[24];
      dfe_step = vector[28:25];
      ffe_tap_write = vector[29];
      ffe_tap_index = vector[32:30];
      ffe_tap_write_data = vector[44:33];
      dfe_tap_write = vector[45];
      dfe_tap_index = vector[46];
      dfe_tap_write_data = vector[56:47];
      if (vector[174])
        last_pair_cycle = cycle;
    end

    $display("cycles %0d, decisions %0d, tap checks %0d, mismatches %0d", cycles, decisions, tap_checks, errors);
    $display("FIGURE last_pair_to_dec_last_cycles %0d", worst_latency);
    if (errors == 0 && decisions > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
