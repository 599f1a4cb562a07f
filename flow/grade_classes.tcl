#!/usr/bin/env tclsh
# Classes of failing and near endpoints, from the reports of flow/grade_timing.tcl
# usage: tclsh flow/grade_classes.tcl [-paths] [-slvt list] report...

proc fail {message} {
  puts "FAIL grade_classes: $message"
  exit 1
}

# Unit of an instance: the instance below the top, and the named sub-unit
# that synthesis flattened into it (u_fft/u_twiddle2_lower.held_real[6] is in
# u_fft/u_twiddle2_lower, u_ffe/_12323_ in u_ffe). Cells at the top level,
# such as hold and port buffers, are in top.
proc unit {instance} {
  set parts [split $instance /]
  if {[llength $parts] < 2} {
    return top
  }
  set top [lindex $parts 0]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [lindex $parts 1] -> inner]} {
    return $top/$inner
  }
  return $top
}

proc instance_of {pin} {
  return [join [lrange [split $pin /] 0 end-1] /]
}

proc pin_unit {pin} {
  if {[llength [split $pin /]] < 2} {
    return port
  }
  return [unit [instance_of $pin]]
}

set show_paths 0
set slvt_list ""
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set argument [lindex $argv $i]
  if {$argument eq "-paths"} {
    set show_paths 1
  } elseif {$argument eq "-slvt"} {
    incr i
    set slvt_list [lindex $argv $i]
    if {$slvt_list eq ""} {
      fail "-slvt needs a file"
    }
  } else {
    lappend files $argument
  }
}
if {![llength $files]} {
  fail "no report given"
}

# Ends and places from the endpoint lines
set grades {}
foreach file $files {
  if {![file isfile $file]} {
    fail "no report $file"
  }
  set channel [open $file]
  if {![regexp {^grade (\S+), mode (\S+), corner (\S+),} [gets $channel] -> grade mode corner]} {
    fail "$file has no grade_timing header"
  }
  lappend grades $grade
  set mode_of($file) $mode
  set corner_of($file) $corner
  while {[gets $channel line] >= 0} {
    if {[string match "endpoint *" $line]} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 11} {
        fail "$file: unparsed endpoint line: $line"
      }
      lassign $fields - check - - - - start_x start_y end end_x end_y
      set place($file,$check,$end) [list $start_x $start_y $end_x $end_y]
      incr listed($file,$check)
    }
  }
  close $channel
}
if {[llength [lsort -unique $grades]] != 1} {
  fail "the reports mix grades: [lsort -unique $grades]"
}

# One path of a report_checks block, kept as the worst of its endpoint over
# the modes
proc finish_path {file} {
  upvar #0 path path
  if {![info exists path(type)]} {
    return
  }
  if {![info exists path(slack)] || ![info exists path(end_pin)]} {
    fail "$file: path to $path(endpoint) has no slack or end pin"
  }
  set check [dict get {max setup min hold} $path(type)]
  set key $::corner_of($file),$check,$path(end_pin)
  set places {- - - -}
  if {[info exists ::place($file,$check,$path(end_pin))]} {
    set places $::place($file,$check,$path(end_pin))
  }
  set record [dict create check $check corner $::corner_of($file) slack $path(slack) \
    start $path(startpoint) end $path(end_pin) \
    start_unit [expr {$path(from_port) ? "port" : [unit $path(startpoint)]}] end_unit [pin_unit $path(end_pin)] \
    launch_latency [expr {$path(launch_time) - $path(launch_edge)}] \
    capture_latency [expr {$path(capture_time) - $path(capture_edge)}] crpr $path(crpr) \
    clock_to_q $path(clock_to_q) cell $path(cell) buffer $path(buffer) buffers $path(buffers) \
    wire $path(wire) depth $path(depth) places $places \
    longest_wire $path(longest_wire) longest_net $path(longest_net) \
    slowest_stage $path(slowest_stage) slowest_cell $path(slowest_cell) slow_cells $path(slow_cells)]
  if {![info exists ::worst($key)] || $path(slack) < [dict get $::worst($key) slack]} {
    set ::worst($key) $record
  }
  lappend ::modes($key) $::mode_of($file)
  incr ::parsed($file,$check)
  unset path
}

