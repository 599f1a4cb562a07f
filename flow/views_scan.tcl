# Scan chain description of the routed block for the test team, and its read-back
# usage: VIEWS_ODB=6_final.odb VIEWS_SCAN_CHAINS=scan_chains.txt VIEWS_SCAN_OUT=scan_chains.rst openroad -exit flow/views_scan.tcl
#        VIEWS_ODB=6_final.odb VIEWS_SCAN_CHAINS=scan_chains.txt VIEWS_SCAN_CHECK=scan_chains.rst openroad -exit flow/views_scan.tcl
# Both trace the chains in the database and hold them to the stitch step's record.

source flow/scan_lib.tcl

set failures 0
proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "SCAN VIEW [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

set generator flow/views_scan.tcl
set clock_names {dsp dsp_clk in in_clk cfg cfg_clk}
set modes {func shift capture}
set files [list $::env(VIEWS_ODB) $::env(VIEWS_SCAN_CHAINS) constraints/clocks.sdc]
foreach mode $modes {
  lappend files constraints/$mode.sdc
}
if {[info exists ::env(VIEWS_SCAN_CHECK)]} {
  lappend files $::env(VIEWS_SCAN_CHECK)
} elseif {![info exists ::env(VIEWS_SCAN_OUT)]} {
  result 0 "neither VIEWS_SCAN_OUT nor VIEWS_SCAN_CHECK is set"
  finish
}
foreach file $files {
  if {![file isfile $file]} {
    result 0 "missing file $file"
    finish
  }
}

# Chains as wired in the database
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set trace [scan::trace_chains $block]
foreach failure [dict get $trace failures] {
  result 0 "database: $failure"
}
set traced [dict get $trace chains]
result [expr {[llength $traced] == $scan::chain_count}] "database: [llength $traced] chains traced from scan_in to scan_out"

set scan_flops 0
set lockup_latches 0
foreach inst [$block getInsts] {
  set master [scan::master_of $inst]
  if {[scan::is_scan_flop $master]} {
    incr scan_flops
  } elseif {[scan::is_lockup_latch $master] && [string match ${scan::lockup_prefix}* [$inst getName]]} {
    incr lockup_latches
  }
}

# The stitch step's record: chain, length, then domain:flop from scan_in to scan_out
set record [dict create]
set file [open $::env(VIEWS_SCAN_CHAINS)]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split [string trim $line] " "]
  set index [lindex $fields 0]
  set flops [lrange $fields 2 end]
  if {![string is integer -strict $index] || [lindex $fields 1] != [llength $flops]} {
    result 0 "record: unreadable line starting [string range $line 0 60]"
    continue
  }
  dict set record $index $flops
}
close $file
result [expr {[dict size $record] == $scan::chain_count}] "record: [dict size $record] chains in $::env(VIEWS_SCAN_CHAINS)"

