# Floorplan and scan target check

set level $::env(LEVEL)
set odb_file $::env(ODB)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set synth_file [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : [file join [file dirname $odb_file] 1_synth.v]}]
puts "checking $odb_file against the $level targets, settings from $settings_file"

# List the targets of each level
set targets {
  prop_tile {
    signal_top M6 supply_top M6 utilization {52 56} hold_band {5 7} scan_chains 4
    sides {
      {^(in_|cfg_in_|scan_in)} west
      {^(out_|cfg_out_|scan_out)} east
      {^inj_} south_west_half
      {^(clk|rst|scan_en|test_mode)$} south_centre
    }
  }
  prop_cluster {
    signal_top M7 supply_top M9 utilization {} hold_band {5 7} scan_chains 5
    aspect {3.0 3.4} channel_max 12.0 row_min 14.0
    sides {
      {^(in_|inj_)} west
      {^out_} east
      {^(reg_|cfg_clk$|cfg_rst_n$)} north
      {^(clk|rst_n)$} south_centre
      {^(scan_en|test_mode|scan_in|scan_out)} south
    }
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# Record one result
set counts {PASS 0 FAIL 0 MISS 0}
proc result {status name detail} {
  global counts
  dict incr counts $status
  puts "$status $name: $detail"
}

# Shorten a list of names for a message
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Read the database and the flow settings
if {![file exists $odb_file] || ![file exists $settings_file]} {
  result FAIL inputs "missing [expr {[file exists $odb_file] ? $settings_file : $odb_file}]"
  exit 1
}
read_db $odb_file
source $settings_file
if {[info exists ::env(PRODUCT_SETTINGS)] && $::env(PRODUCT_SETTINGS) ne ""} {
  source $::env(PRODUCT_SETTINGS)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set signal_top [$tech findLayer [dict get $target signal_top]]
set supply_top [$tech findLayer [dict get $target supply_top]]

# Check the utilization setting
set utilization_range [dict get $target utilization]
if {[llength $utilization_range] == 2} {
  if {![info exists core_utilization]} {
    result FAIL settings/utilization "core_utilization is not set"
  } else {
    set percent [expr {100.0 * $core_utilization}]
    lassign $utilization_range low high
    result [expr {$percent >= $low && $percent <= $high ? "PASS" : "FAIL"}] settings/utilization \
      [format "core_utilization %.1f%% (target %g to %g%%)" $percent $low $high]
  }
}

# Check the hold band setting
lassign [dict get $target hold_band] band_low band_high
if {![info exists hold_band_um]} {
  result FAIL settings/hold_band "hold_band_um is not set"
} else {
  result [expr {$hold_band_um >= $band_low && $hold_band_um <= $band_high ? "PASS" : "FAIL"}] settings/hold_band \
    "hold_band_um $hold_band_um (target $band_low to $band_high um)"
}

# Check the layer settings
set too_high {}
foreach name {signal_layers clock_layers pin_layer_free pin_layer_over_macro pin_layer_south} {
  if {![info exists $name]} {
    continue
  }
  set top_name [lindex [split [set $name] -] end]
  set layer [$tech findLayer $top_name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
    lappend too_high "$name [set $name]"
  }
}
if {![info exists signal_layers]} {
  result FAIL settings/layers "signal_layers is not set"
} elseif {[llength $too_high]} {
  result FAIL settings/layers "above [$signal_top getName]: [some $too_high]"
} else {
  result PASS settings/layers "signal_layers $signal_layers, nothing above [$signal_top getName]"
}

# Sort the instances into macros and standard cells
set macros {}
set cell_area 0.0
set macro_area 0.0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    lappend scan_flops $inst
  }
}

# Check utilization of the core by cells and macros, as synthesized and as placed
# The synthesized netlist sized the core. Repair and the clock tree add up to 10 points after it.
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength $utilization_range] == 2} {
  lassign $utilization_range low high
  if {![file exists $synth_file]} {
    result FAIL utilization/synthesized "no netlist $synth_file"
  } else {
    set synth_area 0.0
    set channel [open $synth_file]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL"} {
          set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
      }
    }
    close $channel
    set percent [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
    result [expr {$percent >= $low && $percent <= $high ? "PASS" : "FAIL"}] utilization/synthesized \
      [format "%.1f um2 of cells and %.1f um2 of macros in %.1f um2 of core, %.1f%% (target %g to %g%%)" \
        $synth_area $macro_area $core_area $percent $low $high]
  }
  set ceiling [expr {$high + 10}]
  result [expr {$placed <= $ceiling ? "PASS" : "FAIL"}] utilization/placed \
    [format "%.1f um2 of cells placed with the macros, %.1f%% (at most %g%%)" $cell_area $placed $ceiling]
} else {
  puts [format "info utilization: %.1f um2 of cells and %.1f um2 of macros in %.1f um2 of core, %.1f%%" \
    $cell_area $macro_area $core_area $placed]
}

