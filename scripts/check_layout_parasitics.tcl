# Reading a routed rxeq_slice with its parasitics, shared by the layout timing scripts

# A database is routed once its nets carry wires
proc routed_database {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The SPEF beside a database (6_final.odb, 6_final.spef) unless one is named
proc spef_for {database variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return [file rootname $database].spef
}

# Runs a command in the caller's scope and returns the warnings and errors
# that it logged, one entry for each message with its count and first text. A
# SPEF or SDC line that the reader skips shows up only as a warning, so none
# is allowed.
proc logged_problems {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message options]
  set text [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }
  set counts {}
  set first {}
  foreach line [split $text \n] {
    if {[regexp {^\[(?:WARNING|ERROR|CRITICAL) ([^\]]+)\]} $line -> id]} {
      dict incr counts $id
      if {![dict exists $first $id]} {
        dict set first $id $line
      }
    }
  }
  set problems {}
  dict for {id count} $counts {
    lappend problems "$count x [dict get $first $id]"
  }
  return $problems
}

# Loads on the net of a driver pin (INSTANCE/PIN) or an input port
proc driver_loads {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "parasitic annotation names $name, which is no pin of the database"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Drivers whose loads get no parasitics, in full or in part. Outputs that drive
# nothing (dummy clock loads, unused SRAM data bits) need none.
proc unannotated_drivers {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set found {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section full
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section part
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "part" || ($section eq "full" && [driver_loads $name] > 0)} {
        lappend found "$name drives loads that the SPEF annotates [expr {$section eq "part" ? "only in part" : "not at all"}]"
      }
    } elseif {[regexp {^  \S+$} $line] && $section eq "part"} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
  }
  return $found
}
