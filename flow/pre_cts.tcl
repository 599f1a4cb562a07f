# Clock tree hook, before the tree: the SRAMs' clock pins leave their nets
# The tree builder gives macros a tree of their own, which clocked SRAMs well
# ahead of the flops. post_cts.tcl hangs each pin on the register tree instead.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM clock pin [get_full_name $pin] has no net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$iterm getMTerm] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"

# Clock wires are estimated as M5, where the tree is routed (MIN_CLK_ROUTING_LAYER),
# rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
