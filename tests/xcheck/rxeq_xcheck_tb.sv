`timescale 1ps/1fs

// Four-state testbench of the slice through every reset, together and alone
module rxeq_xcheck_tb;

  localparam realtime DSP_PERIOD = 941.176;
  localparam realtime IN_PERIOD = 1600.0;
  localparam realtime DRIVE_DELAY = 150.0;

  // Ports
  logic        dsp_clk = 0;
  logic        dsp_rst_n = 0;
  logic        in_clk = 0;
  logic        in_rst_n = 0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [79:0] in_data = '0;
  logic        in_last = 0;
  logic        dec_valid;
  logic [1:0]  dec_symbol;
  logic [5:0]  dec_reliability;
  logic        dec_last;
  logic        cfg_clk = 0;
  logic        cfg_rst_n = 0;
  logic        cfg_awvalid = 0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_clk = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic [1:0]  scan_pulses_dsp = '0;
  logic [1:0]  scan_pulses_in = '0;

  rxeq_slice dut (.*);

  rxeq_xcheck_registers registers ();

  integer seed = 1;
  bit netlist = 0;
  string break_rule = "";
  int errors = 0;
  int timeouts = 0;
  bit checking = 0;
  bit source_stop = 0;
  longint samples = 0;
  longint unknown_data_samples = 0;
  longint beats = 0;
  longint decisions = 0;
  int axi_transfers = 0;

  function automatic int random_below(int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  function automatic realtime random_time(realtime limit);
    return random_below(int'(limit * 1000.0)) / 1000.0;
  endfunction

  // Clocks: cfg_clk is dsp_clk divided by two with aligned rising edges
  initial begin
    forever begin
      #(DSP_PERIOD / 2.0);
      dsp_clk = 1;
      cfg_clk = ~cfg_clk;
      #(DSP_PERIOD / 2.0);
      dsp_clk = 0;
    end
  end

  initial begin
    #(random_time(IN_PERIOD));
    forever begin
      in_clk = 1;
      #(IN_PERIOD / 2.0);
      in_clk = 0;
      #(IN_PERIOD / 2.0);
    end
  end

  // Control outputs, sampled in the middle of their own clock's cycle
  function automatic void unknown_output(string name, logic [23:0] value);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ps: %s is %b", $realtime, name, value);
  endfunction

  always @(negedge in_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(in_ready))
        unknown_output("in_ready", in_ready);
    end
  end

  always @(negedge dsp_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(dec_valid))
        unknown_output("dec_valid", dec_valid);
      if ($isunknown(dec_last))
        unknown_output("dec_last", dec_last);
      if (!netlist && $isunknown(scan_out))
        unknown_output("scan_out", scan_out);
    end
    if (dec_valid === 1'b1)
      decisions++;
    if (checking && $isunknown({dec_symbol, dec_reliability}))
      unknown_data_samples++;
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(cfg_awready))
        unknown_output("cfg_awready", cfg_awready);
      if ($isunknown(cfg_wready))
        unknown_output("cfg_wready", cfg_wready);
      if ($isunknown(cfg_arready))
        unknown_output("cfg_arready", cfg_arready);
      if ($isunknown(cfg_bvalid))
        unknown_output("cfg_bvalid", cfg_bvalid);
      if ($isunknown(cfg_rvalid))
        unknown_output("cfg_rvalid", cfg_rvalid);
      if ($isunknown({cfg_bresp, cfg_rresp}) || (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata)))
        unknown_data_samples++;
    end
  end

  // AXI4-Lite master
  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    cfg_cycles(1);
    cfg_awvalid = 1;
    cfg_awaddr = address;
    cfg_wvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    while ((cfg_awvalid || cfg_wvalid) && waited < 200 && cfg_rst_n) begin
      @(posedge cfg_clk);
      if (cfg_awready === 1'b1)
        cfg_awvalid <= 0;
      if (cfg_wready === 1'b1)
        cfg_wvalid <= 0;
      waited++;
      #(DRIVE_DELAY);
    end
    while (cfg_bvalid !== 1'b1 && waited < 200 && cfg_rst_n) begin
      cfg_cycles(1);
      waited++;
    end
    if (cfg_rst_n && waited >= 200)
      timeout($sformatf("AXI write of 0x%03x", address));
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    axi_transfers++;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    cfg_cycles(1);
    cfg_arvalid = 1;
    cfg_araddr = address;
    while (cfg_arvalid && waited < 200 && cfg_rst_n) begin
      @(posedge cfg_clk);
      if (cfg_arready === 1'b1)
        cfg_arvalid <= 0;
      waited++;
      #(DRIVE_DELAY);
    end
    while (cfg_rvalid !== 1'b1 && waited < 200 && cfg_rst_n) begin
      cfg_cycles(1);
      waited++;
    end
    if (cfg_rst_n && waited >= 200)
      timeout($sformatf("AXI read of 0x%03x", address));
    cfg_arvalid = 0;
    axi_transfers++;
  endtask

  // Both coefficient banks, so that no unknown coefficient reaches the datapath
  task automatic load_coefficients();
    for (int bank = 0; bank < 2; bank++) begin
      for (int bin = 0; bin < 64; bin++)
        axi_write(12'h100 + 12'(4 * bin), 32'h0000_0200);
      axi_write(12'h00c, 32'h1);
    end
  endtask

  task automatic timeout(string what);
    timeouts++;
    $display("ERROR %0.3f ps: %s timed out", $realtime, what);
    if (timeouts >= 5) begin
      $display("XCHECK FAIL (%0d errors, stopped after %0d time-outs)", errors + timeouts, timeouts);
      $finish;
    end
  endtask

  // Input source: whole blocks of 16 beats, stopped by source_stop
  task automatic send_blocks(int count);
    int waited;
    for (int block = 0; block < count && !source_stop; block++) begin
      for (int beat = 0; beat < 16 && !source_stop; beat++) begin
        @(posedge in_clk);
        #(DRIVE_DELAY);
        in_valid = 1;
        in_last = (beat == 15);
        for (int word = 0; word < 80; word += 16)
          in_data[word +: 16] = random_below(65536);
        waited = 0;
        do begin
          @(posedge in_clk);
          waited++;
        end while (in_ready !== 1'b1 && waited < 400 && !source_stop);
        if (in_ready !== 1'b1 && !source_stop)
          timeout("input beat");
        beats += (in_ready === 1'b1);
        #(DRIVE_DELAY);
        in_valid = 0;
        in_last = 0;
      end
    end
    in_valid = 0;
    in_last = 0;
  endtask

  task automatic scan_registers(string when);
    if (netlist)
      return;
    registers.scan(1);
    $display("XCHECK %s: %0d control registers unknown, %0d data registers unknown",
             when, registers.control_unknown, registers.data_unknown);
    errors += registers.control_unknown;
  endtask

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    netlist = $test$plusargs("netlist");
    if ($value$plusargs("break=%s", break_rule))
      $display("XCHECK bench: breaking rule %s on purpose", break_rule);
    if (netlist)
      $display("XCHECK bench: seed %0d, netlist, control outputs only", seed);
    else
      $display("XCHECK bench: seed %0d, %0d control and %0d data registers, %0d memories", seed,
               registers.CONTROL_REGISTERS, registers.DATA_REGISTERS, registers.MEMORIES);

    // +break=dsp_reset never asserts dsp_rst_n, so the dsp domain starts unknown and stays so
    if (break_rule == "dsp_reset")
      dsp_rst_n = 1;

    // Control outputs are checked from the first release on, control registers after each release
    // and at the end, and the data registers still unknown at the end are listed.

    // All resets together, released one at a time at random phases
    dsp_cycles(30);
    #(random_time(IN_PERIOD));
    in_rst_n = 1;
    #(random_time(IN_PERIOD));
    dsp_rst_n = 1;
    #(random_time(IN_PERIOD));
    cfg_rst_n = 1;
    checking = 1;
    dsp_cycles(20);
    scan_registers("after all resets");

    // Traffic
    load_coefficients();
    fork
      send_blocks(3);
      begin
        axi_write(12'h004, 32'h0000_bb03);
        axi_read(12'h000);
        axi_read(12'h008);
      end
    join
    dsp_cycles(250);
    axi_read(12'h014);

    // dsp_clk domain alone, in mid-traffic
    fork
      send_blocks(2);
      begin
        dsp_cycles(20 + random_below(20));
        #(random_time(DSP_PERIOD));
        dsp_rst_n = (break_rule == "dsp_reset");
        dsp_cycles(12);
        #(random_time(DSP_PERIOD));
        dsp_rst_n = 1;
      end
    join
    dsp_cycles(30);
    scan_registers("after the dsp_clk reset");
    send_blocks(1);
    dsp_cycles(200);

    // in_clk domain alone, in mid-block
    source_stop = 0;
    fork
      send_blocks(1);
      begin
        repeat (5 + random_below(8)) @(posedge in_clk);
        #(random_time(IN_PERIOD));
        in_rst_n = 0;
        source_stop = 1;
        repeat (10) @(posedge in_clk);
        #(random_time(IN_PERIOD));
        in_rst_n = 1;
      end
    join
    source_stop = 0;
    repeat (30) @(posedge in_clk);
    scan_registers("after the in_clk reset");
    send_blocks(2);
    dsp_cycles(200);

    // cfg_clk domain alone, during a read
    fork
      axi_read(12'h014);
      begin
        cfg_cycles(1 + random_below(3));
        #(random_time(DSP_PERIOD));
        cfg_rst_n = 0;
        cfg_cycles(8);
        #(random_time(DSP_PERIOD));
        cfg_rst_n = 1;
      end
    join
    cfg_cycles(20);
    scan_registers("after the cfg_clk reset");
    axi_read(12'h000);
    axi_write(12'h018, 32'h0);
    dsp_cycles(100);

    // End
    scan_registers("at the end");
    $display("XCHECK: %0d output samples, %0d input beats, %0d decisions, %0d AXI transfers",
             samples, beats, decisions, axi_transfers);
    $display("XCHECK note: %0d samples with an unknown data output (dec_symbol, dec_reliability, cfg_bresp, cfg_rresp, cfg_rdata with rvalid)",
             unknown_data_samples);
    if (netlist) begin
      $display("XCHECK note: scan_out and the registers are not checked on a netlist");
    end else begin
      $display("XCHECK note: %0d data registers unknown at the end (unknown bits/width):", registers.data_unknown);
      registers.list_data();
    end
    errors += timeouts;
    if (errors == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e8);
    $display("XCHECK FAIL (watchdog)");
    $finish;
  end

endmodule
