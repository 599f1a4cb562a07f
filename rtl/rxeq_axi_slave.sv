// AXI4-Lite slave on cfg_clock, with one write and one read open at a time. Each transfer goes to
// rxeq_regs as a toggle of request_toggle and ends when response_toggle follows it; the request fields
// are the captured channel registers, which stay still until then. While dsp_reset is seen the readies
// are low, the toggle is cleared and every open transfer ends with SLVERR (read data 0), a half-accepted
// write as soon as its other half has been accepted.

module rxeq_axi_slave (
  input  logic        clock,
  input  logic        reset,
  input  logic        dsp_reset,

  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic        awready_register;
  logic        wready_register;
  logic        arready_register;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_failed;
  logic        write_issued;
  logic        read_issued;
  logic        write_error;
  logic        read_error;
  logic        bvalid_register;
  logic        rvalid_register;

  // Handshakes
  logic address_accept;
  logic data_accept;
  logic read_accept;
  logic write_response_accept;
  logic read_response_accept;

  // The reset gates the readies and the response valids, since the registers clear only on the edge
  // after the cfg domain enters reset.
  assign awready = awready_register & ~reset;
  assign wready = wready_register & ~reset;
  assign arready = arready_register & ~reset;
  assign bvalid = bvalid_register & ~reset;
  assign rvalid = rvalid_register & ~reset;

  assign address_accept = awvalid & awready;
  assign data_accept = wvalid & wready;
  assign read_accept = arvalid & arready;
  assign write_response_accept = bvalid & bready;
  assign read_response_accept = rvalid & rready;

  // Transfer state after this edge
  logic address_open;
  logic data_open;
  logic write_complete;
  logic read_open;
  logic address_held_next;
  logic data_held_next;
  logic read_held_next;

  assign address_open = address_held | address_accept;
  assign data_open = data_held | data_accept;
  assign write_complete = address_open & data_open;
  assign read_open = read_held | read_accept;

  assign address_held_next = address_open & ~write_response_accept;
  assign data_held_next = data_open & ~write_response_accept;
  assign read_held_next = read_open & ~read_response_accept;

  // Request channel
  logic request_busy;
  logic response_arrived;
  logic channel_free;
  logic issue_read;
  logic issue_write;

  assign request_busy = write_issued | read_issued;
  assign response_arrived = request_busy & (response_toggle == request_toggle);
  assign channel_free = ~request_busy | response_arrived;

  assign issue_read = ~dsp_reset & channel_free & read_open & ~read_issued & ~rvalid;
  assign issue_write = ~dsp_reset & channel_free & write_complete & ~write_issued & ~bvalid & ~write_failed & ~issue_read;

  assign request_address = request_write ? write_address : read_address;
  assign request_data = write_data;
  assign request_strobe = write_strobe;

  // Responses
  logic write_answered;
  logic write_refused;
  logic read_answered;
  logic read_refused;

  assign write_answered = write_issued & response_arrived & ~dsp_reset;
  assign write_refused = write_complete & ~bvalid & (write_failed | dsp_reset);
  assign read_answered = read_issued & response_arrived & ~dsp_reset;
  assign read_refused = read_open & ~rvalid & dsp_reset;

  // Channel registers
  always_ff @(posedge clock) begin
    if (address_accept) begin
      write_address <= awaddr;
    end
    if (data_accept) begin
      write_data <= wdata;
      write_strobe <= wstrb;
    end
    if (read_accept) begin
      read_address <= araddr;
    end
    if (issue_read | issue_write) begin
      request_write <= issue_write;
    end
  end

  // Readies
  always_ff @(posedge clock) begin
    if (reset) begin
      awready_register <= ~dsp_reset;
      wready_register <= ~dsp_reset;
      arready_register <= ~dsp_reset;
    end else begin
      awready_register <= ~dsp_reset & ~address_held_next;
      wready_register <= ~dsp_reset & ~data_held_next;
      arready_register <= ~dsp_reset & ~read_held_next;
    end
  end

  // Write transfer
  always_ff @(posedge clock) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_failed <= 1'b0;
      write_issued <= 1'b0;
      bvalid_register <= 1'b0;
      write_error <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_failed <= (write_failed | (dsp_reset & (address_open | data_open) & ~bvalid)) & ~write_response_accept;
      write_issued <= ~dsp_reset & (issue_write | (write_issued & ~response_arrived));
      if (write_answered | write_refused) begin
        bvalid_register <= 1'b1;
        write_error <= write_refused | response_error;
      end else if (write_response_accept) begin
        bvalid_register <= 1'b0;
      end
    end
  end

  // Read transfer
  always_ff @(posedge clock) begin
    if (reset) begin
      read_held <= 1'b0;
      read_issued <= 1'b0;
      rvalid_register <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_held <= read_held_next;
      read_issued <= ~dsp_reset & (issue_read | (read_issued & ~response_arrived));
      if (read_answered | read_refused) begin
        rvalid_register <= 1'b1;
        read_error <= read_refused | response_error;
      end else if (read_response_accept) begin
        rvalid_register <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_answered | read_refused) begin
      rdata <= read_refused ? 32'd0 : response_data;
    end
  end

  // Request toggle
  always_ff @(posedge clock) begin
    if (reset | dsp_reset) begin
      request_toggle <= 1'b0;
    end else if (issue_read | issue_write) begin
      request_toggle <= ~request_toggle;
    end
  end

  assign bresp = {write_error, 1'b0};
  assign rresp = {read_error, 1'b0};

endmodule
