// 64-point radix-2^2 DIF FFT with two parallel paths (multi-path delay commutator), two samples a cycle.
// Six butterfly columns alternate with delay-commutators of 16, 8, 4, 2 and 1 cycles, each of which
// moves the next butterfly's pair bit onto the path bit, so pairs (x[n], x[n+32]) in natural order
// leave as bins (bitrev5(q), bitrev5(q)+32) in cycle q. The pipeline runs every cycle with a fixed
// latency of 43 cycles; each column's controls come from a phase counter restarted by its block start.

module rxeq_fft (
  input  logic        clock,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [19:0] in_upper,
  input  logic [19:0] in_lower,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_upper,
  output logic [31:0] out_lower
);

  // Block start through the pipeline
  logic        block_start;
  logic [43:1] start_delay;

  assign block_start = in_valid & in_first;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[42:1], block_start};
    end
  end

  // Phase counters, each holding the block time of the samples at its step
  logic [4:0] ring_phase;
  logic [4:0] column2_phase;
  logic [4:0] twiddle1_phase;
  logic [3:0] commutator8_phase;
  logic [2:0] commutator4_phase;
  logic [2:0] column4_phase;
  logic [2:0] twiddle2_phase;
  logic [1:0] commutator2_phase;
  logic       commutator1_phase;
  logic       column6_phase;
  logic [4:0] output_phase;

  always_ff @(posedge clock) begin
    if (reset) begin
      ring_phase <= '0;
      column2_phase <= '0;
      twiddle1_phase <= '0;
      commutator8_phase <= '0;
      commutator4_phase <= '0;
      column4_phase <= '0;
      twiddle2_phase <= '0;
      commutator2_phase <= '0;
      commutator1_phase <= 1'b0;
      column6_phase <= 1'b0;
      output_phase <= '0;
    end else begin
      ring_phase <= block_start ? '0 : ring_phase + 5'd1;
      column2_phase <= start_delay[16] ? '0 : column2_phase + 5'd1;
      twiddle1_phase <= column2_phase;
      commutator8_phase <= start_delay[20] ? '0 : commutator8_phase + 4'd1;
      commutator4_phase <= start_delay[29] ? '0 : commutator4_phase + 3'd1;
      column4_phase <= start_delay[33] ? '0 : column4_phase + 3'd1;
      twiddle2_phase <= column4_phase;
      commutator2_phase <= start_delay[37] ? '0 : commutator2_phase + 2'd1;
      commutator1_phase <= start_delay[40] ? 1'b0 : ~commutator1_phase;
      column6_phase <= commutator1_phase;
      output_phase <= start_delay[42] ? '0 : output_phase + 5'd1;
    end
  end

  // Output valid for the 32 cycles of each block
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (start_delay[42]) begin
      out_valid <= 1'b1;
    end else if (output_phase == 5'd31) begin
      out_valid <= 1'b0;
    end
  end

  assign out_first = start_delay[43];

  // Column 1: pairs n, n+32
  logic [21:0] column1_upper;
  logic [21:0] column1_lower;

  rxeq_butterfly #(
    .WIDTH (10)
  ) u_column1 (
    .clock     (clock),
    .rotate    (1'b0),
    .upper_in  (in_upper),
    .lower_in  (in_lower),
    .upper_out (column1_upper),
    .lower_out (column1_lower)
  );

  // Delay-commutator of 16 in the SRAM ring
  logic [21:0] commutator16_upper;
  logic [21:0] commutator16_lower;
  logic        ram_write_enable;
  logic [4:0]  ram_write_address;
  logic [45:0] ram_write_data;
  logic        ram_read_enable;
  logic [4:0]  ram_read_address;
  logic [45:0] ram_read_data;

  rxeq_commutator_ram #(
    .WIDTH (22)
  ) u_commutator16 (
    .clock         (clock),
    .reset         (reset),
    .swap          (ring_phase[4]),
    .upper_in      (column1_upper),
    .lower_in      (column1_lower),
    .upper_out     (commutator16_upper),
    .lower_out     (commutator16_lower),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  rxeq_sram_1r1w_32x46 u_delay_ram (
    .write_clock   (clock),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clock    (clock),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // Column 2: pairs n, n+16, lower times -j in the second half
  logic [23:0] column2_upper;
  logic [23:0] column2_lower;

  rxeq_butterfly #(
    .WIDTH (11)
  ) u_column2 (
    .clock     (clock),
    .rotate    (column2_phase[4]),
    .upper_in  (commutator16_upper),
    .lower_in  (commutator16_lower),
    .upper_out (column2_upper),
    .lower_out (column2_lower)
  );

  // Twiddles of the first group, exponent n (h + 2r) with h the block half and r the path
  logic [5:0]  twiddle1_upper_exponent;
  logic [5:0]  twiddle1_lower_exponent;
  logic [23:0] twiddle1_upper;
  logic [23:0] twiddle1_lower;

  assign twiddle1_upper_exponent = twiddle1_phase[4] ? {2'b00, twiddle1_phase[3:0]} : 6'd0;
  assign twiddle1_lower_exponent = twiddle1_phase[4] ? 6'(twiddle1_phase[3:0]) * 6'd3 : {1'b0, twiddle1_phase[3:0], 1'b0};

  rxeq_twiddle #(
    .WIDTH     (12),
    .OUT_WIDTH (12),
    .INVERSE   (1'b0)
  ) u_twiddle1_upper (
    .clock      (clock),
    .exponent   (twiddle1_upper_exponent),
    .sample_in  (column2_upper),
    .sample_out (twiddle1_upper)
  );

  rxeq_twiddle #(
    .WIDTH     (12),
    .OUT_WIDTH (12),
    .INVERSE   (1'b0)
  ) u_twiddle1_lower (
    .clock      (clock),
    .exponent   (twiddle1_lower_exponent),
    .sample_in  (column2_lower),
    .sample_out (twiddle1_lower)
  );

  // Delay-commutator of 8
  logic [23:0] commutator8_upper;
  logic [23:0] commutator8_lower;

  rxeq_commutator #(
    .WIDTH (24),
    .DEPTH (8)
  ) u_commutator8 (
    .clock     (clock),
    .swap      (commutator8_phase[3]),
    .upper_in  (twiddle1_upper),
    .lower_in  (twiddle1_lower),
    .upper_out (commutator8_upper),
    .lower_out (commutator8_lower)
  );

  // Column 3: pairs n, n+8
  logic [25:0] column3_upper;
  logic [25:0] column3_lower;

  rxeq_butterfly #(
    .WIDTH (12)
  ) u_column3 (
    .clock     (clock),
    .rotate    (1'b0),
    .upper_in  (commutator8_upper),
    .lower_in  (commutator8_lower),
    .upper_out (column3_upper),
    .lower_out (column3_lower)
  );

  // Delay-commutator of 4
  logic [25:0] commutator4_upper;
  logic [25:0] commutator4_lower;

  rxeq_commutator #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_commutator4 (
    .clock     (clock),
    .swap      (commutator4_phase[2]),
    .upper_in  (column3_upper),
    .lower_in  (column3_lower),
    .upper_out (commutator4_upper),
    .lower_out (commutator4_lower)
  );

  // Column 4: pairs n, n+4, lower times -j in odd groups of 8
  logic [27:0] column4_upper;
  logic [27:0] column4_lower;

  rxeq_butterfly #(
    .WIDTH (13)
  ) u_column4 (
    .clock     (clock),
    .rotate    (column4_phase[2]),
    .upper_in  (commutator4_upper),
    .lower_in  (commutator4_lower),
    .upper_out (column4_upper),
    .lower_out (column4_lower)
  );

  // Twiddles of the second group (16 points), exponents in 64ths of a turn
  logic [3:0]  twiddle2_upper_step;
  logic [3:0]  twiddle2_lower_step;
  logic [27:0] twiddle2_upper;
  logic [27:0] twiddle2_lower;

  assign twiddle2_upper_step = twiddle2_phase[2] ? {2'b00, twiddle2_phase[1:0]} : 4'd0;
  assign twiddle2_lower_step = twiddle2_phase[2] ? 4'(twiddle2_phase[1:0]) * 4'd3 : {1'b0, twiddle2_phase[1:0], 1'b0};

  rxeq_twiddle #(
    .WIDTH     (14),
    .OUT_WIDTH (14),
    .INVERSE   (1'b0)
  ) u_twiddle2_upper (
    .clock      (clock),
    .exponent   ({twiddle2_upper_step, 2'b00}),
    .sample_in  (column4_upper),
    .sample_out (twiddle2_upper)
  );

  rxeq_twiddle #(
    .WIDTH     (14),
    .OUT_WIDTH (14),
    .INVERSE   (1'b0)
  ) u_twiddle2_lower (
    .clock      (clock),
    .exponent   ({twiddle2_lower_step, 2'b00}),
    .sample_in  (column4_lower),
    .sample_out (twiddle2_lower)
  );

  // Delay-commutator of 2
  logic [27:0] commutator2_upper;
  logic [27:0] commutator2_lower;

  rxeq_commutator #(
    .WIDTH (28),
    .DEPTH (2)
  ) u_commutator2 (
    .clock     (clock),
    .swap      (commutator2_phase[1]),
    .upper_in  (twiddle2_upper),
    .lower_in  (twiddle2_lower),
    .upper_out (commutator2_upper),
    .lower_out (commutator2_lower)
  );

  // Column 5: pairs n, n+2
  logic [29:0] column5_upper;
  logic [29:0] column5_lower;

  rxeq_butterfly #(
    .WIDTH (14)
  ) u_column5 (
    .clock     (clock),
    .rotate    (1'b0),
    .upper_in  (commutator2_upper),
    .lower_in  (commutator2_lower),
    .upper_out (column5_upper),
    .lower_out (column5_lower)
  );

  // Delay-commutator of 1
  logic [29:0] commutator1_upper;
  logic [29:0] commutator1_lower;

  rxeq_commutator #(
    .WIDTH (30),
    .DEPTH (1)
  ) u_commutator1 (
    .clock     (clock),
    .swap      (commutator1_phase),
    .upper_in  (column5_upper),
    .lower_in  (column5_lower),
    .upper_out (commutator1_upper),
    .lower_out (commutator1_lower)
  );

  // Column 6: pairs n, n+1, lower times -j in odd pairs
  rxeq_butterfly #(
    .WIDTH (15)
  ) u_column6 (
    .clock     (clock),
    .rotate    (column6_phase),
    .upper_in  (commutator1_upper),
    .lower_in  (commutator1_lower),
    .upper_out (out_upper),
    .lower_out (out_lower)
  );

endmodule
