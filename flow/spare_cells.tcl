# Spare cell groups for metal-only changes, sourced before detailed placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents
# The kit has no 2:1 mux. An AO22 with one of the group's inverters on the
# select makes one.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    2
  ao21  AO21x1_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_width [$tie_master getWidth]
set group_area [expr {[$tie_master getWidth] * [$tie_master getHeight]}]
foreach {kind name count} $group_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  set masters($kind) $master
  set group_width [expr {$group_width + $count * [$master getWidth]}]
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight]}]
}

proc write_spare_list {block file_name header} {
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend lines [format "%-24s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                       [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set channel [open $file_name w]
  puts $channel "# Written by flow/spare_cells.tcl: instance, master, x and y in um (lower left), $header"
  puts $channel [join [lsort -dictionary $lines] \n]
  close $channel
  return [llength $lines]
}

if {[info exists ::env(SPARE_CELLS_FILE)]} {
  set spare_file $::env(SPARE_CELLS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set spare_file $::env(RESULTS_DIR)/spare_cells.txt
} else {
  set spare_file spare_cells.txt
}

# Sourced again on a database that has its spares, the script only writes the
# list, with the cells where they now stand
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set count [write_spare_list $block $spare_file "as placed"]
    puts "spare cells: $count already in the database, listed in $spare_file"
    return
  }
}

# Logic area per bin
set core [$block getCoreArea]
set bin_size [expr {round(10.8 * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin_size)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin_size)))}]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    error "spare cells: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(max(($x - [$core xMin]) / $bin_size, 0), $columns - 1)}]
  set row [expr {min(max(($y - [$core yMin]) / $bin_size, 0), $rows - 1)}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend bin_cells($column,$row) [list $x $y $area [$inst getName]]
  set bin_area($column,$row) [expr {[info exists bin_area($column,$row)] ? $bin_area($column,$row) + $area : $area}]
  set logic_area [expr {$logic_area + $area}]
}

# Groups per bin
# A bin holds about half a group, so plain rounding would leave most bins
# empty or full. The bins are walked row by row, turning at each end, and each
# takes the whole groups of its share plus what the bins before it left over.
# Any stretch of the walk is then within one group of its logic's share.
set group_count [expr {max(1, round(0.01 * $logic_area / $group_area))}]
set carry 0.5
for {set row 0} {$row < $rows} {incr row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$row % 2 ? $columns - 1 - $step : $step}]
    set groups($column,$row) 0
    if {![info exists bin_area($column,$row)]} {
      continue
    }
    set carry [expr {$carry + $group_count * $bin_area($column,$row) / $logic_area}]
    set groups($column,$row) [expr {int($carry)}]
    set carry [expr {$carry - $groups($column,$row)}]
  }
}

# Group anchors
# A bin with n groups is cut into n slices of equal logic area from west to
# east. Each group sits on the logic cell nearest its slice's centroid, so that
# no group lands over a macro or in the notch.
set anchors {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set count $groups($column,$row)
    if {$count == 0} {
      continue
    }
    set cells [lsort -real -index 0 [lsort -dictionary -index 3 $bin_cells($column,$row)]]
    set slice_area [expr {$bin_area($column,$row) / $count}]
    set sum 0.0
    array unset slice_cells
    foreach cell $cells {
      set area [lindex $cell 2]
      set slice [expr {min($count - 1, int(($sum + $area / 2) / $slice_area))}]
      lappend slice_cells($slice) $cell
      set sum [expr {$sum + $area}]
    }
    for {set slice 0} {$slice < $count} {incr slice} {
      set sum 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach cell $slice_cells($slice) {
        lassign $cell x y area
        set sum [expr {$sum + $area}]
        set sum_x [expr {$sum_x + $area * $x}]
        set sum_y [expr {$sum_y + $area * $y}]
      }
      set centroid_x [expr {$sum_x / $sum}]
      set centroid_y [expr {$sum_y / $sum}]
      set nearest {}
      foreach cell $slice_cells($slice) {
        set distance [expr {hypot([lindex $cell 0] - $centroid_x, [lindex $cell 1] - $centroid_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $cell
          set nearest_distance $distance
        }
      }
      lappend anchors [lrange $nearest 0 1]
    }
  }
}
if {[llength $anchors] != $group_count} {
  error "spare cells: [llength $anchors] anchors for $group_count groups"
}

# Groups
# Each group's cells go side by side in the anchor's row; detailed placement
# legalizes them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set spare_nets {}
set group 0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y
  set x [expr {$anchor_x - $group_width / 2}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $group_width)}]
  set y [expr {[$core yMin] + (($anchor_y - [$core yMin]) / $row_height) * $row_height}]

  set tie_net [odb::dbNet_create $block spare_${group}_low]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_0]
  if {$tie_net eq "NULL" || $tie eq "NULL"} {
    error "spare cells: spare_${group}_low or spare_${group}_tie_0 exists already"
  }
  [$tie findITerm L] connect $tie_net
  lappend spare_nets $tie_net
  set members [list $tie]
  foreach {kind name count} $group_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $masters($kind) spare_${group}_${kind}_$index]
      if {$inst eq "NULL"} {
        error "spare cells: spare_${group}_${kind}_$index exists already"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  lappend spares {*}$members
  incr group
}

# Supplies, then kept from repair
# global_connect skips an instance that is kept, so it runs first.
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# List and summary
write_spare_list $block $spare_file "as inserted, before detailed placement"
set spare_area [expr {$group_count * $group_area / double($dbu * $dbu)}]
set used_bins 0
set logic_bins 0
foreach key [array names bin_area] {
  incr logic_bins
  if {$groups($key) > 0} {
    incr used_bins
  }
}
puts [format "spare cells: %d groups in %d of %d bins with logic, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
        $group_count $used_bins $logic_bins [llength $spares] $spare_area \
        [expr {100 * $spare_area * $dbu * $dbu / $logic_area}] [expr {$logic_area / ($dbu * $dbu)}]]
puts "spare cells: listed in $spare_file"
