# Synthesis

yosys -import
set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl
# The derivative's settings add to the level's own
if {[info exists ::env(PRODUCT_SETTINGS)] && $::env(PRODUCT_SETTINGS) ne ""} {
  source $::env(PRODUCT_SETTINGS)
}

set build_dir $::env(BUILD_DIR)
set object_dir $build_dir/objects
set report_dir $build_dir/reports
file mkdir $object_dir/lib $report_dir

# Unpack the slow-corner Liberty so that ABC can read it
set mapping_libs {}
foreach vt {RVT LVT} {
  foreach lib [kit_libs SS $vt] {
    set plain $object_dir/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
      exec gzip -dc $lib > $plain
    } else {
      file copy -force $lib $plain
    }
    lappend mapping_libs $plain
  }
}
set flop_lib $object_dir/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123

# Read cells and macros as black boxes
foreach lib $mapping_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# Elaborate the RTL
set slang_args [list -D SYNTHESIS -D PROP_MECHANISMS=$::env(PROP_MECHANISMS) --top $top_module]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top_module
foreach module $synth_blackboxes {
  blackbox $module
}

# Map register arrays to flops
# This runs ahead of synth, whose memory passes join the words of an array into one wide word and drop
# constant bits. The flops then took the names of other RTL bits, and the rtl check paired them wrongly.
memory_collect
memory_map

# Run generic synthesis without ABC
# The stock adder map and ABC at this point left multipliers short of the clock, so adders stay
# as gates until ABC maps everything against the Liberty.
synth -top $top_module -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name flops after the registers they drive
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*} {t:$_ALDFF*}

# Map flops to RVT DFFHQN
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic to RVT and LVT
setundef -zero
set constraint_file $object_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file \
  -D $clock_period_ps {*}$dont_use_args]
foreach lib $mapping_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args

# Replace each flop by its scan twin
# SE goes to scan_en and SI is tied low until the chains are stitched.
foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3} {
  chtype -map ${plain}_ASAP7_75t_R ${scan}_ASAP7_75t_R t:${plain}_ASAP7_75t_R
}
yosys cd $top_module
set scan_flops [tee -q -s result.string select -list t:SDF*]
foreach flop [split [string trim $scan_flops] "\n"] {
  set name [lindex [split $flop /] end]
  connect -port $name SE scan_en
  connect -port $name SI 1'b0
}
yosys cd ..
puts "Replaced [llength [split [string trim $scan_flops] "\n"]] flops by scan flops"

# Drop the parameters that slang keeps on black-box instances
# They are the tile's local parameters, and the OpenROAD Verilog reader rejects them.
foreach module $synth_blackboxes {
  set dump $object_dir/$module.il
  yosys dump -o $dump t:$module
  set channel [open $dump]
  set text [read $channel]
  close $channel
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Report and write the netlist
tee -o $report_dir/synth_check.txt check
set stat_args {}
foreach lib $mapping_libs {
  lappend stat_args -liberty $lib
}
foreach macro $::env(MACRO_NAMES) {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
