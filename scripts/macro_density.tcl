# Cell density beside the macro pin edges

set odb_file $::env(ODB)
set macro_master [expr {[info exists ::env(MACRO)] ? $::env(MACRO) : "fakeregfile_128x64"}]
set reach_um 20
puts "measuring cell density beside the pin edges of $macro_master in $odb_file"

# Read the database
if {![file exists $odb_file]} {
  puts "FAIL inputs: missing $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$reach_um * $dbu}]

# Collect the cells that count, the rows and the macros
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $macro_master} {
      lappend macros $inst
    }
    continue
  }
  if {[regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} {
  puts "FAIL macros: no instance of $macro_master"
  exit 1
}
puts "[llength $cells] standard cells (fillers, decaps and taps excluded), [llength $rows] rows, [llength $macros] macros"

# Measure the overlap of two boxes in dbu squared
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Find each macro's pin edge from its placed pins
set failed 0
set labels {}
set edges {}
set label_code 65
foreach inst $macros {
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
  set name [string map {\\ {}} [$inst getName]]
  if {[dict size $sides] != 1} {
    puts "FAIL macros/$name: signal pins on [dict size $sides] edges ([dict keys $sides])"
    incr failed
    continue
  }
  set label [format %c $label_code]
  incr label_code
  lappend labels $label
  dict set edges $label [list $inst [dict keys $sides]]
  puts "$label = $name, [$inst getOrient], pins on its [dict keys $sides] edge"
}

# Sum cell and row area in each 1 um band outward from the pin edge, clipped to the core
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach label $labels {
  lassign [dict get $edges $label] inst edge
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch $edge {
    west { set region [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
    east { set region [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
    south { set region [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
    north { set region [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
  }
  set near_cells {}
  foreach cell $cells {
    if {[overlap $cell $region] > 0} {
      lappend near_cells $cell
    }
  }
  set near_rows {}
  foreach row $rows {
    if {[overlap $row $region] > 0} {
      lappend near_rows $row
    }
  }
  for {set band 0} {$band < $reach_um} {incr band} {
    set inner [expr {$band * $dbu}]
    set outer [expr {($band + 1) * $dbu}]
    switch $edge {
      west { set strip [list [expr {$x0 - $outer}] $y0 [expr {$x0 - $inner}] $y1] }
      east { set strip [list [expr {$x1 + $inner}] $y0 [expr {$x1 + $outer}] $y1] }
      south { set strip [list $x0 [expr {$y0 - $outer}] $x1 [expr {$y0 - $inner}]] }
      north { set strip [list $x0 [expr {$y1 + $inner}] $x1 [expr {$y1 + $outer}]] }
    }
    lassign $strip sx0 sy0 sx1 sy1
    lassign $core_box cx0 cy0 cx1 cy1
    set strip [list [expr {max($sx0, $cx0)}] [expr {max($sy0, $cy0)}] [expr {min($sx1, $cx1)}] [expr {min($sy1, $cy1)}]]
    set cell_area 0.0
    foreach cell $near_cells {
      set cell_area [expr {$cell_area + [overlap $cell $strip]}]
    }
    set row_area 0.0
    foreach row $near_rows {
      set row_area [expr {$row_area + [overlap $row $strip]}]
    }
    set area($label,$band) [list $cell_area $row_area]
  }
}

# Print the table
proc percent {cell_area row_area} {
  return [expr {$row_area > 0 ? [format "%5.1f" [expr {100.0 * $cell_area / $row_area}]] : "    -"}]
}
set scale [expr {double($dbu) * $dbu}]
puts ""
puts "density in percent of row area, by distance from the pin edge"
set header [format "%-9s" "um"]
foreach label $labels {
  append header [format " %6s" $label]
}
append header [format " %9s %9s %7s" "row um2" "cell um2" "all"]
puts $header
for {set band 0} {$band < $reach_um} {incr band} {
  set line [format "%-9s" "$band-[expr {$band + 1}]"]
  set cell_total 0.0
  set row_total 0.0
  foreach label $labels {
    lassign $area($label,$band) cell_area row_area
    append line [format " %6s" [percent $cell_area $row_area]]
    set cell_total [expr {$cell_total + $cell_area}]
    set row_total [expr {$row_total + $row_area}]
  }
  append line [format " %9.2f %9.2f %7s" [expr {$row_total / $scale}] [expr {$cell_total / $scale}] [percent $cell_total $row_total]]
  puts $line
}
puts ""

# Check that no cell stands in a hard keep-out
# The hard keep-out behind each band is held for the next stepping's hold and transition repair, so
# a cell there takes room that the ECO needs.
set keepouts 0
set intruders 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  incr keepouts
  set box [$blockage getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach cell $cells {
    if {[overlap $cell $keepout] > 0} {
      incr intruders
    }
  }
}
if {$intruders} {
  puts "FAIL keepouts: $intruders standard cells overlap the $keepouts hard keep-outs"
  incr failed
} else {
  puts "PASS keepouts: no standard cell in the $keepouts hard keep-outs"
}
if {$failed} {
  exit 1
}
exit 0