# Paths: the launch clock up to the start register's clock pin (or the input
# delay), the data points, then the capture clock and the check's terms
set warnings [dict create]
foreach file $files {
  set channel [open $file]
  set section none
  while {[gets $channel line] >= 0} {
    if {[string match {\[WARNING *} $line]} {
      dict incr warnings $line
      continue
    }
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      finish_path $file
      array set path [list startpoint $name endpoint - from_port 0 \
        launch_edge 0 launch_time 0 capture_edge 0 capture_time 0 crpr 0 \
        clock_to_q 0 cell 0 buffer 0 buffers 0 wire 0 depth 0 previous_pin - \
        longest_wire 0 longest_net - slowest_stage 0 slowest_cell - slow_cells {}]
      set section launch
      continue
    }
    if {![info exists path]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      set path(endpoint) $name
      continue
    }
    if {[regexp {^Path Type: (max|min)} $line -> type]} {
      set path(type) $type
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> - time]} {
      if {$section eq "launch"} {
        set path(launch_edge) $time
        set path(launch_time) $time
      } else {
        set path(capture_edge) $time
        set path(capture_time) $time
        set section capture
      }
      continue
    }
    if {[regexp {input external delay$} $line]} {
      set path(from_port) 1
      set section data
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*output external delay$} $line -> delay time]} {
      set path(capture_time) [expr {$time - $delay}]
      continue
    }
    if {[regexp {data arrival time$} $line]} {
      set section required
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism$} $line -> delay]} {
      set path(crpr) $delay
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      set path(slack) $slack
      continue
    }

    # Pin lines: a driver has fanout, cap, slew, delay and time; a load slew,
    # delay and time, where the delay is the wire's
    if {![regexp {^\s*([-0-9. ]+?)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers - pin cell]} {
      if {[regexp {^\s*$|^Fanout |^-+$|^\s+\(.*\)$|^Path Group: |clock source latency$|clock uncertainty$|library (setup|hold) time$|data required time$} $line]} {
        continue
      }
      fail "$file: unparsed line in the path to $path(endpoint): [string trim $line]"
    }
    set values [regexp -all -inline {\S+} $numbers]
    set delay [lindex $values end-1]
    set time [lindex $values end]
    set driver [expr {[llength $values] == 5}]
    switch $section {
      launch {
        set path(launch_time) $time
        if {[instance_of $pin] eq $path(startpoint)} {
          set section data
        }
      }
      capture {
        set path(capture_time) $time
      }
      data {
        if {$driver && $cell ni {in out}} {
          if {$delay > $path(slowest_stage)} {
            set path(slowest_stage) $delay
            set path(slowest_cell) "$pin $cell, fanout [lindex $values 0]"
          }
          if {![string match *_SL $cell]} {
            lappend path(slow_cells) [instance_of $pin]
          }
        }
        if {!$driver} {
          set path(wire) [expr {$path(wire) + $delay}]
          if {$delay > $path(longest_wire)} {
            set path(longest_wire) $delay
            set path(longest_net) "$path(previous_pin) to $pin"
          }
          set path(end_pin) $pin
        } elseif {[instance_of $pin] eq $path(startpoint)} {
          set path(clock_to_q) [expr {$path(clock_to_q) + $delay}]
        } elseif {[string match BUF* $cell]} {
          set path(buffer) [expr {$path(buffer) + $delay}]
          incr path(buffers)
          incr path(depth)
        } else {
          set path(cell) [expr {$path(cell) + $delay}]
          if {$cell ni {in out}} {
            incr path(depth)
          }
        }
        set path(previous_pin) $pin
      }
    }
  }
  finish_path $file
  close $channel
}

# Every listed endpoint must have been read as a full path
foreach name [array names listed] {
  set count [expr {[info exists parsed($name)] ? $parsed($name) : 0}]
  if {$count != $listed($name)} {
    lassign [split $name ,] file check
    fail "$file: $listed($name) $check endpoints listed, $count full paths read"
  }
}

# Cause of each path. A launch flop whose clock-to-Q reaches 100 ps is an
# x1 scan flop driving a wide fan-out. Wires and repeaters that take 100 ps
# or more, a ninth of the fast period, come from nets that span distance or
# fan out. Anything else is logic depth. Hold paths go by their ends.
proc cause {record} {
  if {[dict get $record check] eq "hold"} {
    if {[string match */SI [dict get $record end]]} {
      return "scan link"
    }
    if {[dict get $record start_unit] eq "port"} {
      return "input port"
    }
    return "functional"
  }
  if {[dict get $record clock_to_q] >= 100} {
    return "flop drive"
  }
  if {[dict get $record wire] + [dict get $record buffer] >= 100} {
    return "wire and fan-out"
  }
  return "logic depth"
}

