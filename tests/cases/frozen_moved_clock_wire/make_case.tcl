# Frozen case: a moved clock wire

read_db $::env(GOOD)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]
set via [$tech findVia VIA23]
if {"NULL" in [list $m2 $m3 $m4 $via]} {
  puts "M2, M3, M4 or VIA23 missing from the technology"
  exit 1
}
set encoder [odb::dbWireEncoder]

# Draw a small wire on a net, with its M4 segment raised by shift
# Any wire the net had is replaced, so the case also works from a routed database.
proc draw_wire {net shift} {
  global block m2 m3 m4 via encoder
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
  } else {
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
  }
  set corner [expr {$x + 8 * [$m2 getPitch]}]
  set top [expr {$y + 6 * [$m3 getPitch]}]
  set rail [expr {$y + 3 * [$m4 getPitch] + $shift}]

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m2 ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $corner $y
  $encoder addTechVia $via
  $encoder addPoint $corner $top
  $encoder newPath $m4 ROUTED
  $encoder addPoint $x $rail
  $encoder addPoint $corner $rail
  $encoder end
}

# Find the clock nets, by sig type or by a clock input pin
set clocks {}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    lappend clocks $net
  }
}
if {![llength $clocks]} {
  puts "no clock net in $::env(GOOD)"
  exit 1
}

# Write A0 with a wire on every clock net
foreach net $clocks {
  draw_wire $net 0
}
write_db $::env(A0)
puts "drew a wire on each of [llength $clocks] clock nets, wrote $::env(A0)"

# Write B0 with the M4 segment of one net moved up by one track
set net [lindex $clocks 0]
draw_wire $net [$m4 getPitch]
write_db $::env(B0)
puts "moved the M4 segment of [$net getName] up by [$m4 getPitch], wrote $::env(B0)"