# One row for each chain: ports, flops, domains in order, lock-up latches, inversions
set rows {}
set lengths {}
set index 0
foreach chain $traced {
  set flops {}
  set runs {}
  set latches {}
  set previous ""
  foreach element $chain {
    lassign $element name kind domain
    set clock [dict get $clock_names $domain]
    if {$kind eq "latch"} {
      lappend latches "$name ($clock)"
      continue
    }
    lappend flops "$domain:[string map {\\ {}} $name]"
    if {$domain ne $previous} {
      lappend runs [list $clock 0]
      set previous $domain
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
  }
  set expected {}
  if {[dict exists $record $index]} {
    set expected [lmap flop [dict get $record $index] {string map {\\ {}} $flop}]
  }
  result [expr {$flops eq $expected}] "chain $index: [llength $flops] flops traced against [llength $expected] in the record, in the same order"

  set inversions [dict get [dict get $trace inverted] $index]
  set polarity [format "%s (%d inversions)" [expr {$inversions % 2 ? "inverted" : "as shifted in"}] $inversions]
  set domains [join [lmap run $runs {format "%s (%d)" {*}$run}] ", "]
  lappend rows [list $index "scan_in\[$index\]" "scan_out\[$index\]" [llength $flops] $domains \
                  [expr {[llength $latches] ? [join $latches ", "] : "none"}] $polarity]
  lappend lengths [llength $flops]
  incr index
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set total [tcl::mathop::+ {*}$lengths]

# Settings of each mode: scan_mode and scan_en from the sign-off constraints, the
# pulse counts and clocks from the specification's test section
set file [open constraints/clocks.sdc]
set scan_period ""
regexp -line {^\s*create_clock\s+-name\s+scan_clk\s+-period\s+(\S+)} [read $file] -> scan_period
close $file
result [string is double -strict $scan_period] "constraints: scan_clk period $scan_period ps"

set pulse_settings {
  func    "not used"
  shift   "not used (set for the next capture before scan_en falls)"
  capture "0, 1 or 2 pulses of the OCC's clock after each fall of scan_en (3 gives 2), held through the capture"
}
set domain_clocks {
  func    {"dsp_clk and in_clk through the open OCC gates" cfg_clk}
  shift   {"scan_clk through the OCC clock muxes" "scan_clk through u_cfg_clock_mux"}
  capture {"the programmed pulses of dsp_clk and in_clk from the OCCs" "scan_clk, one slow pulse, in a capture cycle without OCC pulses"}
}
set mode_rows {}
foreach mode $modes {
  set file [open constraints/$mode.sdc]
  set text [read $file]
  close $file
  set values [dict create]
  foreach {-> value port} [regexp -all -line -inline {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(scan_mode|scan_en)\]} $text] {
    dict set values $port $value
  }
  result [expr {[dict size $values] == 2}] "constraints: $mode.sdc holds scan_mode and scan_en by case analysis"
  if {[dict size $values] == 2} {
    lappend mode_rows [list $mode [dict get $values scan_mode] [dict get $values scan_en] \
                         [dict get $pulse_settings $mode] {*}[dict get $domain_clocks $mode]]
  }
}

# Tables as reStructuredText list tables, one cell a line
proc table {title header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set marker "   * - "
    foreach cell $row {
      lappend lines "$marker$cell"
      set marker "     - "
    }
  }
  return $lines
}

set chain_header {Chain "Scan input" "Scan output" Flops "Domains from scan input to scan output (flops)" \
                    "Lock-up latches (clock)" "Data at scan output"}
set mode_header {Mode scan_mode scan_en "scan_pulses_dsp, scan_pulses_in" "dsp and in domains clocked by" \
                   "cfg domain clocked by"}

if {[info exists ::env(VIEWS_SCAN_OUT)]} {
  set title "Scan chains of rxeq_slice"
  set lines [list \
    ".. Generated by $generator from the routed database [file tail $::env(VIEWS_ODB)] and the stitch record\
       [file tail $::env(VIEWS_SCAN_CHAINS)]. Do not edit." \
    "" $title [string repeat = [string length $title]] "" \
    "The block has $scan::chain_count scan chains with $total scan flops, $shortest to $longest flops a chain.\
     Chain i runs from the port scan_in\[i\] to scan_out\[i\]. A chain takes as many shift cycles as it has\
     flops. Every scan flop is an SDFH whose only output is QN, so each flop inverts the data that passes it,\
     and the last column gives what that makes of a bit at the scan output." \
    "" \
    "In shift every flop is clocked by scan_clk (period [format %g [expr {$scan_period / 1000.0}]] ns). In\
     capture each flop is clocked by its own domain's clock, given in the fifth column in the order in which\
     the chain passes the domains. Where a chain passes from one domain to the next, a lock-up latch on the\
     earlier domain's clock holds the data for half a cycle and adds no shift cycle." \
    ""]
  lappend lines {*}[table Chains $chain_header $rows]
  lappend lines "" \
    "The modes are set by scan_mode and scan_en as the sign-off constraints hold them. The pulse counts are static\
     inputs of the two OCCs." \
    ""
  lappend lines {*}[table Modes $mode_header $mode_rows]
  lappend lines "" \
    "The tester's rules for changing scan_mode, scan_en and scan_clk are those of the integration notes, section\
     Test mode." \
    ""
  set file [open $::env(VIEWS_SCAN_OUT) w]
  puts -nonewline $file [join $lines \n]
  close $file
  result [expr {!$failures}] "written $::env(VIEWS_SCAN_OUT): $scan::chain_count chains, $total flops, $lockup_latches lock-up latches"
  finish
}

