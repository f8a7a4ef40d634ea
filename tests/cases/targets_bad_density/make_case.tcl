# Tile database with cells in the hard keep-outs

read_db $::env(GOOD)
set block [ord::get_db_block]

# Move ten buffers into each hard keep-out
set buffers {}
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend buffers $inst
  }
}
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  for {set index 0} {$index < 10} {incr index} {
    set inst [lindex $buffers $moved]
    $inst setLocation [$box xMin] [expr {[$box yMin] + $index * 2700}]
    incr moved
  }
}
puts "moved $moved buffers into the hard keep-outs"

write_db $::env(ODB)
