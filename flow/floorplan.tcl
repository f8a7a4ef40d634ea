# Floorplan

source [file dirname [info script]]/open.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $::env(BLOCK_NAMES) {
  read_lef $::env(BLOCK_VIEW_DIR)/$block.lef
}
read_verilog $build_dir/1_synth.v
link_design $top_module
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set std_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
utl::info FLW 10 [format "Synthesized cell area %.1f um2, macro area %.1f um2 in %d macros" \
  $std_area $macro_area [llength $macros]]

# List the supply strap bands that a pin must keep clear of
# pdngen centres the first strap of each pair (VSS) at the offset from the core origin and puts
# its VDD twin one width and spacing above it.
proc strap_bands {strap origin extent} {
  set bands {}
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set start [expr {$origin + [dict get $strap offset] - $width / 2}]
  for {} {$start < $extent} {set start [expr {$start + [dict get $strap pitch]}]} {
    lappend bands [list [expr {$start - $spacing}] [expr {$start + 2 * $width + 2 * $spacing}]]
  }
  return $bands
}

proc clear_of {position bands} {
  foreach band $bands {
    if {$position > [lindex $band 0] - 0.05 && $position < [lindex $band 1] + 0.05} {
      return 0
    }
  }
  return 1
}

# Snap a position across the tracks of a layer (the kit's make_tracks grid)
proc on_track {layer position} {
  lassign [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}} $layer] offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Place pins in order along one die edge, skipping the strap bands, up to a limit
proc place_edge_pins {names edge layer start pitch bands limit} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
  set position $start
  foreach name $names {
    while {![clear_of [on_track $layer $position] $bands]} {
      set position [expr {$position + 0.048}]
    }
    set track [on_track $layer $position]
    if {$track > $limit} {
      utl::error FLW 13 "No room on the $edge edge for $name"
    }
    switch $edge {
      west {set location "0.15 $track"; set size "0.3 $width"}
      east {set location "[expr {[$die xMax] / double($dbu) - 0.15}] $track"; set size "0.3 $width"}
      south {set location "$track 0.15"; set size "$width 0.3"}
      north {set location "$track [expr {[$die yMax] / double($dbu) - 0.15}]"; set size "$width 0.3"}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Size the core, then place macros, blockages and pins
source $flow_dir/floorplan_$::env(LEVEL).tcl

# Check that every macro is legal
set core [$block getCoreArea]
set mfg_grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $mfg_grid || [$box yMin] % $mfg_grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }

  # Each signal pin must sit on a routing track of its layer
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
      lappend problems "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}
if {[llength $problems] > 0} {
  utl::error FLW 11 "Illegal macro placement:\n[join $problems \n]"
}
utl::info FLW 12 "[llength $macros] macros placed legally"

# Insert tap cells with the kit settings
# Row pieces under 14 um between macros would get no tap, so tapcell drops them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Report and save
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set channel [open $report_dir/floorplan.rpt w]
puts $channel [format "die %.3f x %.3f um" [expr {[$die_box dx] / double($dbu)}] [expr {[$die_box dy] / double($dbu)}]]
puts $channel [format "core (%.3f %.3f) to (%.3f %.3f) um, %.1f um2" \
  [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
  [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}] $core_area]
puts $channel [format "cell area %.1f um2, macro area %.1f um2, utilization of the free core %.1f%%" \
  $std_area $macro_area [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $channel [format "%-40s %-20s %-4s (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel [format "%s blockage (%.3f %.3f) to (%.3f %.3f)" \
    [expr {[$blockage isSoft] ? "soft" : "hard"}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel
puts [exec cat $report_dir/floorplan.rpt]
write_db $build_dir/2_floorplan.odb
