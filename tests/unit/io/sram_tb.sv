// SRAM wrapper and model bench: random reads and writes against a reference
// array, overwrites (no OR of the old word), a read of the word written on the
// same edge (old word), and read data held while no read is enabled.
`timescale 1ns / 1ps

module sram_tb;

  int unsigned seed = 1;
  int          errors = 0;
  int          reads = 0;
  logic        clock = 1'b0;

  always #0.5 clock = ~clock;

  // Devices
  logic        rf_write_enable;
  logic [4:0]  rf_write_address;
  logic [45:0] rf_write_data;
  logic        rf_read_enable;
  logic [4:0]  rf_read_address;
  logic [45:0] rf_read_data;

  rxeq_sram_1r1w_32x46 u_regfile (
    .write_clock  (clock),
    .write_enable (rf_write_enable),
    .write_address(rf_write_address),
    .write_data   (rf_write_data),
    .read_clock   (clock),
    .read_enable  (rf_read_enable),
    .read_address (rf_read_address),
    .read_data    (rf_read_data)
  );

  logic        sp_enable;
  logic        sp_write_enable;
  logic [4:0]  sp_address;
  logic [45:0] sp_write_data;
  logic [45:0] sp_read_data;

  rxeq_sram_1p_32x46 u_single (
    .clock       (clock),
    .enable      (sp_enable),
    .write_enable(sp_write_enable),
    .address     (sp_address),
    .write_data  (sp_write_data),
    .read_data   (sp_read_data)
  );

  logic        big_enable;
  logic        big_write_enable;
  logic [7:0]  big_address;
  logic [31:0] big_write_data;
  logic [31:0] big_read_data;

  rxeq_sram_1p_256x32 u_big (
    .clock       (clock),
    .enable      (big_enable),
    .write_enable(big_write_enable),
    .address     (big_address),
    .write_data  (big_write_data),
    .read_data   (big_read_data)
  );

  // Reference contents and expected read data
  logic [45:0] rf_memory[32];
  logic [45:0] sp_memory[32];
  logic [31:0] big_memory[256];
  logic [45:0] rf_expected;
  logic [45:0] sp_expected;
  logic [31:0] big_expected;
  bit          checking = 1'b0;

  function automatic logic [45:0] random46();
    return {14'($urandom), $urandom};
  endfunction

  task automatic drive_random(input bit fill);
    rf_write_enable  = fill | ($urandom % 2 == 0);
    rf_write_address = fill ? rf_write_address + 5'd1 : 5'($urandom);
    rf_write_data    = random46();
    rf_read_enable   = ~fill & ($urandom % 3 != 0);
    rf_read_address  = ($urandom % 4 == 0) ? rf_write_address : 5'($urandom);

    sp_enable       = fill | ($urandom % 3 != 0);
    sp_write_enable = fill | ($urandom % 2 == 0);
    sp_address      = fill ? sp_address + 5'd1 : 5'($urandom);
    sp_write_data   = random46();

    big_enable       = fill | ($urandom % 3 != 0);
    big_write_enable = fill | ($urandom % 2 == 0);
    big_address      = fill ? big_address + 8'd1 : 8'($urandom);
    big_write_data   = $urandom;
  endtask

  // Reference update on the same edge as the devices
  always @(posedge clock) begin
    if (rf_read_enable) begin
      rf_expected <= rf_memory[rf_read_address];
    end
    if (rf_write_enable) begin
      rf_memory[rf_write_address] <= rf_write_data;
    end
    if (sp_enable) begin
      sp_expected <= sp_memory[sp_address];
      if (sp_write_enable) begin
        sp_memory[sp_address] <= sp_write_data;
      end
    end
    if (big_enable) begin
      big_expected <= big_memory[big_address];
      if (big_write_enable) begin
        big_memory[big_address] <= big_write_data;
      end
    end
  end

  always @(negedge clock) begin
    if (checking) begin
      reads++;
      if (rf_read_data !== rf_expected) begin
        $display("ERROR %0t: register file read %h, expected %h", $realtime, rf_read_data, rf_expected);
        errors++;
      end
      if (sp_read_data !== sp_expected) begin
        $display("ERROR %0t: 32x46 read %h, expected %h", $realtime, sp_read_data, sp_expected);
        errors++;
      end
      if (big_read_data !== big_expected) begin
        $display("ERROR %0t: 256x32 read %h, expected %h", $realtime, big_read_data, big_expected);
        errors++;
      end
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    rf_write_address = 5'd31;
    sp_address       = 5'd31;
    big_address      = 8'd255;

    // Fill every word, then read everything once
    for (int i = 0; i < 256; i++) begin
      @(posedge clock);
      #0.1;
      drive_random(1'b1);
    end
    for (int i = 0; i < 256; i++) begin
      @(posedge clock);
      #0.1;
      rf_write_enable  = 1'b0;
      rf_read_enable   = 1'b1;
      rf_read_address  = 5'(i);
      sp_write_enable  = 1'b0;
      sp_address       = 5'(i);
      big_write_enable = 1'b0;
      big_address      = 8'(i);
      if (i == 1) begin
        checking = 1'b1;
      end
    end

    // Random traffic
    for (int i = 0; i < 4000; i++) begin
      @(posedge clock);
      #0.1;
      drive_random(1'b0);
    end
    @(posedge clock);
    #0.1;
    rf_write_enable  = 1'b0;
    rf_read_enable   = 1'b0;
    sp_enable        = 1'b0;
    big_enable       = 1'b0;
    repeat (3) @(posedge clock);

    if (errors == 0) begin
      $display("sram: %0d reads checked", reads);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
