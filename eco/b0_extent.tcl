# Routing extent of a B0 partition

# Block the die outside A0's abstract on every routing layer
# The partition's abstract blocks each layer over the extent of its shapes, so a wire outside it
# would change the abstract that the top was routed against. The full routing of run R25 put M2
# and M3 wires of the tile up to 114.399 um, above the 114.233 um of A0's abstract, and the top's
# sign-off then found the B0 tile's LEF other than the one in the top's database. A top has no
# abstract, so it gets no blockage.
proc block_outside_a0_extent {block lef} {
  if {$::env(BLOCK_NAMES) ne ""} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
    utl::error FLW 215 "$lef has no obstructions to take the extent from"
  }
  set extent {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $obstructions] {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {$extent eq ""} {
      set extent $box
    } else {
      set extent [list [expr {min([lindex $extent 0], [lindex $box 0])}] [expr {min([lindex $extent 1], [lindex $box 1])}] \
        [expr {max([lindex $extent 2], [lindex $box 2])}] [expr {max([lindex $extent 3], [lindex $box 3])}]]
    }
  }
  if {$extent eq ""} {
    utl::error FLW 215 "$lef has no obstruction rectangle to take the extent from"
  }
  lassign $extent ex0 ey0 ex1 ey1
  set die [$block getDieArea]
  set strips [list \
    [list [$die xMin] $ey1 [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] $ey0] \
    [list [$die xMin] [$die yMin] $ex0 [$die yMax]] \
    [list $ex1 [$die yMin] [$die xMax] [$die yMax]]]
  set created {}
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend created [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
    utl::info FLW 214 [format "Routing blocked outside A0's extent from (%.3f, %.3f) to (%.3f, %.3f) um" \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  return $created
}
