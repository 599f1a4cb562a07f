// 64-point radix-2^2 IFFT that mirrors rxeq_fft: it takes the bins in the FFT's output order, two a
// cycle, and runs the butterfly columns in reverse with delay-commutators of 1, 2, 4, 8 and 16 cycles,
// halving at every butterfly, so that the last column delivers y[t] and y[t+32] in cycle t.
// From the column before the 16-cycle commutator on only the real parts are kept. The reorder then
// drops the overlap and sends the kept samples in time order; the first pair leaves 65 cycles after
// the block's first input.

module rxeq_ifft (
  input  logic        clock,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_upper,
  input  logic [31:0] in_lower,
  output logic        out_valid,
  output logic        out_first,
  output logic [7:0]  out_sample0,
  output logic [7:0]  out_sample1
);

  // Block start through the pipeline
  logic        block_start;
  logic [45:1] start_delay;

  assign block_start = in_valid & in_first;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[44:1], block_start};
    end
  end

  // Phase counters, each holding the block time of the samples at its step
  logic       input_odd;
  logic       column1_phase;
  logic       commutator1_phase;
  logic [2:0] twiddle1_phase;
  logic [1:0] commutator2_phase;
  logic [2:0] column3_phase;
  logic       commutator4_phase;
  logic [4:0] twiddle2_phase;
  logic [3:0] commutator8_phase;
  logic [4:0] column5_phase;
  logic       commutator16_phase;

  assign column1_phase = block_start ? 1'b0 : input_odd;

  always_ff @(posedge clock) begin
    if (reset) begin
      input_odd <= 1'b0;
      commutator1_phase <= 1'b0;
      twiddle1_phase <= '0;
      commutator2_phase <= '0;
      column3_phase <= '0;
      commutator4_phase <= 1'b0;
      twiddle2_phase <= '0;
      commutator8_phase <= '0;
      column5_phase <= '0;
      commutator16_phase <= 1'b0;
    end else begin
      input_odd <= ~column1_phase;
      commutator1_phase <= column1_phase;
      twiddle1_phase <= start_delay[2] ? '0 : twiddle1_phase + 3'd1;
      commutator2_phase <= start_delay[6] ? '0 : commutator2_phase + 2'd1;
      column3_phase <= start_delay[8] ? '0 : column3_phase + 3'd1;
      commutator4_phase <= column3_phase[2];
      twiddle2_phase <= start_delay[14] ? '0 : twiddle2_phase + 5'd1;
      commutator8_phase <= start_delay[18] ? '0 : commutator8_phase + 4'd1;
      column5_phase <= start_delay[26] ? '0 : column5_phase + 5'd1;
      commutator16_phase <= column5_phase[4];
    end
  end

  // Column 1: pairs 2q, 2q+1, difference times +j in odd cycles
  logic [33:0] column1_in_upper;
  logic [33:0] column1_in_lower;
  logic [33:0] column1_upper;
  logic [33:0] column1_lower;

  assign column1_in_upper = {in_upper[31], in_upper[31:16], in_upper[15], in_upper[15:0]};
  assign column1_in_lower = {in_lower[31], in_lower[31:16], in_lower[15], in_lower[15:0]};

  rxeq_butterfly_inverse #(
    .WIDTH (17)
  ) u_column1 (
    .clock     (clock),
    .rotate    (column1_phase),
    .upper_in  (column1_in_upper),
    .lower_in  (column1_in_lower),
    .upper_out (column1_upper),
    .lower_out (column1_lower)
  );

  // Delay-commutator of 1
  logic [33:0] commutator1_upper;
  logic [33:0] commutator1_lower;

  rxeq_commutator #(
    .WIDTH (34),
    .DEPTH (1)
  ) u_commutator1 (
    .clock     (clock),
    .swap      (commutator1_phase),
    .upper_in  (column1_upper),
    .lower_in  (column1_lower),
    .upper_out (commutator1_upper),
    .lower_out (commutator1_lower)
  );

  // Column 2: pairs n, n+2
  logic [33:0] column2_upper;
  logic [33:0] column2_lower;

  rxeq_butterfly_inverse #(
    .WIDTH (17)
  ) u_column2 (
    .clock     (clock),
    .rotate    (1'b0),
    .upper_in  (commutator1_upper),
    .lower_in  (commutator1_lower),
    .upper_out (column2_upper),
    .lower_out (column2_lower)
  );

  // Twiddles of the 16-point groups, exponent n (h + 2r) with n = 2 * path + time bit 0
  logic [1:0]  twiddle1_factor;
  logic [3:0]  twiddle1_upper_step;
  logic [3:0]  twiddle1_lower_step;
  logic [31:0] twiddle1_upper;
  logic [31:0] twiddle1_lower;

  assign twiddle1_factor = {twiddle1_phase[1], twiddle1_phase[2]};
  assign twiddle1_upper_step = twiddle1_phase[0] ? {2'b00, twiddle1_factor} : 4'd0;
  assign twiddle1_lower_step = twiddle1_phase[0] ? 4'(twiddle1_factor) * 4'd3 : {1'b0, twiddle1_factor, 1'b0};

  rxeq_twiddle #(
    .WIDTH     (17),
    .OUT_WIDTH (16),
    .INVERSE   (1'b1)
  ) u_twiddle1_upper (
    .clock      (clock),
    .exponent   ({twiddle1_upper_step, 2'b00}),
    .sample_in  (column2_upper),
    .sample_out (twiddle1_upper)
  );

  rxeq_twiddle #(
    .WIDTH     (17),
    .OUT_WIDTH (16),
    .INVERSE   (1'b1)
  ) u_twiddle1_lower (
    .clock      (clock),
    .exponent   ({twiddle1_lower_step, 2'b00}),
    .sample_in  (column2_lower),
    .sample_out (twiddle1_lower)
  );

  // Delay-commutator of 2
  logic [31:0] commutator2_upper;
  logic [31:0] commutator2_lower;

  rxeq_commutator #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_commutator2 (
    .clock     (clock),
    .swap      (commutator2_phase[1]),
    .upper_in  (twiddle1_upper),
    .lower_in  (twiddle1_lower),
    .upper_out (commutator2_upper),
    .lower_out (commutator2_lower)
  );

  // Column 3: pairs n, n+4, difference times +j in odd groups of 8
  logic [33:0] column3_in_upper;
  logic [33:0] column3_in_lower;
  logic [33:0] column3_upper;
  logic [33:0] column3_lower;

  assign column3_in_upper = {commutator2_upper[31], commutator2_upper[31:16], commutator2_upper[15], commutator2_upper[15:0]};
  assign column3_in_lower = {commutator2_lower[31], commutator2_lower[31:16], commutator2_lower[15], commutator2_lower[15:0]};

  rxeq_butterfly_inverse #(
    .WIDTH (17)
  ) u_column3 (
    .clock     (clock),
    .rotate    (column3_phase[2]),
    .upper_in  (column3_in_upper),
    .lower_in  (column3_in_lower),
    .upper_out (column3_upper),
    .lower_out (column3_lower)
  );

  // Delay-commutator of 4
  logic [33:0] commutator4_upper;
  logic [33:0] commutator4_lower;

  rxeq_commutator #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_commutator4 (
    .clock     (clock),
    .swap      (commutator4_phase),
    .upper_in  (column3_upper),
    .lower_in  (column3_lower),
    .upper_out (commutator4_upper),
    .lower_out (commutator4_lower)
  );

  // Column 4: pairs n, n+8
  logic [33:0] column4_upper;
  logic [33:0] column4_lower;

  rxeq_butterfly_inverse #(
    .WIDTH (17)
  ) u_column4 (
    .clock     (clock),
    .rotate    (1'b0),
    .upper_in  (commutator4_upper),
    .lower_in  (commutator4_lower),
    .upper_out (column4_upper),
    .lower_out (column4_lower)
  );

  // Twiddles of the 64-point group, exponent n (h + 2r) with n = 8 * path + time bits 2..0
  logic [1:0]  twiddle2_factor;
  logic [5:0]  twiddle2_upper_exponent;
  logic [5:0]  twiddle2_lower_exponent;
  logic [31:0] twiddle2_upper;
  logic [31:0] twiddle2_lower;

  assign twiddle2_factor = {twiddle2_phase[3], twiddle2_phase[4]};
  assign twiddle2_upper_exponent = 6'(twiddle2_phase[2:0]) * 6'(twiddle2_factor);
  assign twiddle2_lower_exponent = 6'({1'b1, twiddle2_phase[2:0]}) * 6'(twiddle2_factor);

  rxeq_twiddle #(
    .WIDTH     (17),
    .OUT_WIDTH (16),
    .INVERSE   (1'b1)
  ) u_twiddle2_upper (
    .clock      (clock),
    .exponent   (twiddle2_upper_exponent),
    .sample_in  (column4_upper),
    .sample_out (twiddle2_upper)
  );

  rxeq_twiddle #(
    .WIDTH     (17),
    .OUT_WIDTH (16),
    .INVERSE   (1'b1)
  ) u_twiddle2_lower (
    .clock      (clock),
    .exponent   (twiddle2_lower_exponent),
    .sample_in  (column4_lower),
    .sample_out (twiddle2_lower)
  );

  // Delay-commutator of 8
  logic [31:0] commutator8_upper;
  logic [31:0] commutator8_lower;

  rxeq_commutator #(
    .WIDTH (32),
    .DEPTH (8)
  ) u_commutator8 (
    .clock     (clock),
    .swap      (commutator8_phase[3]),
    .upper_in  (twiddle2_upper),
    .lower_in  (twiddle2_lower),
    .upper_out (commutator8_upper),
    .lower_out (commutator8_lower)
  );

  // Column 5: pairs n, n+16, difference times +j in the second half, real parts only
  logic [16:0] column5_upper;
  logic [16:0] column5_lower;

  rxeq_butterfly_real #(
    .WIDTH (17)
  ) u_column5 (
    .clock      (clock),
    .rotate     (column5_phase[4]),
    .upper_real ({commutator8_upper[15], commutator8_upper[15:0]}),
    .upper_imag ({commutator8_upper[31], commutator8_upper[31:16]}),
    .lower_real ({commutator8_lower[15], commutator8_lower[15:0]}),
    .lower_imag ({commutator8_lower[31], commutator8_lower[31:16]}),
    .upper_out  (column5_upper),
    .lower_out  (column5_lower)
  );

  // Delay-commutator of 16 in the SRAM ring
  logic [16:0] commutator16_upper;
  logic [16:0] commutator16_lower;
  logic        ram_write_enable;
  logic [4:0]  ram_write_address;
  logic [45:0] ram_write_data;
  logic        ram_read_enable;
  logic [4:0]  ram_read_address;
  logic [45:0] ram_read_data;

  rxeq_commutator_ram #(
    .WIDTH (17)
  ) u_commutator16 (
    .clock         (clock),
    .reset         (reset),
    .swap          (commutator16_phase),
    .upper_in      (column5_upper),
    .lower_in      (column5_lower),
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

  // Column 6: pairs n, n+32
  logic [16:0] column6_upper;
  logic [16:0] column6_lower;

  rxeq_butterfly_real #(
    .WIDTH (17)
  ) u_column6 (
    .clock      (clock),
    .rotate     (1'b0),
    .upper_real (commutator16_upper),
    .upper_imag (17'd0),
    .lower_real (commutator16_lower),
    .lower_imag (17'd0),
    .upper_out  (column6_upper),
    .lower_out  (column6_lower)
  );

  // Overlap drop and reorder
  rxeq_ifft_reorder #(
    .WIDTH (17)
  ) u_reorder (
    .clock       (clock),
    .reset       (reset),
    .in_first    (start_delay[45]),
    .in_upper    (column6_upper),
    .in_lower    (column6_lower),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_sample0 (out_sample0),
    .out_sample1 (out_sample1)
  );

endmodule
