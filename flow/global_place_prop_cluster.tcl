# Global placement of the cluster

source [file dirname [info script]]/open.tcl
read_db $build_dir/3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Buffer the ports so that each pin sees one cell
buffer_ports

# Find the free sites of the rows
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend rows [list $row_y [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
}

# Fix a register in the free spot nearest a point, west of it and east of a bound
proc fix_register {inst x y x_min} {
  global rows taken site_width
  set cell_width [[$inst getMaster] getWidth]
  set bottom [expr {$y - [[$inst getMaster] getHeight] / 2}]
  set order [lsort -command [list apply {{bottom a b} {expr {abs([lindex $a 0] - $bottom) - abs([lindex $b 0] - $bottom)}}} \
    $bottom] $rows]
  foreach row $order {
    lassign $row row_y orient row_west row_east
    if {$row_east < $x || $row_west > $x} {
      continue
    }
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set spot [expr {(($x - $cell_width) / $site_width) * $site_width}]
    foreach span [lsort -integer -decreasing -index 0 $spans] {
      lassign $span left right
      if {$spot < $right && $spot + $cell_width > $left} {
        set spot [expr {(($left - $cell_width) / $site_width) * $site_width}]
      }
    }
    if {$spot >= max($x_min, $row_west)} {
      $inst setOrient $orient
      $inst setLocation $spot $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $spot [expr {$spot + $cell_width}]]
      return
    }
  }
  utl::error FLW 56 "No free spot near [expr {$x / 1000.0}], [expr {$y / 1000.0}] um for [$inst getName]"
}

# Fix the output stage's registers in the east strip
# Left to the placer, the 25 registers of the output stage that count rows and strips went to the
# west region, and tile 3's out_valid then crossed the die to them in one cycle (-34.8 ps at SS in
# run R17). The placer's regions diverged (GPL-0305, GPL-0307), and registers fixed before the tap
# cells broke the row cuts. The registers are therefore fixed here, each data bit at the height of
# its out_data pin and the rest at out_valid's, while the placer puts the logic around them.
set tile_west inf
set tile_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCK_NAMES)} {
    set tile_west [expr {min($tile_west, [[$inst getBBox] xMin])}]
    set tile_east [expr {max($tile_east, [[$inst getBBox] xMax])}]
    set tile_south [[$inst getBBox] yMin]
  }
}
set strip_west [expr {$tile_east + round(3.0 * $dbu)}]
set strip_east [expr {[[$block getCoreArea] xMax] - round(1.0 * $dbu)}]
set fixed {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_output_stage.* $name]} {
    continue
  }
  set pin out_valid
  if {[regexp {stage[12]_data\[([0-9]+)\]_reg$} $name -> bit]} {
    set pin "out_data\[$bit\]"
  }
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  lappend registers [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach entry [lsort -integer -index 1 $registers] {
  lassign $entry inst y
  fix_register $inst $strip_east $y $strip_west
  lappend fixed $inst
}

# Fix the strip length register halfway between the stages
# Synthesis merges the input and output stages' equal copies of the strip length into one register,
# which both stages compare with their column count. Between the two, at the middle of the south
# channel, each compare is half the die away.
set middle_x [expr {($tile_west + $tile_east) / 2}]
set middle_y [expr {([[$block getCoreArea] yMin] + $tile_south) / 2}]
set shared 0
foreach inst [$block getInsts] {
  if {[string match u_input_stage.last_strip_column* [$inst getName]]} {
    fix_register $inst $middle_x $middle_y [expr {$middle_x - round(20.0 * $dbu)}]
    lappend fixed $inst
    incr shared
  }
}
utl::info FLW 57 "[llength $registers] output stage registers fixed in the east strip, $shared strip length registers in the south channel"

# Fix the input stage's strip counters beside tile 0's input pins, where the level lists them
# Left to the placer, the row and column counters and the pad state went beside the strip length
# register in the middle of the south channel. The pad start at a strip boundary closes a loop
# from the counters through the drain and port flops in the west region and back to the counters,
# which crossed the channel three times and missed setup by 74.3 ps at SS in the derivative's top
# (run R46). Fixed in the west region, only the compare with the strip length register crosses it,
# and that register changes only with a write. Each pattern names registers without the escapes of
# the database, and one that matches nothing stops the stage.
if {[info exists west_input_registers]} {
  set first_tile ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLOCK_NAMES) && [[$inst getBBox] xMin] == $tile_west} {
      set first_tile $inst
    }
  }
  lassign [[$first_tile findITerm in_valid] getAvgXY] found pin_x pin_y
  set counter_x [expr {$tile_west - round(3.0 * $dbu)}]
  set counters 0
  foreach pattern $west_input_registers {
    set matched 0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match $pattern $name] && [string match *_reg $name] && [$inst getPlacementStatus] ne "FIRM"} {
        fix_register $inst $counter_x $pin_y [expr {$counter_x - round(12.0 * $dbu)}]
        lappend fixed $inst
        incr matched
      }
    }
    if {$matched == 0} {
      utl::error FLW 54 "No register matches $pattern of the west input registers"
    }
    incr counters $matched
  }
  utl::info FLW 55 [format "%d input stage registers fixed beside tile 0's input pins at %.1f um" $counters \
    [expr {$pin_y / double($dbu)}]]
}

# Fix the event registers of the counters beside the register file
# Each counter takes its event from a register of the register file, which the placer put beside
# whichever unit sends the event. The one for tile 3's late event stood beside tile 3, and its
# 32-bit count in the west region missed setup by 34.8 ps at SS (first pass of run R18). Fixed in
# the north of the west region, where the register file stands, only the single-bit hop into the
# register crosses the die.
set file_x [expr {round($tile_west / 2 + 10.0 * $dbu)}]
set file_y [expr {[[$block getCoreArea] yMax] - round(35.0 * $dbu)}]
set events 0
foreach inst [$block getInsts] {
  if {[string match u_register_file.g_counter*.u_counter.count_reg [$inst getName]]} {
    fix_register $inst $file_x $file_y [expr {$file_x - round(15.0 * $dbu)}]
    lappend fixed $inst
    incr events
  }
}
utl::info FLW 58 "$events counter event registers fixed beside the register file"

# Place timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density

# Free the fixed registers for repair and legalization
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}


estimate_parasitics -placement
report_stage 4_1_global_place
write_db $build_dir/4_1_global_place.odb
