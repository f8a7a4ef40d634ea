# Final database and reports

source [file dirname [info script]]/open.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells TAPCELL_ASAP7_75t_R
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend physical_cells [regsub {_R$} $cell _$flavour]
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# Extract, then annotate each corner from the SPEF
# Reading the SPEF once for all corners leaves the fast corner a few ps off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Report setup at the slow corner and hold at the fast one
report_stage 6_final
set fast [sta::find_scene fast]
set channel [open $report_dir/6_final.rpt a]
puts $channel "== worst slack (fast)"
puts $channel "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] ps"
puts $channel "hold TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] ps"
close $channel
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/6_final.hold.rpt

# Measure insertion delay and skew at the registers
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set channel [open $report_dir/6_final.rpt a]
puts $channel "== clock at the registers ([dict size $latencies] clock pins)"
foreach corner $corners {
  set times {}
  dict for {pin values} $latencies {
    lappend times [expr {[sta::time_sta_ui [dict get $values $corner]]}]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $channel [format "%s insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $corner $mean \
    [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Count the hold cells
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
puts $channel "hold cells $hold_count"
close $channel
report_clock_skew -setup -digits 1 > $report_dir/6_final.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/6_final.skew.rpt
report_check_types -scenes fast -max_slew -max_capacitance -violators > $report_dir/6_final.fast_drv.rpt
puts [exec cat $report_dir/6_final.rpt]
