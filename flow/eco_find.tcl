# Hold endpoints for the post-route ECO

source [file dirname [info script]]/open.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/objects

# Extract, then annotate each corner from the SPEF
# Extraction drops the router's patches, so the edits run in a session of their own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/objects/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/objects/5_3_eco_before.spef
}

# Collect hold endpoints under the margin at each corner
# A delay cell goes in only where the slow corner leaves room for it in setup.
set channel [open $report_dir/5_3_eco.rpt w]
set misses {}
foreach scene {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_margin_ps \
      -group_path_count 500 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] $scene]
  }
}
set targets {}
foreach miss $misses {
  lassign $miss pin hold scene
  if {[dict exists $targets $pin]} {
    continue
  }
  set setup_paths [find_timing_paths -path_delay max -scenes slow -to [sta::find_pin $pin] -group_path_count 1]
  set setup [expr {[llength $setup_paths] ? [sta::time_sta_ui [[lindex $setup_paths 0] slack]] : 1e9}]
  if {$setup < $eco_setup_room_ps} {
    puts $channel [format "left %s: hold %.1f ps at %s, setup %.1f ps" $pin $hold $scene $setup]
    continue
  }
  dict set targets $pin [list $scene $hold $setup]
  puts $channel [format "mend %s: hold %.1f ps at %s, setup %.1f ps" $pin $hold $scene $setup]
}
close $channel
utl::info FLW 110 "[dict size $targets] hold endpoints to mend, listed in $report_dir/5_3_eco.rpt"

# Write the list for the editing session
set channel [open $build_dir/objects/5_3_eco_targets.tcl w]
puts $channel [list set eco_targets $targets]
close $channel