# Find the edge of a box that lies on a boundary box, or none
proc edge_on {box boundary} {
  set found {}
  if {[$box xMin] <= [$boundary xMin]} { lappend found west }
  if {[$box xMax] >= [$boundary xMax]} { lappend found east }
  if {[$box yMin] <= [$boundary yMin]} { lappend found south }
  if {[$box yMax] >= [$boundary yMax]} { lappend found north }
  return $found
}

# Find the macro edge that holds all of its signal pins, or none
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    dict set sides [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] 1
  }
  return [expr {[dict size $sides] == 1 ? [dict keys $sides] : ""}]
}

# Check each single-edge macro: flush with the core, pins facing the logic, and its keep-outs
set opposite {west east east west south north north south}
set facing {}
set unflush {}
set bands {}
set tile_orients {}
set partitions 0
foreach inst $macros {
  set name [$inst getName]
  set edge [pin_edge $inst]
  if {$edge eq ""} {
    dict set tile_orients [$inst getOrient] 1
    incr partitions
    continue
  }
  set box [$inst getBBox]
  set flush [edge_on $box $core]
  set gaps [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {![llength $flush]} {
    lappend unflush $name
  }
  if {$edge eq $nearest || [dict get $opposite $edge] ne $nearest} {
    lappend facing "$name ([$inst getOrient], pins on its $edge edge, next to the $nearest core edge)"
  }

  # Look for the soft band on the pin edge and the hard keep-out behind it
  set pins_low {}
  set pins_high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set along [expr {$edge in {west east} ? [list [$pin yMin] [$pin yMax]] : [list [$pin xMin] [$pin xMax]]}]
    lappend pins_low [lindex $along 0]
    lappend pins_high [lindex $along 1]
  }
  set span [list [tcl::mathfunc::min {*}$pins_low] [tcl::mathfunc::max {*}$pins_high]]
  set face [dict get {west xMin east xMax south yMin north yMax} $edge]
  set outward [dict get {west -1 east 1 south -1 north 1} $edge]
  set reach [$box $face]
  set found {soft 0 hard 0}
  foreach kind {soft hard} {
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] != ($kind eq "soft")} {
        continue
      }
      set area [$blockage getBBox]
      set near [$area [dict get {west xMax east xMin south yMax north yMin} $edge]]
      set far [$area $face]
      set along [expr {$edge in {west east} ? [list [$area yMin] [$area yMax]] : [list [$area xMin] [$area xMax]]}]
      if {abs($near - $reach) > $dbu / 10 || [lindex $along 0] > [lindex $span 0] || [lindex $along 1] < [lindex $span 1]} {
        continue
      }
      set depth [expr {$outward * ($far - $near) / double($dbu)}]
      if {$depth <= 0} {
        continue
      }
      if {$kind eq "soft" && ($depth < $band_low || $depth > $band_high)} {
        continue
      }
      dict set found $kind $depth
      set reach $far
      break
    }
  }
  if {[dict get $found soft] == 0} {
    lappend bands "$name (no soft band)"
  } elseif {[dict get $found hard] == 0} {
    lappend bands "$name (no hard keep-out behind the band)"
  }
}
set edge_macros [expr {[llength $macros] - $partitions}]
if {[llength $unflush]} {
  result FAIL macros/flush "not flush with a core edge: [some $unflush]"
} else {
  result PASS macros/flush "$edge_macros macros flush with a core edge"
}
if {[llength $facing]} {
  result FAIL macros/orientation "pins face the core edge instead of the logic: [some $facing]"
} else {
  result PASS macros/orientation "$edge_macros macros face the logic"
}
if {[llength $bands]} {
  result FAIL macros/keepouts "missing along the pin edge of [some $bands]"
} else {
  result PASS macros/keepouts "$edge_macros macros have a soft band of $band_low to $band_high um and a hard keep-out behind it"
}
if {[dict size $tile_orients] > 1} {
  result FAIL macros/partitions "partitions stand in several orientations: [dict keys $tile_orients]"
} elseif {[dict size $tile_orients] == 1} {
  result PASS macros/partitions "all $partitions partition copies stand in [dict keys $tile_orients]"
}

