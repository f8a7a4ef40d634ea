# Repair and detailed placement

source [file dirname [info script]]/open.tcl
read_db $build_dir/4_1_global_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
estimate_parasitics -placement

# Repair data nets to 80 ps of transition
# The constraints allow 100 ps. Repairing tighter leaves few nets over the 75 ps limit of B0.
set_max_transition $max_transition_ps [current_design]
repair_design

# Legalize, then repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
estimate_parasitics -placement
report_stage 4_place

# Hold the SLVT share to its cap
set slvt 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0}]
if {$slvt_share > $slvt_cap_percent} {
  utl::error FLW 40 [format "SLVT cells are %.1f%% of the cells, over the %d%% cap" $slvt_share $slvt_cap_percent]
}

write_db $build_dir/4_place.odb
