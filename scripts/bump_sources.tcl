# Bump feed points for the cluster's IR check

# Bump pads stand on a square grid, VDD and VSS alternating like a checkerboard. Each pad feeds the
# M9 straps of its own net that pass under it, at the pad's centre line, and these points are the
# power.sources of signoff/prop_cluster.toml. Run on the final database and paste the output there.
set odb_file $::env(ODB)
set pitch_um [expr {[info exists ::env(BUMP_PITCH_UM)] ? $::env(BUMP_PITCH_UM) : 40.0}]
set pad_um [expr {[info exists ::env(BUMP_PAD_UM)] ? $::env(BUMP_PAD_UM) : 16.0}]
set layer_name M9

if {![file exists $odb_file]} {
  puts "FAIL inputs: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Collect the M9 straps of each net
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "FAIL straps: no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      dict lappend straps $net_name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($dbu)}}]
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    puts "FAIL straps: $net_name has no $layer_name strap"
    exit 1
  }
}

# Place the pads and find the straps under each
# A strap is taken where it crosses the pad's centre line across its own direction.
set columns [expr {int(floor($width / $pitch_um))}]
set rows [expr {max(1, int(floor($height / $pitch_um)))}]
set x0 [expr {($width - ($columns - 1) * $pitch_um) / 2.0}]
set y0 [expr {($height - ($rows - 1) * $pitch_um) / 2.0}]
set points [dict create VDD {} VSS {}]
set pads [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set cx [expr {$x0 + $column * $pitch_um}]
    set cy [expr {$y0 + $row * $pitch_um}]
    set half [expr {$pad_um / 2.0}]
    set found 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 y1 x2 y2
      if {$x2 - $x1 >= $y2 - $y1} {
        if {$y2 > $cy - $half && $y1 < $cy + $half && $cx >= $x1 && $cx <= $x2} {
          dict lappend points $net_name [list $cx [expr {($y1 + $y2) / 2.0}]]
          incr found
        }
      } elseif {$x2 > $cx - $half && $x1 < $cx + $half && $cy >= $y1 && $cy <= $y2} {
        dict lappend points $net_name [list [expr {($x1 + $x2) / 2.0}] $cy]
        incr found
      }
    }
    if {$found > 0} {
      dict incr pads $net_name
    }
  }
}

# Write the TOML lines
foreach net_name {VDD VSS} {
  if {[dict get $pads $net_name] == 0} {
    puts "FAIL pads: no $net_name pad lies over a $net_name strap"
    exit 1
  }
  set entries [lmap point [dict get $points $net_name] {format {["%s", %.3f, %.3f]} $layer_name {*}$point}]
  puts "sources.$net_name = \[[join $entries {, }]\]"
  puts stderr [format "%s: %d pads on a %.0f um grid, %d feed points" $net_name [dict get $pads $net_name] \
    $pitch_um [llength $entries]]
}