# Read-back: the file's tables against the database, the record and the constraints
set file [open $::env(VIEWS_SCAN_CHECK)]
set lines [split [read $file] \n]
close $file
result [string match ".. Generated by $generator *" [lindex $lines 0]] "file: first line names $generator"

set tables [dict create]
set title ""
foreach line $lines {
  if {[regexp {^\.\. list-table:: (.+)$} $line -> title]} {
    dict set tables $title {}
  } elseif {$title ne "" && [regexp {^   \* - (.*)$} $line -> cell]} {
    dict lappend tables $title [list $cell]
  } elseif {$title ne "" && [regexp {^     - (.*)$} $line -> cell]} {
    set table [dict get $tables $title]
    lset table end [concat [lindex $table end] [list $cell]]
    dict set tables $title $table
  } elseif {$title ne "" && [regexp {^\S} $line]} {
    set title ""
  }
}

foreach {name header expected} [list Chains $chain_header $rows Modes $mode_header $mode_rows] {
  if {![dict exists $tables $name]} {
    result 0 "file: no table $name"
    continue
  }
  set found [dict get $tables $name]
  result [expr {[list {*}[lindex $found 0]] eq [list {*}$header]}] "file: header of table $name"
  set found [lrange $found 1 end]
  result [expr {[llength $found] == [llength $expected]}] "file: [llength $found] rows in table $name, expected [llength $expected]"
  set wrong {}
  foreach row $found {
    set key [lindex $row 0]
    set match [lsearch -inline -index 0 $expected $key]
    if {$row ne $match} {
      lappend wrong $key
    }
  }
  result [expr {![llength $wrong]}] "file: rows of table $name that differ from the database and constraints: [llength $wrong] [lrange $wrong 0 9]"
}

# Rules of the block, read from the file alone
if {[dict exists $tables Chains]} {
  set chains [lrange [dict get $tables Chains] 1 end]
  set numbers {}
  for {set index 0} {$index < $scan::chain_count} {incr index} {
    lappend numbers $index
  }
  set indices [lmap row $chains {lindex $row 0}]
  result [expr {$indices eq $numbers}] \
    "file: [llength $chains] chains numbered [lindex $indices 0] to [lindex $indices end], expected 0 to [expr {$scan::chain_count - 1}] in order"
  set file_lengths [lmap row $chains {lindex $row 3}]
  set file_latches 0
  foreach row $chains {
    if {[lindex $row 5] ne "none"} {
      incr file_latches [llength [split [lindex $row 5] ,]]
    }
  }
  if {[llength $file_lengths] && [string is list $file_lengths] && ![catch {tcl::mathfunc::min {*}$file_lengths} low]} {
    set high [tcl::mathfunc::max {*}$file_lengths]
    result [expr {$low > 0 && $high <= 1.1 * $low}] "file: chain lengths $low to $high, within 10%"
    result [expr {[tcl::mathop::+ {*}$file_lengths] == $scan_flops}] \
      "file: [tcl::mathop::+ {*}$file_lengths] flops on chains, the database has $scan_flops scan flops"
  } else {
    result 0 "file: chain lengths unreadable"
  }
  result [expr {$file_latches == $lockup_latches}] "file: $file_latches lock-up latches, the database has $lockup_latches"
}
finish
