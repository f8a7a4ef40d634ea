# Tile database that breaks the layout targets

read_db $::env(GOOD)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Swap two in five standard cells to their SLVT twins
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr count
  if {$count % 5 < 2} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped of $count cells to SLVT"

# Add unconnected flops until the free core is 60% full
set free_area [expr {[$core dx] * [$core dy]}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } elseif {![regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} [$master getType]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set flop [$db findMaster DFFHQNx3_ASAP7_75t_R]
set flop_area [expr {[$flop getWidth] * [$flop getHeight]}]
set added 0
while {$cell_area < 0.6 * $free_area} {
  set inst [odb::dbInst_create $block $flop extra_flop_$added]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set cell_area [expr {$cell_area + $flop_area}]
  incr added
}
puts "added $added flops"

# Move the chain input in_valid to the east edge
set die [$block getDieArea]
set bterm [$block findBTerm in_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y_min [$box yMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y_min [$die xMax] [expr {$y_min + $height}]
$pin setPlacementStatus PLACED
puts "moved in_valid to the east edge"

write_db $::env(ODB)