# Check the outline, the row of partitions and the rows that may hold cells
# Rows under 14 um beside a macro get no well taps, so no row piece may be narrower, and the
# channels between partitions must hold no row at all.
if {[dict exists $target aspect]} {
  set ratio [expr {[$die dx] / double([$die dy])}]
  lassign [dict get $target aspect] ratio_low ratio_high
  set outline [format "%.3f x %.3f um, %.2f:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]
  if {$ratio < $ratio_low || $ratio > $ratio_high} {
    result FAIL outline/aspect "$outline, outside $ratio_low to $ratio_high"
  } else {
    result PASS outline/aspect $outline
  }

  set copies {}
  foreach inst $macros {
    if {[pin_edge $inst] eq ""} {
      lappend copies [list [[$inst getBBox] xMin] $inst]
    }
  }
  set copies [lsort -integer -index 0 $copies]
  set channels {}
  set wide {}
  set heights {}
  for {set index 0} {$index < [llength $copies]} {incr index} {
    set box [[lindex $copies $index 1] getBBox]
    dict set heights [$box yMin] 1
    if {$index > 0} {
      set previous [[lindex $copies [expr {$index - 1}] 1] getBBox]
      set gap [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]
      lappend channels [list [$previous xMax] [$box xMin] [$box yMin] [$box yMax]]
      if {$gap > [dict get $target channel_max] || $gap < 0} {
        lappend wide [format "%s %.3f um" [[lindex $copies $index 1] getName] $gap]
      }
    }
  }
  if {[dict size $heights] > 1} {
    result FAIL partitions/row "partitions stand at [dict size $heights] heights"
  } elseif {[llength $wide]} {
    result FAIL partitions/channels "channels wider than [dict get $target channel_max] um: [some $wide]"
  } else {
    result PASS partitions/channels "[llength $copies] partitions in a row from west to east, channels at most [dict get $target channel_max] um"
  }

  set in_channel {}
  set narrow {}
  set row_min [expr {round([dict get $target row_min] * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $row_min} {
      lappend narrow [format "%s %.3f um" [$row getName] [expr {[$box dx] / double($dbu)}]]
    }
    foreach channel $channels {
      lassign $channel x_low x_high y_low y_high
      if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
        lappend in_channel [$row getName]
        break
      }
    }
  }
  if {[llength $in_channel]} {
    result FAIL rows/channels "rows between partitions: [some $in_channel]"
  } else {
    result PASS rows/channels "no row between partitions"
  }
  if {[llength $narrow]} {
    result FAIL rows/width "row pieces under [dict get $target row_min] um: [some $narrow]"
  } else {
    result PASS rows/width "every row piece at least [dict get $target row_min] um wide"
  }
}

# Check pin sides, and the heights of the chain twins
set misplaced {}
set unplaced {}
set high_pins {}
set heights {}
set die_width [$die dx]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend boxes $shape
      if {[[$shape getTechLayer] getRoutingLevel] > [$signal_top getRoutingLevel]} {
        lappend high_pins "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  set box [$bterm getBBox]
  set sides [edge_on $box $die]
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
  dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $unplaced]} {
  result FAIL pins/placed "no pin shape for [some $unplaced]"
} else {
  result PASS pins/placed "every port has a pin"
}
if {[llength $misplaced]} {
  result FAIL pins/sides "[llength $misplaced] on the wrong side: [some $misplaced]"
} else {
  result PASS pins/sides "every pin on its side"
}
if {$level eq "prop_tile"} {
  set uneven {}
  set pairs 0
  dict for {name height} $heights {
    if {![regexp {^(cfg_)?in_|^scan_in} $name]} {
      continue
    }
    set twin [regsub {^(cfg_)?in_} [regsub {^scan_in} $name scan_out] {\1out_}]
    incr pairs
    if {![dict exists $heights $twin] || [dict get $heights $twin] != $height} {
      lappend uneven "$name and $twin"
    }
  }
  if {[llength $uneven]} {
    result FAIL pins/twins "east pin not at the height of its west twin: [some $uneven]"
  } else {
    result PASS pins/twins "$pairs east pins at the heights of their west twins"
  }
}

