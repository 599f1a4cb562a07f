// Input buffer: the in_clk to dsp_clk crossing and the reorder for the FFT.
//
// Each beat is written into both SRAMs of one pair (samples 0 and 1 into
// SRAM 0, samples 2 and 3 into SRAM 1, word = beat), and each SRAM half holds
// one block, so the two pairs give four block slots. Block and free counts
// cross as Gray codes, so the SRAM data itself is a qualified crossing. The
// read side presents x[n] and x[n+32] together for 32 cycles per block.

module rxeq_in_buffer (
  input  logic        in_clock,
  input  logic        in_reset,
  input  logic        dsp_clock,
  input  logic        dsp_reset,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [79:0] in_data,
  output logic        in_ready,

  output logic        fft_valid,
  output logic        fft_first,
  output logic [19:0] fft_upper,
  output logic [19:0] fft_lower,
  output logic        frame_error
);

  // Write side
  logic        write_enable_a;
  logic        write_enable_b;
  logic [4:0]  write_address;
  logic [79:0] write_data;
  logic        clear_request;
  logic [2:0]  block_count_gray;
  logic [2:0]  error_count_gray;
  logic [2:0]  free_count_gray;
  logic [1:0]  reader_state;

  rxeq_in_writer u_writer (
    .clock           (in_clock),
    .reset           (in_reset),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .write_enable_a  (write_enable_a),
    .write_enable_b  (write_enable_b),
    .write_address   (write_address),
    .write_data      (write_data),
    .clear_request   (clear_request),
    .block_count_gray(block_count_gray),
    .error_count_gray(error_count_gray),
    .free_count_gray (free_count_gray),
    .reader_state    (reader_state)
  );

  // Read side
  logic [3:0]  read_enable;
  logic [4:0]  read_address;
  logic [45:0] read_data_a0;
  logic [45:0] read_data_a1;
  logic [45:0] read_data_b0;
  logic [45:0] read_data_b1;

  rxeq_in_reader u_reader (
    .clock           (dsp_clock),
    .reset           (dsp_reset),
    .clear_request   (clear_request),
    .block_count_gray(block_count_gray),
    .error_count_gray(error_count_gray),
    .free_count_gray (free_count_gray),
    .reader_state    (reader_state),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data_a0    (read_data_a0),
    .read_data_a1    (read_data_a1),
    .read_data_b0    (read_data_b0),
    .read_data_b1    (read_data_b1),
    .fft_valid       (fft_valid),
    .fft_first       (fft_first),
    .fft_upper       (fft_upper),
    .fft_lower       (fft_lower),
    .frame_error     (frame_error)
  );

  // SRAMs: pair A and pair B
  logic [45:0] write_word0;
  logic [45:0] write_word1;

  assign write_word0 = {6'd0, write_data[39:0]};
  assign write_word1 = {6'd0, write_data[79:40]};

  rxeq_sram_1r1w_32x46 u_ram_a0 (
    .write_clock  (in_clock),
    .write_enable (write_enable_a),
    .write_address(write_address),
    .write_data   (write_word0),
    .read_clock   (dsp_clock),
    .read_enable  (read_enable[0]),
    .read_address (read_address),
    .read_data    (read_data_a0)
  );

  rxeq_sram_1r1w_32x46 u_ram_a1 (
    .write_clock  (in_clock),
    .write_enable (write_enable_a),
    .write_address(write_address),
    .write_data   (write_word1),
    .read_clock   (dsp_clock),
    .read_enable  (read_enable[1]),
    .read_address (read_address),
    .read_data    (read_data_a1)
  );

  rxeq_sram_1r1w_32x46 u_ram_b0 (
    .write_clock  (in_clock),
    .write_enable (write_enable_b),
    .write_address(write_address),
    .write_data   (write_word0),
    .read_clock   (dsp_clock),
    .read_enable  (read_enable[2]),
    .read_address (read_address),
    .read_data    (read_data_b0)
  );

  rxeq_sram_1r1w_32x46 u_ram_b1 (
    .write_clock  (in_clock),
    .write_enable (write_enable_b),
    .write_address(write_address),
    .write_data   (write_word1),
    .read_clock   (dsp_clock),
    .read_enable  (read_enable[3]),
    .read_address (read_address),
    .read_data    (read_data_b1)
  );

endmodule
