# Detailed placement hook: the zones in front of the SRAM pins open for the flow's buffers

set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set owner [$blockage getInstance]
  if {$owner ne "NULL" && [[$owner getMaster] isBlock]} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Detailed placement: $released SRAM pin zones released"

# Buffers that timing repair added since the grid was built join the supplies
global_connect

# Spare cells for metal-only changes
source $::env(FLOW_DIR)/spare_cells.tcl
