// Stands in for the generated register scan in a netlist run, where the RTL's register names are gone
module rxeq_xcheck_registers;

  int control_unknown = 0;
  int data_unknown = 0;

  task automatic scan(input bit report_control);
  endtask

  function automatic void list_data();
  endfunction

  localparam int CONTROL_REGISTERS = 0;
  localparam int DATA_REGISTERS = 0;
  localparam int MEMORIES = 0;

endmodule
