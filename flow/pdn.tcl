# Power grid

source [file dirname [info script]]/open.tcl
read_db $build_dir/2_floorplan.odb
read_constraints
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M6 straps in phase with those inside the tiles
# The cell stream pins line up with the tile pins, which keep clear of the tiles' own straps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCK_NAMES)} {
    set dbu [$block getDbUnitsPerMicron]
    set tile_core_y [expr {[[$inst getBBox] yMin] / double($dbu) + $core_margin_um}]
    set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set phase [expr {fmod($tile_core_y + [dict get $m6_strap offset] - $core_y, [dict get $m6_strap pitch])}]
    dict set m6_strap offset $phase
    dict set straps M6 $m6_strap
    break
  }
}

# Build the standard cell grid
set pin_args {}
if {$supply_pin_layer ne ""} {
  set pin_args [list -pins $supply_pin_layer]
}
define_pdn_grid -name core -voltage_domains CORE {*}$pin_args
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
proc dict_args {values} {
  set args {}
  dict for {key value} $values {
    lappend args -$key $value
  }
  return $args
}
foreach {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer {*}[dict_args $strap]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the vias above M6, where pdngen's default arrays break the via spacing rules
foreach {lower upper} $strap_connections {
  set via_args {}
  if {[dict exists $cut_pitch $lower]} {
    set via_args [list -cut_pitch [dict get $cut_pitch $lower]]
  }
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$via_args
}

# Reach the SRAM supply pins on M4 from the M5 straps over them
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $::env(BLOCK_NAMES)} {
    dict set sram_masters [$master getName] 1
  }
}
if {[dict size $sram_masters] > 0} {
  define_pdn_grid -name srams -macro -cells [dict keys $sram_masters] -halo {2 2 2 2} -voltage_domains CORE
  add_pdn_stripe -grid srams -layer M5 {*}[dict_args $sram_m5_strap]
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

# Land the M7 straps on the M6 supply pins of each hardened tile
if {[llength $::env(BLOCK_NAMES)] > 0} {
  define_pdn_grid -name tiles -macro -cells $::env(BLOCK_NAMES) -halo {0 0 0 0} -voltage_domains CORE
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  utl::error FLW 30 "Supply pins without a net:\n[join [lrange $unconnected 0 20] \n]"
}
utl::info FLW 31 "Every supply pin is on VDD or VSS and the grid passes check_power_grid"

# Check that no signal pin touches a strap of its layer
set clearance [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set strap_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend strap_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $strap_boxes $layer]} {
        continue
      }
      foreach strap [dict get $strap_boxes $layer] {
        lassign $strap x1 y1 x2 y2
        if {[$box xMin] < $x2 + $clearance && [$box xMax] > $x1 - $clearance && \
            [$box yMin] < $y2 + $clearance && [$box yMax] > $y1 - $clearance} {
          lappend crowded "[$bterm getName] on $layer"
          break
        }
      }
    }
  }
}
if {[llength $crowded] > 0} {
  utl::error FLW 32 "Signal pins touch supply straps:\n[join [lrange $crowded 0 20] \n]"
}

write_db $build_dir/3_pdn.odb
