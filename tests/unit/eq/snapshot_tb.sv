// Unit bench of rxeq_snapshot: replays per-cycle vectors made by eq_bench.py from the model
`timescale 1ns/1ps

module snapshot_tb;

  localparam int WIDTH = 68;
  localparam int DEPTH = 1 << 14;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [WIDTH-1:0] vectors [DEPTH];
  logic [WIDTH-1:0] vector;

  logic        reset;
  logic        sample_valid;
  logic        sample_first;
  logic [7:0]  sample0;
  logic [7:0]  sample1;
  logic        arm;
  logic        busy;
  logic        done;
  logic        read_request;
  logic [7:0]  read_address;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;

  rxeq_snapshot u_snapshot (
    .clock        (clock),
    .reset        (reset),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample0      (sample0),
    .sample1      (sample1),
    .arm          (arm),
    .busy         (busy),
    .done         (done),
    .read_request (read_request),
    .read_address (read_address),
    .read_done    (read_done),
    .read_error   (read_error),
    .read_data    (read_data)
  );

  string vector_file;
  int    cycles;
  int    errors = 0;
  int    reads = 0;
  int    refused = 0;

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

      if (cycle > 0) begin
        if (busy !== vector[29] || done !== vector[30])
          fail($sformatf("busy %b done %b, expected %b %b", busy, done, vector[29], vector[30]), cycle);
        if (read_done !== vector[31] || read_error !== vector[32])
          fail($sformatf("read_done %b read_error %b, expected %b %b", read_done, read_error,
                         vector[31], vector[32]), cycle);
        if (vector[33] && read_data !== vector[65:34])
          fail($sformatf("read_data %h, expected %h", read_data, vector[65:34]), cycle);
      end
      reads += int'(read_done);
      refused += int'(read_error);

      reset = vector[0];
      sample_valid = vector[1];
      sample_first = vector[2];
      sample0 = vector[10:3];
      sample1 = vector[18:11];
      arm = vector[19];
      read_request = vector[20];
      read_address = vector[28:21];
    end

    $display("cycles %0d, reads %0d, refused %0d, mismatches %0d", cycles, reads, refused, errors);
    if (errors == 0 && reads > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
