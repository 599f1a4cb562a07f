`timescale 1ns/1fs

// AXI4-Lite master for the slice's register port, with checks on the responses
module rxeq_axi_master (
  input  logic        clock,
  input  logic        reset_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int ABORTED = -1;

  // Requests change this long after a rising edge, never on it
  realtime drive_delay = 0.15;

  // Random B and R backpressure, or none taken at all
  bit random_ready = 0;
  bit hold_responses = 0;

  int errors = 0;

  // Handshake times of the last transfer on each channel
  realtime write_accept_time;
  realtime write_response_time;
  realtime read_accept_time;
  realtime read_response_time;

  bit write_busy = 0;
  bit read_busy = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 1;
    arvalid = 0;
    araddr = 0;
    rready = 1;
  end

  // A master in reset drops its requests at once
  always @(negedge reset_n) begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: axi: %s", $realtime, message);
  endfunction

  // Waits for the next drive point (a rising edge plus drive_delay)
  task automatic sync();
    @(posedge clock);
    #(drive_delay);
  endtask

  realtime edge_time = -1.0;

  always @(posedge clock)
    edge_time = $realtime;

  // A caller may arrive at any time, even on an edge, but requests change only at a drive point
  task automatic align();
    realtime since;
    since = $realtime - edge_time;
    if (edge_time >= 0.0 && since < drive_delay - 1.0e-6)
      #(drive_delay - since);
    else if (edge_time < 0.0 || since > drive_delay + 1.0e-6)
      sync();
  endtask

  task automatic cycles(int count);
    repeat (count) sync();
  endtask

  // Order 0 sends AW and W together, 1 AW first and 2 W first, gap cycles apart
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int gap, output int response);
    bit address_done;
    bit data_done;
    int wait_cycles;
    while (write_busy)
      sync();
    write_busy = 1;
    align();
    response = ABORTED;
    if (!reset_n) begin
      write_busy = 0;
      return;
    end
    address_done = 0;
    data_done = 0;
    wait_cycles = gap;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    if (order != 2)
      awvalid = 1;
    if (order != 1)
      wvalid = 1;
    while (!(address_done && data_done)) begin
      @(posedge clock);
      if (!reset_n) begin
        awvalid = 0;
        wvalid = 0;
        write_busy = 0;
        return;
      end
      if (awvalid && awready) begin
        address_done = 1;
        write_accept_time = $realtime;
      end
      if (wvalid && wready)
        data_done = 1;
      #(drive_delay);
      if (address_done)
        awvalid = 0;
      if (data_done)
        wvalid = 0;
      if (order == 1 && address_done && !data_done && !wvalid) begin
        if (wait_cycles == 0)
          wvalid = 1;
        else
          wait_cycles--;
      end
      if (order == 2 && data_done && !address_done && !awvalid) begin
        if (wait_cycles == 0)
          awvalid = 1;
        else
          wait_cycles--;
      end
    end

    // B response
    forever begin
      bready = !hold_responses && (!random_ready || $urandom_range(0, 2) != 0);
      @(posedge clock);
      if (!reset_n) begin
        write_busy = 0;
        #(drive_delay);
        bready = 1;
        return;
      end
      if (bvalid && bready) begin
        response = int'(bresp);
        write_response_time = $realtime;
        break;
      end
      #(drive_delay);
    end
    #(drive_delay);
    bready = 1;
    write_busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    while (read_busy)
      sync();
    read_busy = 1;
    align();
    response = ABORTED;
    data = 0;
    if (!reset_n) begin
      read_busy = 0;
      return;
    end
    araddr = address;
    arvalid = 1;
    forever begin
      @(posedge clock);
      if (!reset_n) begin
        arvalid = 0;
        read_busy = 0;
        return;
      end
      if (arvalid && arready) begin
        read_accept_time = $realtime;
        break;
      end
      #(drive_delay);
    end
    #(drive_delay);
    arvalid = 0;
    forever begin
      rready = !hold_responses && (!random_ready || $urandom_range(0, 2) != 0);
      @(posedge clock);
      if (!reset_n) begin
        read_busy = 0;
        #(drive_delay);
        rready = 1;
        return;
      end
      if (rvalid && rready) begin
        data = rdata;
        response = int'(rresp);
        read_response_time = $realtime;
        break;
      end
      #(drive_delay);
    end
    #(drive_delay);
    rready = 1;
    read_busy = 0;
  endtask

  // Response channel rules: no response without a request, payload held until taken
  int address_handshakes = 0;
  int data_handshakes = 0;
  int write_responses = 0;
  int read_requests = 0;
  int read_responses = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0] b_held;
  logic [1:0] r_held_response;
  logic [31:0] r_held_data;

  always @(posedge clock) begin
    if (!reset_n) begin
      address_handshakes = 0;
      data_handshakes = 0;
      write_responses = 0;
      read_requests = 0;
      read_responses = 0;
      b_waiting = 0;
      r_waiting = 0;
    end else begin
      if (b_waiting && !bvalid)
        fail("bvalid fell before bready");
      if (b_waiting && bvalid && bresp != b_held)
        fail("bresp changed while bvalid waited");
      if (bvalid && !b_waiting
          && (address_handshakes <= write_responses || data_handshakes <= write_responses))
        fail("bvalid without a complete write");
      if (r_waiting && !rvalid)
        fail("rvalid fell before rready");
      if (r_waiting && rvalid && (rresp != r_held_response || rdata != r_held_data))
        fail("R payload changed while rvalid waited");
      if (rvalid && !r_waiting && read_requests <= read_responses)
        fail("rvalid without a read");

      b_waiting = bvalid && !bready;
      b_held = bresp;
      r_waiting = rvalid && !rready;
      r_held_response = rresp;
      r_held_data = rdata;
      if (bvalid && bready)
        write_responses++;
      if (rvalid && rready)
        read_responses++;
      if (awvalid && awready)
        address_handshakes++;
      if (wvalid && wready)
        data_handshakes++;
      if (arvalid && arready)
        read_requests++;
    end
  end

endmodule
