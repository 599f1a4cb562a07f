# AXI4-Lite on the notch's inner edges (cfg_clk, scan_clk in the test modes)

set axi_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
  cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set axi_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready
  cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]

switch $::timing_mode {
  func {
    port_delay input cfg_clk 940 $axi_inputs
    port_delay output cfg_clk 940 $axi_outputs
  }
  flow {
    port_delay input cfg_clk 940 $axi_inputs
    port_delay output cfg_clk 940 $axi_outputs
    port_delay input scan_clk [share_of_period scan_clk 0.3] $axi_inputs -add_delay
    port_delay output scan_clk [share_of_period scan_clk 0.3] $axi_outputs -add_delay
  }
  default {
    port_delay input scan_clk [share_of_period scan_clk 0.3] $axi_inputs
    port_delay output scan_clk [share_of_period scan_clk 0.3] $axi_outputs
  }
}
