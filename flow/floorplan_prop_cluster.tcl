# Cluster floorplan

# Find the tiles and the injection buffers
set tiles {}
set buffers {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match $tile_pattern $name]} {
    lappend tiles $name
  } elseif {[string match $buffer_pattern $name]} {
    lappend buffers $name
  } else {
    utl::error FLW 50 "Macro $name is neither a tile nor an injection buffer"
  }
}
set tiles [lmap name [lsort -dictionary $tiles] {$block findInst $name}]
set buffers [lmap name [lsort -dictionary $buffers] {$block findInst $name}]
if {[llength $tiles] != $tile_count || [llength $buffers] != 2} {
  utl::error FLW 51 "Expected $tile_count tiles and two injection buffers"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

# Set the heights
# The tiles stand on a 0.192 um grid, where both the M4 and M6 tracks of their pins meet the
# cluster's own tracks.
set margin $core_margin_um
set row_height 0.27
set tile_y [expr {ceil(($margin + $south_channel_um) / 0.192) * 0.192}]
set core_height [expr {ceil(($tile_y + $tile_height + $north_margin_um - $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# Size the west region from the cluster's own cell area
# Tiles stand on a 0.432 um grid in x, which holds both the site width and the M5 tracks.
set x_grid 0.432
set channel_area [expr {($tile_count - 1) * $tile_channel_um * $tile_height}]
set needed [expr {$std_area / $core_utilization + $macro_area + $channel_area}]
set others [expr {$tile_count * $tile_width + ($tile_count - 1) * $tile_channel_um + $east_strip_um}]
# Widen the west region until the block reaches its aspect ratio. The tile height fixes the block
# height, so the west region takes the rest of the width, which gives the top's own logic room.
set west_width [expr {max($west_region_um, $needed / $core_height - $others, $block_aspect * $die_height - $others)}]
set west_width [expr {ceil($west_width / $x_grid) * $x_grid}]
set tile_x {}
set x $west_width
for {set index 0} {$index < $tile_count} {incr index} {
  lappend tile_x $x
  set x [expr {ceil(($x + $tile_width + $tile_channel_um) / $x_grid) * $x_grid}]
}
set east_x [expr {[lindex $tile_x end] + $tile_width}]
set width [expr {ceil(($east_x + $east_strip_um) / 0.054) * 0.054}]
utl::info FLW 52 [format "Cluster die %.3f x %.3f um (%.2f:1), west region %.3f um, tile pitch %.3f um" \
  $width $die_height [expr {$width / $die_height}] $west_width [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]]

initialize_floorplan -die_area "0 0 $width $die_height" \
  -core_area "0 $margin $width [expr {$margin + $core_height}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles in a row from west to east
foreach inst $tiles x $tile_x {
  place_macro -macro_name [$inst getName] -location "$x $tile_y" -orientation R0 -exact
}

# Stack the injection buffers in the south-west corner, pins facing east to the injection unit
set y $margin
foreach inst $buffers {
  place_macro -macro_name [$inst getName] -location "0 $y" -orientation MY -exact
  set y [expr {$y + $buffer_height + $buffer_gap_um}]
}
set buffer_top [expr {$y - $buffer_gap_um}]

# Leave a soft band for hold cells along the buffers' pin edge and a hard keep-out behind it
# As in the tile, allow two BUFx2 on each data input at half density along the 42 um edge.
set data_inputs 0
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
    incr data_inputs
  }
}
set keepout_depth [expr {$data_inputs * $keepout_buffers_per_pin * 0.0729 / ($keepout_fill * $buffer_height)}]
set keepout_depth [expr {ceil($keepout_depth / 0.5) * 0.5}]
set band_end [expr {$buffer_width + $hold_band_um}]
create_blockage -region "$buffer_width $margin $band_end $buffer_top" -soft
create_blockage -region "$band_end $margin [expr {$band_end + $keepout_depth}] $buffer_top"
utl::info FLW 53 [format "%d data inputs an injection buffer, B0 keep-out %.1f um deep" $data_inputs $keepout_depth]

# Block the channels between tiles
foreach left [lrange $tile_x 0 end-1] right [lrange $tile_x 1 end] {
  create_blockage -region "[expr {$left + $tile_width}] $tile_y $right [expr {$tile_y + $tile_height}]"
}

# Line up the cell stream pins with the first tile's inputs and the last tile's outputs
# The M6 straps follow the tiles' phase, so these heights stay clear of them.
proc place_like_tile {port tile tile_pin edge} {
  global dbu width buffer_top
  set iterm [$tile findITerm $tile_pin]
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {$edge eq "west" && $layer eq "M4" && $y < $buffer_top + 0.5} {
    set layer M6
  }
  set size [expr {$layer eq "M6" ? "0.3 0.032" : "0.3 0.024"}]
  set x [expr {$edge eq "west" ? 0.15 : $width - 0.15}]
  place_pin -pin_name $port -layer $layer -location "$x $y" -pin_size $size -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^in_(valid|data)} $name]} {
    place_like_tile $name [lindex $tiles 0] $name west
  } elseif {[regexp {^out_(valid|data)} $name]} {
    place_like_tile $name [lindex $tiles end] $name east
  }
}

# Place the injection stream on the west edge above the buffers
set injection_pins [list inj_valid inj_ready]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend injection_pins "inj_data\[$bit\]"
}
place_edge_pins $injection_pins west $pin_layer_free [expr {$buffer_top + 1.0}] $pin_pitch_um {} \
  [expr {$die_height - 1.0}]

# Place the register port on the north edge over the west region
set m5_bands [strap_bands $m5_strap 0 $width]
set register_pins {cfg_clk cfg_rst_n reg_req reg_write reg_ack}
foreach bus {reg_addr reg_wdata reg_rdata} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  lappend register_pins {*}[lsort -dictionary $bits]
}
set pitch [expr {floor(($west_width - 2.0) / (1.25 * [llength $register_pins]) / 0.048) * 0.048}]
place_edge_pins $register_pins north $pin_layer_north 1.0 $pitch $m5_bands [expr {$west_width - 0.5}]

# Place the clock and reset at the south centre, the test pins beside them, the scan inputs under the
# west region and the scan outputs under the east strip
# The chains start in the west region and end in the east strip, and a chain head 200 um from
# its pin missed the 75% input budget by 107 ps at the functional clock. Chain 4 holds only the
# register port's flops in the west region, so its output stands there too: under the east strip
# its last hop ran 400 um along the south channel and broke the slew limit (run R17).
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  } elseif {[$bterm getName] eq "scan_out\[4\]"} {
    lappend scan_inputs [$bterm getName]
  } elseif {[string match {scan_out\[*} [$bterm getName]]} {
    lappend scan_outputs [$bterm getName]
  }
}
place_edge_pins {clk rst_n} south $pin_layer_south [expr {$width / 2}] 1.0 $m5_bands [expr {$width / 2 + 4}]
place_edge_pins {scan_en test_mode} south $pin_layer_south [expr {$width / 2 + 6}] 1.0 $m5_bands [expr {$width / 2 + 10}]
place_edge_pins [lsort -dictionary $scan_inputs] south $pin_layer_south [expr {$west_width / 2}] 1.0 $m5_bands \
  [expr {$west_width - 1.0}]
place_edge_pins [lsort -dictionary $scan_outputs] south $pin_layer_south [expr {$width - $east_strip_um + 2.0}] 1.0 \
  $m5_bands [expr {$width - 1.0}]