proc distance {places} {
  if {"-" in $places} {
    return -
  }
  lassign $places x1 y1 x2 y2
  return [format %.0f [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
}

# Classes by check, corner, units and cause
foreach key [array names worst] {
  set record $worst($key)
  dict set record cause [cause $record]
  dict set record modes [lsort -unique $modes($key)]
  set worst($key) $record
  set class [list [dict get $record check] [dict get $record corner] [dict get $record start_unit] \
    [dict get $record end_unit] [dict get $record cause]]
  lappend members($class) $key
}

set rows {}
foreach class [array names members] {
  set failing 0
  set near 0
  set total 0.0
  set depths {}
  set modes_seen {}
  set first ""
  foreach key $members($class) {
    set record $worst($key)
    set slack [dict get $record slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    } else {
      incr near
    }
    lappend depths [dict get $record depth]
    lappend modes_seen {*}[dict get $record modes]
    if {$first eq "" || $slack < [dict get $first slack]} {
      set first $record
    }
  }
  set depths [lsort -integer $depths]
  set order [expr {([lindex $class 0] eq "setup" ? 0 : 2) + ([lindex $class 1] eq "SS" ? 0 : 1)}]
  lappend rows [list $order [dict get $first slack] $class $failing $near $total \
    [lindex $depths 0]-[lindex $depths end] [lsort -unique $modes_seen] $first]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

puts "Grade [lindex $grades 0]: classes of failing endpoints and of those within the near band,"
puts "with the split of each class's worst path (ps, um)"
puts [format "%-5s %-3s %-24s %-24s %-16s %5s %5s %7s %8s %5s %5s %5s %5s %5s %6s %6s %5s %5s %4s  %s" \
  check corner start end cause fail near worst total depth c2q cell rep wire launch capt crpr skew dist modes]
foreach row $rows {
  lassign $row - - class failing near total depths modes_seen first
  lassign $class check corner start end cause
  puts [format "%-5s %-3s %-24s %-24s %-16s %5d %5d %7.1f %8.1f %5s %5.0f %5.0f %5.0f %5.0f %6.1f %6.1f %5.1f %5.1f %4s  %s" \
    $check $corner $start $end $cause $failing $near [dict get $first slack] $total $depths \
    [dict get $first clock_to_q] [dict get $first cell] [dict get $first buffer] [dict get $first wire] \
    [dict get $first launch_latency] [dict get $first capture_latency] [dict get $first crpr] \
    [expr {[dict get $first launch_latency] - [dict get $first capture_latency]}] \
    [distance [dict get $first places]] [join $modes_seen ,]]
}

# Totals by check and cause
foreach key [array names worst] {
  set record $worst($key)
  set name [list [dict get $record check] [dict get $record corner] [dict get $record cause]]
  if {![info exists by_cause($name)]} {
    set by_cause($name) {0 0 0.0 1e9}
  }
  lassign $by_cause($name) failing near total least
  set slack [dict get $record slack]
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  } else {
    incr near
  }
  set by_cause($name) [list $failing $near $total [expr {min($least, $slack)}]]
}
puts ""
puts "Causes"
puts [format "%-5s %-3s %-16s %7s %7s %7s %9s" check corner cause fail near worst total]
foreach name [lsort [array names by_cause]] {
  lassign $by_cause($name) failing near total least
  puts [format "%-5s %-3s %-16s %7d %7d %7.1f %9.1f" {*}$name $failing $near $least $total]
}

# The timer's warnings within the reports
dict for {line count} $warnings {
  puts "note: the reports hold this warning $count times: $line"
}

# Per endpoint, worst first
if {$show_paths} {
  puts ""
  puts "Endpoints"
  set keys [lsort -command {apply {{a b} {
    expr {[dict get $::worst($a) slack] < [dict get $::worst($b) slack] ? -1 : 1}}}} [array names worst]]
  foreach key $keys {
    set record $worst($key)
    puts [format "%-5s %-3s %7.1f %-16s %s to %s, depth %d, clock-to-Q %.1f, cells %.1f, repeaters %.1f (%d), wire %.1f, launch %.1f, capture %.1f, CRPR %.1f, distance %s um, longest wire %.1f (%s), slowest stage %.1f (%s)" \
      [dict get $record check] [dict get $record corner] [dict get $record slack] [dict get $record cause] \
      [dict get $record start] [dict get $record end] [dict get $record depth] [dict get $record clock_to_q] \
      [dict get $record cell] [dict get $record buffer] [dict get $record buffers] [dict get $record wire] \
      [dict get $record launch_latency] [dict get $record capture_latency] [dict get $record crpr] \
      [distance [dict get $record places]] [dict get $record longest_wire] [dict get $record longest_net] \
      [dict get $record slowest_stage] [dict get $record slowest_cell]]
  }
}

# LVT and RVT cells on the data paths of failing and near setup endpoints,
# for a what-if session of flow/grade_timing.tcl (TIMING_SLVT)
if {$slvt_list ne ""} {
  set names {}
  foreach key [array names worst] {
    if {[dict get $worst($key) check] eq "setup"} {
      lappend names {*}[dict get $worst($key) slow_cells]
    }
  }
  set names [lsort -unique $names]
  set channel [open $slvt_list w]
  puts $channel [join $names \n]
  close $channel
  puts ""
  puts "[llength $names] LVT and RVT cells on failing and near setup paths, listed in $slvt_list"
}
