`timescale 1ns/1ps
// Unit testbench of rxeq_cd_product: corner pairs and random operands against the reference model

module cd_product_tb;

  localparam int PRODUCTS = 60736;

  logic clock = 1'b0;
  always #0.5 clock = ~clock;

  logic [31:0] sample = '0;
  logic [21:0] coefficient = '0;
  logic [31:0] result;

  // All stages run every cycle; the coefficient is due one cycle after its sample.
  rxeq_cd_product dut (
    .clock           (clock),
    .sample_enable   (1'b1),
    .multiply_enable (1'b1),
    .round_enable    (1'b1),
    .sample          (sample),
    .coefficient     (coefficient),
    .result          (result)
  );

  logic [87:0] vectors [PRODUCTS];  // {sample, 2 zero bits and coefficient, result}
  string       directory;
  int          errors = 0;
  int          checked = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/cfg/filter_vectors";
    $readmemh({directory, "/products.hex"}, vectors);
  end

  initial begin
    for (int n = 0; n < PRODUCTS + 3; n++) begin
      @(negedge clock);
      if (n >= 3) begin
        if (result != vectors[n - 3][31:0]) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: X %h H %h: %h, expected %h", vectors[n - 3][87:56], vectors[n - 3][53:32], result, vectors[n - 3][31:0]);
          end
        end
        checked++;
      end
      if (n < PRODUCTS) sample = vectors[n][87:56];
      if (n >= 1 && n <= PRODUCTS) coefficient = vectors[n - 1][53:32];
    end
    $display("products checked %0d", checked);
    if (errors == 0 && checked == PRODUCTS) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
