# Tile floorplan

# Sort macros into the west and east stacks
set windows {}
set centers {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match $window_pattern $name]} {
    lappend windows $inst
  } elseif {[string match $center_pattern $name]} {
    lappend centers $inst
  } else {
    utl::error FLW 20 "Macro $name is neither a window nor a centre-delay macro"
  }
}
set windows [lmap name [lsort -dictionary [lmap inst $windows {$inst getName}]] {$block findInst $name}]
set centers [lmap name [lsort -dictionary [lmap inst $centers {$inst getName}]] {$block findInst $name}]
if {[llength $windows] != 2} {
  utl::error FLW 21 "Expected two window macros, found [llength $windows]"
}

# Three centre-delay macros fill the east edge. A fourth (MECHANISMS 3) stands on the west edge
# below the window macros, because four do not fit in the tile height.
set east_stack [lrange $centers 0 2]
set west_stack [concat [lrange $centers 3 end] $windows]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set stack_height [expr {$macro_height * max([llength $west_stack], [llength $east_stack])}]

# Solve the tile height from the cluster aspect ratio
# With n tiles of width W and height H in a row, (fixed_width + n W) / (fixed_height + H) = aspect
# and W H = core_area give aspect H^2 + (aspect fixed_height - fixed_width) H - n core_area = 0.
set core_area [expr {($macro_area + $std_area) / $core_utilization}]
if {[info exists outline_core_area_um2]} {
  set core_area $outline_core_area_um2
}
set fixed_width [expr {$west_region_um + ($tile_count - 1) * $tile_channel_um + $east_strip_um}]
set fixed_height [expr {$south_channel_um + $north_margin_um}]
set b [expr {$block_aspect * $fixed_height - $fixed_width}]
set height [expr {(-$b + sqrt($b * $b + 4 * $block_aspect * $tile_count * $core_area)) / (2 * $block_aspect)}]

# Keep free rows above the taller stack for the M4 pins and the tap rows
set height [expr {max($height, $stack_height + 4.0)}]
set row_height 0.27
set site_width 0.054
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
utl::info FLW 22 [format "Tile core %.3f x %.3f um for %.1f um2 at %.0f%% utilization" \
  $width $height $core_area [expr {100 * $core_utilization}]]

set margin $core_margin_um
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $die_height" -core_area "0 $margin $width [expr {$height + $margin}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the stacks flush with the west and east core edges, from the south edge up
# The macro pins are on its west edge, so the west stack is mirrored to face east.
set y $margin
foreach inst $west_stack {
  place_macro -macro_name [$inst getName] -location "0 $y" -orientation MY -exact
  set y [expr {$y + $macro_height}]
}
set y $margin
foreach inst $east_stack {
  place_macro -macro_name [$inst getName] -location "[expr {$width - $macro_width}] $y" -orientation R0 -exact
  set y [expr {$y + $macro_height}]
}
set west_top [expr {$margin + $macro_height * [llength $west_stack]}]
set east_top [expr {$margin + $macro_height * [llength $east_stack]}]

# Size the hard keep-out for the B0 ECO from the macro input pins
# B0 adds 5 ps of hold uncertainty and lowers the transition limit to 75 ps. Allow for two
# BUFx2 (0.0729 um2) on every data input of the macro, placed at half density, spread along
# its pin edge.
set data_inputs 0
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
    incr data_inputs
  }
}
set buffer_area 0.0729
set keepout_depth [expr {$data_inputs * $keepout_buffers_per_pin * $buffer_area / ($keepout_fill * $macro_height)}]
set keepout_depth [expr {ceil($keepout_depth / 0.5) * 0.5}]
utl::info FLW 23 [format "%d data inputs a macro, B0 keep-out %.1f um deep behind a %.1f um hold band" \
  $data_inputs $keepout_depth $hold_band_um]

# Leave a soft band for hold cells along each pin edge and a hard keep-out behind it
set band_end [expr {$macro_width + $hold_band_um}]
create_blockage -region "$macro_width $margin $band_end $west_top" -soft
create_blockage -region "$band_end $margin [expr {$band_end + $keepout_depth}] $west_top"
set band_start [expr {$width - $macro_width - $hold_band_um}]
create_blockage -region "$band_start $margin [expr {$width - $macro_width}] $east_top" -soft
create_blockage -region "[expr {$band_start - $keepout_depth}] $margin $band_start $east_top"

# Collect the chain pins in west order with their east twins
proc chain_rank {name} {
  regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit
  set order {in_valid in_sof in_pad in_data cfg_in_valid cfg_in_addr cfg_in_data scan_in}
  return [expr {[lsearch $order $base] * 1000 + ($bit eq "" ? 0 : $bit)}]
}
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(in_|cfg_in_|scan_in)} [$bterm getName]]} {
    lappend west_pins [list [chain_rank [$bterm getName]] [$bterm getName]]
  }
}
set west_pins [lmap entry [lsort -integer -index 0 $west_pins] {lindex $entry 1}]

set m6_bands [strap_bands $m6_strap $margin $die_height]
set m5_bands [strap_bands $m5_strap 0 $width]

# Place each west pin and its east twin at the same height
# Heights beside a macro on either edge use M6 over the macro, the rest M4. Each pin snaps to the
# tracks of its own layer, so both twins land on the same track.
set macro_top [expr {max($west_top, $east_top)}]
set span [expr {[llength $west_pins] * $pin_pitch_um * 1.2}]
set y [expr {max(0.5, ($die_height - $span) / 2)}]
foreach name $west_pins {
  while 1 {
    if {$y > $die_height - 0.5} {
      utl::error FLW 24 "No room on the west edge for $name"
    }
    set layer [expr {$y < $macro_top + 0.2 ? $pin_layer_over_macro : $pin_layer_free}]
    set track [on_track $layer $y]
    set y [expr {$y + $pin_pitch_um}]
    if {$layer ne $pin_layer_over_macro || [clear_of $track $m6_bands]} {
      break
    }
  }
  set twin [regsub {^(cfg_)?in_} [regsub {^scan_in} $name scan_out] {\1out_}]
  set size [expr {$layer eq "M6" ? "0.3 0.032" : "0.3 0.024"}]
  place_pin -pin_name $name -layer $layer -location "0.15 $track" -pin_size $size -force_to_die_boundary
  place_pin -pin_name $twin -layer $layer -location "[expr {$width - 0.15}] $track" -pin_size $size \
    -force_to_die_boundary
}

# Place the injection pins on the south edge, west half, and the clock and test pins at its centre
set injection_pins {}
foreach bterm [$block getBTerms] {
  if {[string match inj_* [$bterm getName]]} {
    lappend injection_pins [$bterm getName]
  }
}
set injection_pins [lsort -dictionary $injection_pins]
set start [expr {$macro_width + 1.0}]
set pitch [expr {min($pin_pitch_um, floor(($width / 2 - $start) / (1.3 * [llength $injection_pins]) / 0.048) * 0.048)}]
place_edge_pins $injection_pins south $pin_layer_south $start $pitch $m5_bands [expr {$width / 2}]
place_edge_pins {clk rst scan_en test_mode} south $pin_layer_south [expr {$width / 2}] 1.0 $m5_bands \
  [expr {$width - $macro_width - 1.0}]
