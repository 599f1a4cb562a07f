// Dispersion filter: each FFT output pair is multiplied by its two coefficients, Y = sat16(rshift(X * H, 9)),
// with a fixed latency of 4 cycles. Stream cycle q reads word q of the active coefficient bank, which holds
// bins bitrev5(q) and bitrev5(q) + 32 in the order the FFT delivers them. The shadow bank serves rxeq_regs
// alone, and a bank swap takes effect between blocks.

module rxeq_cd_filter (
  input  logic        clock,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_upper,
  input  logic [31:0] in_lower,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_upper,
  output logic [31:0] out_lower,

  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [5:0]  coef_bin,
  input  logic [21:0] coef_write_data,
  output logic        coef_done,
  output logic [21:0] coef_read_data,
  input  logic        swap_request,
  output logic        swap_done,
  output logic        active_bank
);

  // Stream word
  logic [4:0] stream_word;
  logic [4:0] next_word;

  assign stream_word = in_first ? 5'd0 : next_word;

  always_ff @(posedge clock) begin
    if (in_valid) begin
      next_word <= stream_word + 5'd1;
    end
  end

  // A swap waits for the end of the block being read.
  logic block_open;
  logic open_after;
  logic swap_pending;
  logic swap_now;

  assign open_after = in_valid ? (stream_word != 5'd31) : block_open;
  assign swap_now = (swap_pending | swap_request) & ~open_after;

  always_ff @(posedge clock) begin
    if (reset) begin
      block_open <= 1'b0;
      swap_pending <= 1'b0;
      active_bank <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      block_open <= open_after;
      swap_pending <= (swap_pending | swap_request) & ~swap_now;
      active_bank <= active_bank ^ swap_now;
      swap_done <= swap_now;
    end
  end

  // Coefficient accesses read the whole shadow word, and a write puts it back with only its own half
  // changed. rxeq_regs never overlaps one with a pending swap, so the shadow bank stays put meanwhile.
  logic        modify_read;
  logic        modify_done;
  logic        modify_write;
  logic        modify_half;
  logic [4:0]  modify_word;
  logic [21:0] modify_new;
  logic [21:0] modify_kept;
  logic        modify_commit;
  logic [43:0] shadow_read_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      modify_read <= 1'b0;
      modify_done <= 1'b0;
    end else begin
      modify_read <= coef_request;
      modify_done <= modify_read;
    end
  end

  always_ff @(posedge clock) begin
    if (coef_request) begin
      modify_write <= coef_write;
      modify_half <= coef_bin[5];
      modify_word <= {coef_bin[0], coef_bin[1], coef_bin[2], coef_bin[3], coef_bin[4]};
      modify_new <= coef_write_data;
    end
  end

  // A write keeps the other half of the word, a read keeps its own.
  always_ff @(posedge clock) begin
    if (modify_read) begin
      modify_kept <= (modify_write ^ modify_half) ? shadow_read_data[43:22] : shadow_read_data[21:0];
    end
  end

  assign modify_commit = modify_done & modify_write;
  assign coef_done = modify_done;
  assign coef_read_data = modify_kept;

  // Coefficient banks
  logic        shadow_enable;
  logic [4:0]  shadow_address;
  logic [45:0] shadow_write_data;
  logic        enable0;
  logic        enable1;
  logic        write_enable0;
  logic        write_enable1;
  logic [4:0]  address0;
  logic [4:0]  address1;
  logic [45:0] read_data0;
  logic [45:0] read_data1;

  assign shadow_enable = coef_request | modify_commit;
  assign shadow_address = modify_commit ? modify_word : {coef_bin[0], coef_bin[1], coef_bin[2], coef_bin[3], coef_bin[4]};
  assign shadow_write_data = modify_half ? {2'b00, modify_new, modify_kept} : {2'b00, modify_kept, modify_new};

  assign enable0 = active_bank ? shadow_enable : in_valid;
  assign enable1 = active_bank ? in_valid : shadow_enable;
  assign write_enable0 = active_bank & modify_commit;
  assign write_enable1 = ~active_bank & modify_commit;
  assign address0 = active_bank ? shadow_address : stream_word;
  assign address1 = active_bank ? stream_word : shadow_address;
  assign shadow_read_data = active_bank ? read_data0[43:0] : read_data1[43:0];

  rxeq_sram_1p_32x46 u_coef_ram0 (
    .clock        (clock),
    .enable       (enable0),
    .write_enable (write_enable0),
    .address      (address0),
    .write_data   (shadow_write_data),
    .read_data    (read_data0)
  );

  rxeq_sram_1p_32x46 u_coef_ram1 (
    .clock        (clock),
    .enable       (enable1),
    .write_enable (write_enable1),
    .address      (address1),
    .write_data   (shadow_write_data),
    .read_data    (read_data1)
  );

  // Pipeline: read, multiply, round
  logic        read_valid;
  logic        read_first;
  logic        read_bank;
  logic [31:0] read_upper;
  logic [31:0] read_lower;
  logic        multiply_valid;
  logic        multiply_first;
  logic [43:0] coefficients;
  logic        round_valid;
  logic        round_first;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      multiply_valid <= 1'b0;
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
      multiply_valid <= read_valid;
      round_valid <= multiply_valid;
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge clock) begin
    read_first <= in_first;
    multiply_first <= read_first;
    round_first <= multiply_first;
    out_first <= round_first;
  end

  always_ff @(posedge clock) begin
    if (in_valid) begin
      read_bank <= active_bank;
      read_upper <= in_upper;
      read_lower <= in_lower;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid) begin
      coefficients <= read_bank ? read_data1[43:0] : read_data0[43:0];
    end
  end

  // Products
  rxeq_cd_product u_product_upper (
    .clock           (clock),
    .sample_enable   (read_valid),
    .multiply_enable (multiply_valid),
    .round_enable    (round_valid),
    .sample          (read_upper),
    .coefficient     (coefficients[21:0]),
    .result          (out_upper)
  );

  rxeq_cd_product u_product_lower (
    .clock           (clock),
    .sample_enable   (read_valid),
    .multiply_enable (multiply_valid),
    .round_enable    (round_valid),
    .sample          (read_lower),
    .coefficient     (coefficients[43:22]),
    .result          (out_lower)
  );

endmodule
