# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021), so they get the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report deletes every routing obstruction before it writes the DEF.
# The L-shaped die's notch is held by obstructions that OpenROAD creates itself
# (system reserved, one a layer), which cannot be deleted (ODB-1111, run
# trial_route). They stay: the notch is outside the die either way.
if {![llength [info commands ::rxeq_obstruction_destroy]]} {
  rename ::odb::dbObstruction_destroy ::rxeq_obstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::rxeq_obstruction_destroy $obstruction
  }
}

# The final report's pictures can stop at a clock tree dummy load (GUI-0111),
# and the session then waits for ever, so they are left out.
proc ::ord::openroad_gui_compiled {} {
  return 0
}
