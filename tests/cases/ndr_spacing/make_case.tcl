# NDR spacing case: a wire beside a net with a double-spacing rule

read_db $::env(GOOD)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
if {$m4 eq "NULL"} {
  puts "M4 missing from the technology"
  exit 1
}

# Give one net a rule with the layer's width and twice its spacing on M4
set nets [lsearch -all -inline -not -exact [lmap net [$block getNets] {
  expr {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2 ? "" : $net}
}] ""]
if {[llength $nets] < 2} {
  puts "fewer than two signal nets in $::env(GOOD)"
  exit 1
}
lassign $nets ruled other
set rule [odb::dbTechNonDefaultRule_create $block case_double_spacing]
set layer_rule [odb::dbTechLayerRule_create $rule $m4]
$layer_rule setWidth [$m4 getWidth]
$layer_rule setSpacing [expr {2 * [$m4 getSpacing]}]
$ruled setNonDefaultRule $rule

# Draw a straight M4 wire on a net at a height, replacing any wire it had
set encoder [odb::dbWireEncoder]
proc draw_m4 {net x0 x1 y} {
  global encoder m4
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m4 ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
}
set die [$block getDieArea]
set x0 [expr {([$die xMin] + [$die xMax]) / 2}]
set x1 [expr {$x0 + 40 * [$m4 getPitch]}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
draw_m4 $ruled $x0 $x1 $y
set width [$m4 getWidth]

# The good case lies exactly at the rule's spacing, the bad case at the layer's own
draw_m4 $other $x0 $x1 [expr {$y + $width + 2 * [$m4 getSpacing]}]
write_db $::env(GOOD_OUT)
puts "drew [$other getName] at [expr {2 * [$m4 getSpacing]}] beside [$ruled getName], wrote $::env(GOOD_OUT)"
draw_m4 $other $x0 $x1 [expr {$y + $width + [$m4 getSpacing]}]
write_db $::env(BAD_OUT)
puts "drew [$other getName] at [$m4 getSpacing] beside [$ruled getName], wrote $::env(BAD_OUT)"
