# Session setup

set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl
# The derivative's settings add to the level's own
if {[info exists ::env(PRODUCT_SETTINGS)] && $::env(PRODUCT_SETTINGS) ne ""} {
  source $::env(PRODUCT_SETTINGS)
}
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# Silence two known kit warnings
# STA-1212 flags output-pin timing groups in the kit Liberty. STA-1111 comes from the FF SIMPLE RVT
# view, which was reissued with non-unate XOR arcs where the SS view has one arc per sense.
suppress_message STA 1212
suppress_message STA 1111

# Read Liberty of each corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach lib [kit_libs $kit_corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $::env(BLOCK_NAMES) {
    read_liberty -corner $corner $::env(BLOCK_VIEW_DIR)/${block}_$corner.lib
  }
}

# Read the constraints and fail on any name that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* matched).*$} $messages]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$::env(FLOW_SDC) names objects that do not exist:\n[join $misses \n]"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Fail on unconstrained endpoints, unclocked registers and the other setup checks
  global report_dir
  check_setup -verbose > $report_dir/check_setup.rpt
  set channel [open $report_dir/check_setup.rpt]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    utl::error FLW 3 "check_setup found problems in the constraints:\n$findings"
  }
}

# Write timing, area and threshold reports for one stage
proc report_stage {stage} {
  global report_dir
  set file $report_dir/$stage.rpt
  set channel [open $file w]

  puts $channel "== worst slack (slow)"
  set scene [sta::find_scene slow]
  puts $channel "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ps"
  puts $channel "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ps"

  # Count cells by threshold flavour
  set counts [dict create R 0 L 0 SL 0 other 0]
  set total 0
  set std_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set std_area [expr {$std_area + $area}]
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts $channel "== cells"
  puts $channel "standard cells $total, area [format %.1f $std_area] um2, macro area [format %.1f $macro_area] um2"
  puts $channel [format "utilization %.1f%% of the core outside macros" [expr {100 * $std_area / ($core_area - $macro_area)}]]
  foreach flavour {R L SL} {
    set share [expr {$total > 0 ? 100.0 * [dict get $counts $flavour] / $total : 0}]
    puts $channel "[dict get {R RVT L LVT SL SLVT} $flavour] [dict get $counts $flavour] ([format %.1f $share]%)"
  }
  close $channel

  report_design_area
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $report_dir/$stage.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 50 -sort_by_slack -format end -digits 1 \
    > $report_dir/$stage.endpoints.rpt
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt
  utl::info FLW 2 "$stage reports in $report_dir"
  puts [exec cat $file]
}
