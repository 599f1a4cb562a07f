// Receive equalizer slice: one of 32 slices that equalize one wavelength of the metro PAM4
// receiver. Blocks of 64 reconstructed field samples enter on in_clk, pass the input buffer,
// FFT, dispersion filter and IFFT on dsp_clk, and the in-phase part is equalized by the FFE
// and the feedback equalizer, which send one PAM4 decision a cycle. AXI4-Lite on cfg_clk
// reaches the coefficient banks, taps, counters and the snapshot memory.

module rxeq_slice #(
  parameter int FFT_POINTS = 64
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [79:0] in_data,
  input  logic        in_last,

  output logic        dec_valid,
  output logic [1:0]  dec_symbol,
  output logic [5:0]  dec_reliability,
  output logic        dec_last,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  input  logic [1:0]  scan_pulses_dsp,
  input  logic [1:0]  scan_pulses_in
);

  // Clocks
  logic dsp_clock;
  logic in_clock;
  logic cfg_clock;

  rxeq_occ u_occ_dsp (
    .clock_in  (dsp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .pulses    (scan_pulses_dsp),
    .clock_out (dsp_clock)
  );

  rxeq_occ u_occ_in (
    .clock_in  (in_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .pulses    (scan_pulses_in),
    .clock_out (in_clock)
  );

  rxeq_clock_mux u_cfg_clock_mux (
    .select (scan_mode),
    .clock0 (cfg_clk),
    .clock1 (scan_clk),
    .clock  (cfg_clock)
  );

  // Resets
  logic dsp_reset;
  logic in_reset;
  logic cfg_reset;

  rxeq_reset_sync u_dsp_reset_sync (
    .clock      (dsp_clock),
    .reset_n_in (dsp_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (dsp_reset)
  );

  rxeq_reset_sync u_in_reset_sync (
    .clock      (in_clock),
    .reset_n_in (in_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (in_reset)
  );

  rxeq_reset_sync u_cfg_reset_sync (
    .clock      (cfg_clock),
    .reset_n_in (cfg_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (cfg_reset)
  );

  // Input buffer
  logic        fft_in_valid;
  logic        fft_in_first;
  logic [19:0] fft_in_upper;
  logic [19:0] fft_in_lower;
  logic        frame_error;

  rxeq_in_buffer u_in_buffer (
    .in_clock    (in_clock),
    .in_reset    (in_reset),
    .dsp_clock   (dsp_clock),
    .dsp_reset   (dsp_reset),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .fft_valid   (fft_in_valid),
    .fft_first   (fft_in_first),
    .fft_upper   (fft_in_upper),
    .fft_lower   (fft_in_lower),
    .frame_error (frame_error)
  );

  // FFT
  logic        filter_in_valid;
  logic        filter_in_first;
  logic [31:0] filter_in_upper;
  logic [31:0] filter_in_lower;

  rxeq_fft u_fft (
    .clock     (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_upper  (fft_in_upper),
    .in_lower  (fft_in_lower),
    .out_valid (filter_in_valid),
    .out_first (filter_in_first),
    .out_upper (filter_in_upper),
    .out_lower (filter_in_lower)
  );

  // Dispersion filter
  logic        ifft_in_valid;
  logic        ifft_in_first;
  logic [31:0] ifft_in_upper;
  logic [31:0] ifft_in_lower;
  logic        coef_request;
  logic        coef_write;
  logic [5:0]  coef_bin;
  logic [21:0] coef_write_data;
  logic        coef_done;
  logic [21:0] coef_read_data;
  logic        swap_request;
  logic        swap_done;
  logic        active_bank;

  rxeq_cd_filter u_cd_filter (
    .clock           (dsp_clock),
    .reset           (dsp_reset),
    .in_valid        (filter_in_valid),
    .in_first        (filter_in_first),
    .in_upper        (filter_in_upper),
    .in_lower        (filter_in_lower),
    .out_valid       (ifft_in_valid),
    .out_first       (ifft_in_first),
    .out_upper       (ifft_in_upper),
    .out_lower       (ifft_in_lower),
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

  // IFFT, overlap drop and reorder
  logic       sample_valid;
  logic       sample_first;
  logic [7:0] sample0;
  logic [7:0] sample1;

  rxeq_ifft u_ifft (
    .clock       (dsp_clock),
    .reset       (dsp_reset),
    .in_valid    (ifft_in_valid),
    .in_first    (ifft_in_first),
    .in_upper    (ifft_in_upper),
    .in_lower    (ifft_in_lower),
    .out_valid   (sample_valid),
    .out_first   (sample_first),
    .out_sample0 (sample0),
    .out_sample1 (sample1)
  );

  // Equalizers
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
  logic        block_done;

  logic        history_request;
  logic        history_valid;
  logic [8:0]  history_error_next;
  logic        equalized_valid;
  logic        equalized_first;
  logic        equalized_warmup;
  logic        equalized_last;
  logic [9:0]  equalized;
  logic        equalized_dfe_adapt;
  logic [3:0]  block_dfe_step;

  rxeq_ffe u_ffe (
    .clock           (dsp_clock),
    .reset           (dsp_reset),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample0         (sample0),
    .sample1         (sample1),
    .ffe_adapt       (ffe_adapt),
    .ffe_step        (ffe_step),
    .dfe_adapt       (dfe_adapt),
    .dfe_step        (dfe_step),
    .tap_write       (ffe_tap_write),
    .tap_index       (ffe_tap_index),
    .tap_write_data  (ffe_tap_write_data),
    .ffe_taps        (ffe_taps),
    .history_request (history_request),
    .history_valid   (history_valid),
    .history_error_next (history_error_next),
    .equalized_valid (equalized_valid),
    .equalized_first (equalized_first),
    .equalized_warmup (equalized_warmup),
    .equalized_last  (equalized_last),
    .equalized       (equalized),
    .equalized_dfe_adapt (equalized_dfe_adapt),
    .block_dfe_step  (block_dfe_step)
  );

  rxeq_dfe u_dfe (
    .clock           (dsp_clock),
    .reset           (dsp_reset),
    .equalized_valid (equalized_valid),
    .equalized_first (equalized_first),
    .equalized_warmup (equalized_warmup),
    .equalized_last  (equalized_last),
    .equalized       (equalized),
    .history_request (history_request),
    .history_valid   (history_valid),
    .history_error_next (history_error_next),
    .dfe_adapt       (equalized_dfe_adapt),
    .dfe_step        (block_dfe_step),
    .tap_write       (dfe_tap_write),
    .tap_index       (dfe_tap_index),
    .tap_write_data  (dfe_tap_write_data),
    .dfe_tap1        (dfe_tap1),
    .dfe_tap2        (dfe_tap2),
    .dec_valid       (dec_valid),
    .dec_symbol      (dec_symbol),
    .dec_reliability (dec_reliability),
    .dec_last        (dec_last),
    .block_done      (block_done)
  );

  // Snapshot
  logic        snapshot_arm;
  logic        snapshot_busy;
  logic        snapshot_done;
  logic        snapshot_read_request;
  logic [7:0]  snapshot_read_address;
  logic        snapshot_read_done;
  logic        snapshot_read_error;
  logic [31:0] snapshot_read_data;

  rxeq_snapshot u_snapshot (
    .clock        (dsp_clock),
    .reset        (dsp_reset),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample0      (sample0),
    .sample1      (sample1),
    .arm          (snapshot_arm),
    .busy         (snapshot_busy),
    .done         (snapshot_done),
    .read_request (snapshot_read_request),
    .read_address (snapshot_read_address),
    .read_done    (snapshot_read_done),
    .read_error   (snapshot_read_error),
    .read_data    (snapshot_read_data)
  );

  // AXI4-Lite slave and register file
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;

  rxeq_axi_slave u_axi_slave (
    .clock           (cfg_clock),
    .reset           (cfg_reset),
    .dsp_reset       (dsp_reset),
    .awvalid         (cfg_awvalid),
    .awready         (cfg_awready),
    .awaddr          (cfg_awaddr),
    .wvalid          (cfg_wvalid),
    .wready          (cfg_wready),
    .wdata           (cfg_wdata),
    .wstrb           (cfg_wstrb),
    .bvalid          (cfg_bvalid),
    .bready          (cfg_bready),
    .bresp           (cfg_bresp),
    .arvalid         (cfg_arvalid),
    .arready         (cfg_arready),
    .araddr          (cfg_araddr),
    .rvalid          (cfg_rvalid),
    .rready          (cfg_rready),
    .rdata           (cfg_rdata),
    .rresp           (cfg_rresp),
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

  // Scan chains are stitched in the layout; the outputs stand here so that RTL, netlist and LEF agree
  assign scan_out = '0;

endmodule