# Check the scan ports, and whether the chains are stitched
set chain_count [dict get $target scan_chains]
set absent {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend absent $port
    }
  }
}
if {[llength $absent]} {
  result FAIL chains/ports "missing [some $absent]"
} else {
  result PASS chains/ports "scan_in and scan_out \[[expr {$chain_count - 1}]:0\] present"
}

# Treat a net as tied when nothing drives it, or a tie cell does, also through buffers
proc tied {net} {
  global tied_nets
  if {$net eq "NULL"} {
    return 1
  }
  if {![info exists tied_nets($net)]} {
    set tied_nets($net) [drives_constant $net]
  }
  return $tied_nets($net)
}
proc drives_constant {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ![tied [$input getNet]]} {
        return 0
      }
    }
  }
  return 1
}
set tied_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm ne "NULL" && [tied [$bterm getNet]]} {
    lappend tied_outputs [$bterm getName]
  }
}
set tied_inputs 0
foreach inst $scan_flops {
  if {[tied [[$inst findITerm SI] getNet]]} {
    incr tied_inputs
  }
}
if {![llength $scan_flops] && $level eq "prop_tile"} {
  result FAIL chains/stitched "no scan flops in the design"
} elseif {[llength $tied_outputs] || $tied_inputs} {
  result MISS chains/stitched "not stitched yet: [llength $tied_outputs] scan outputs and $tied_inputs of [llength $scan_flops] scan inputs are tied"
} else {
  result PASS chains/stitched "$chain_count chains through [llength $scan_flops] scan flops"
}

# Check routing layers: signals up to the level's top layer, and only supplies above it
if {[llength $high_pins]} {
  result FAIL layers/pins "[some $high_pins] (top [$signal_top getName])"
} else {
  result PASS layers/pins "every pin on [$signal_top getName] or below"
}
set high_signals {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getRoutingLevel] > [$signal_top getRoutingLevel]} {
        lappend high_signals "[$net getName] on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
if {[llength $high_signals]} {
  result FAIL layers/signals "above [$signal_top getName]: [some $high_signals]"
} else {
  result PASS layers/signals "$routed routed signal nets, none above [$signal_top getName]"
}
set high_supplies {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$supply_top getRoutingLevel]} {
        lappend high_supplies "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
if {[llength $high_supplies]} {
  result FAIL layers/supplies "above [$supply_top getName]: [some [lsort -unique $high_supplies]]"
} else {
  result PASS layers/supplies "supply straps on [$supply_top getName] or below"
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
