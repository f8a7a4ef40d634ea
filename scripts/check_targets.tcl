# Final layout target check

set level $::env(LEVEL)
set odb_file $::env(ODB)
puts "checking $odb_file against the $level layout targets"

# Take the targets table and the shared procs from the floorplan check
# Only the proc definitions and the table are evaluated, because the rest of that file runs its own
# checks and exits.
set floorplan_check [file join [file dirname [info script]] check_floorplan.tcl]
set channel [open $floorplan_check]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^(proc |set targets )} $command]} {
    eval $command
  }
  set command ""
}
close $channel
foreach name {result some edge_on} {
  if {[info procs $name] eq ""} {
    puts "FAIL inputs: no proc $name in $floorplan_check"
    exit 1
  }
}
if {![info exists targets] || ![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set counts {PASS 0 FAIL 0 MISS 0}

# Read the database
if {![file exists $odb_file]} {
  result FAIL inputs "missing $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result FAIL inputs "no block in $odb_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances into macros, tiles, physical-only cells and standard cells
set tile_master prop_tile
set macro_area 0.0
set macro_count 0
set tiles {}
set cell_area 0.0
set cell_count 0
set slvt_count 0
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    if {[$master getName] eq $tile_master} {
      lappend tiles $inst
    }
    continue
  }
  if {[regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
puts [format "found %d standard cells, %d physical-only cells (taps, fillers, decaps) and %d macros" \
  $cell_count $physical_count $macro_count]

# Check utilization of the core by cells and macros
# The 54% target sizes the core from the synthesized netlist, which check_floorplan.tcl judges. On the
# final database every clock tree, hold and repair cell counts too, so it may run up to 10 points over.
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]
set counted [format "%.1f um2 of standard cells (taps, fillers and decaps excluded) and %.1f um2 of %d macros in %.1f um2 of core, %.1f%%" \
  $cell_area $macro_area $macro_count $core_area $utilization]
set utilization_range [dict get $target utilization]
if {[llength $utilization_range] == 2} {
  set ceiling [expr {[lindex $utilization_range 1] + 10}]
  result [expr {$utilization <= $ceiling ? "PASS" : "FAIL"}] utilization/layout "$counted (at most $ceiling%)"
} else {
  puts "info utilization/layout: $counted, no target at this level"
}

# Report utilization by the floorplan's rule, with the hardened tiles and their area left out
# The top's own cells and macros then count over the core that the tiles leave, so the figure
# compares with the tile's 54%. In the tile no macro is a tile and the figure is the one above.
set tile_area 0.0
foreach tile $tiles {
  set master [$tile getMaster]
  set tile_area [expr {$tile_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set own_macro_area [expr {$macro_area - $tile_area}]
set free_core_area [expr {$core_area - $tile_area}]
set own_utilization [expr {$free_core_area > 0 ? 100.0 * ($cell_area + $own_macro_area) / $free_core_area : 0.0}]
set left_out [expr {[llength $tiles] ? [format ", %d tiles of %.1f um2 left out" [llength $tiles] $tile_area] : ""}]
puts [format "info utilization/cells_and_macros: %.1f um2 of standard cells and %.1f um2 of %d macros in %.1f um2 of core%s, %.1f%%" \
  $cell_area $own_macro_area [expr {$macro_count - [llength $tiles]}] $free_core_area $left_out $own_utilization]

# Check the SLVT share of the standard cells
set slvt_max 35.0
if {$cell_count == 0} {
  result FAIL cells/slvt "no standard cells in the database"
} else {
  set share [expr {100.0 * $slvt_count / $cell_count}]
  result [expr {$share <= $slvt_max ? "PASS" : "FAIL"}] cells/slvt \
    [format "%d of %d standard cells are SLVT, %.1f%% (at most %g%%)" $slvt_count $cell_count $share $slvt_max]
}

# Check the B0 budgets against the A0 database, when one is named
# Every added, resized, moved or removed instance counts against 8% of A0's instances, and taps and
# fillers count in neither. Hold cells are those that hold repair names hold*, in A0 and in B0.
if {[info exists ::env(A0_ODB)] && $::env(A0_ODB) ne ""} {
  set a0_file $::env(A0_ODB)
  if {![file readable $a0_file]} {
    result FAIL inputs "missing $a0_file"
    exit 1
  }
  set a0_db [odb::dbDatabase_create]
  odb::read_db $a0_db $a0_file
  if {[$a0_db getChip] eq "NULL" || [[$a0_db getChip] getBlock] eq "NULL"} {
    result FAIL inputs "no block in $a0_file"
    exit 1
  }
  puts "B0 budgets of $odb_file against $a0_file"

  # List the instances of each database with cell and place
  proc logical_instances {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $found
  }
  set a0_instances [logical_instances [[$a0_db getChip] getBlock]]
  set b0_instances [logical_instances $block]

  # Count the touched instances
  set touched [dict create added 0 resized 0 moved 0 removed 0]
  dict for {name entry} $b0_instances {
    if {![dict exists $a0_instances $name]} {
      dict incr touched added
      continue
    }
    lassign [dict get $a0_instances $name] a0_master a0_x a0_y
    lassign $entry master x y
    if {$master ne $a0_master} {
      dict incr touched resized
    } elseif {$x != $a0_x || $y != $a0_y} {
      dict incr touched moved
    }
  }
  dict for {name entry} $a0_instances {
    if {![dict exists $b0_instances $name]} {
      dict incr touched removed
    }
  }
  set budget_max 8.0
  set a0_count [dict size $a0_instances]
  set touched_count [tcl::mathop::+ {*}[dict values $touched]]
  if {$a0_count == 0} {
    result FAIL b0/budget "no instances in $a0_file"
  } else {
    set share [expr {100.0 * $touched_count / $a0_count}]
    result [expr {$share <= $budget_max ? "PASS" : "FAIL"}] b0/budget [format \
      "%d of %d A0 instances touched, %.2f%% (at most %g%%): %d added, %d resized, %d moved, %d removed" \
      $touched_count $a0_count $share $budget_max {*}[dict values $touched]]
  }

  # Sum the area of the hold cells
  set hold_max 10.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [dict exists $b0_instances [$inst getName]]} {
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr hold_count
    }
  }
  if {$cell_area <= 0} {
    result FAIL b0/hold_area "no standard cell area in $odb_file"
  } else {
    set share [expr {100.0 * $hold_area / $cell_area}]
    result [expr {$share < $hold_max ? "PASS" : "FAIL"}] b0/hold_area [format \
      "%d hold cells, %.1f of %.1f um2 of standard cells, %.2f%% (under %g%%)" \
      $hold_count $hold_area $cell_area $share $hold_max]
  }
}

# Check the outline, and the tiles in a row in instance order with narrow channels
if {[dict exists $target aspect]} {
  set ratio [expr {[$die dx] / double([$die dy])}]
  lassign [dict get $target aspect] ratio_low ratio_high
  set outline [format "%.3f x %.3f um, %.2f:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]
  result [expr {$ratio >= $ratio_low && $ratio <= $ratio_high ? "PASS" : "FAIL"}] outline/aspect \
    "$outline (target 3.2:1, $ratio_low to $ratio_high)"

  set tile_count 4
  set placed {}
  set indices {}
  set unnamed {}
  foreach inst $tiles {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> index]} {
      lappend indices $index
      set label "g_tile\[$index\]"
    } else {
      lappend unnamed $name
      set label $name
    }
    lappend placed [list [[$inst getBBox] xMin] $label $inst]
  }
  set indices [lsort -integer $indices]
  set expected {}
  for {set index 0} {$index < $tile_count} {incr index} {
    lappend expected $index
  }
  if {[llength $unnamed] || $indices ne $expected} {
    result FAIL tiles/instances "expected g_tile\[0..[expr {$tile_count - 1}]\].u_tile of $tile_master, found indices {$indices} and other names {[some $unnamed]}"
  } else {
    result PASS tiles/instances "$tile_count instances g_tile\[0..[expr {$tile_count - 1}]\].u_tile of $tile_master"
  }

  # Compare the west-to-east order with the instance order, and measure the channels between neighbours
  set placed [lsort -integer -index 0 $placed]
  set order [lmap entry $placed {lindex $entry 1}]
  set heights {}
  set gaps {}
  set wide {}
  set previous ""
  foreach entry $placed {
    lassign $entry x_min label inst
    set box [$inst getBBox]
    dict set heights [$box yMin] 1
    if {$previous ne ""} {
      lassign $previous previous_label previous_box
      set gap [expr {([$box xMin] - [$previous_box xMax]) / double($dbu)}]
      lappend gaps [format "%.3f" $gap]
      if {$gap < 0 || $gap > [dict get $target channel_max]} {
        lappend wide [format "%s to %s %.3f um" $previous_label $label $gap]
      }
    }
    set previous [list $label $box]
  }
  if {[llength $placed] < 2} {
    result FAIL tiles/row "[llength $placed] tiles found"
  } elseif {[dict size $heights] > 1} {
    result FAIL tiles/row "tiles stand at [dict size $heights] heights"
  } elseif {$order ne [lmap index $expected {string cat "g_tile\[$index\]"}]} {
    result FAIL tiles/row "from west to east the tiles are [join $order {, }], not g_tile\[0\] to g_tile\[[expr {$tile_count - 1}]\]"
  } else {
    result PASS tiles/row "g_tile\[0\] to g_tile\[[expr {$tile_count - 1}]\] in a row from west to east"
  }
  if {[llength $wide]} {
    result FAIL tiles/channels "overlapping or wider than [dict get $target channel_max] um: [some $wide]"
  } elseif {[llength $gaps]} {
    result PASS tiles/channels "channels of [join $gaps {, }] um (at most [dict get $target channel_max] um)"
  }
}

# Check pin sides
set misplaced {}
set unplaced {}
set die_width [$die dx]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {![llength [$bterm getBPins]] || $box eq "NULL" || ([$box dx] == 0 && [$box dy] == 0)} {
    lappend unplaced $name
    continue
  }
  set wanted ""
  dict for {pattern side} [dict get $target sides] {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  set sides [edge_on $box $die]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set ok [expr {[lindex [split $wanted _] 0] in $sides}]
  if {$ok && $wanted eq "south_west_half"} {
    set ok [expr {$centre < $die_width / 2.0}]
  } elseif {$ok && $wanted eq "south_centre"} {
    set ok [expr {$centre > $die_width / 3.0 && $centre < 2.0 * $die_width / 3.0}]
  }
  if {!$ok} {
    lappend misplaced "$name (not [string map {_ " "} $wanted])"
  }
}
if {[llength $unplaced]} {
  result FAIL pins/placed "no pin shape for [some $unplaced]"
}
if {[llength $misplaced]} {
  result FAIL pins/sides "[llength $misplaced] on the wrong side: [some $misplaced]"
} else {
  result PASS pins/sides "every pin on its side"
}

# Summarize
puts "[dict get $counts PASS] passed, [dict get $counts FAIL] failed, [dict get $counts MISS] missed"
if {[dict get $counts FAIL]} {
  exit 1
}
if {[dict get $counts MISS]} {
  exit 3
}
exit 0
