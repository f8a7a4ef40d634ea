# ASAP7 cell models for gate simulation

yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(CELL_MODELS)

# Read every typical library with its functions
# Cells without a function (the clock gates) are skipped here and written below.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*] {
      read_liberty -ignore_miss_func -ignore_miss_dir $file
    }
  }
}
write_verilog -noattr $out

# Append a model for every clock gate
# GCLK follows CLK while the enable latched in the low phase (ENA or SE) is high.
set channel [open $out a]
foreach vt {RVT LVT SLVT} {
  set library [open [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_*.lib]]
  set text [read $library]
  close $library
  foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
    puts $channel "
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"
  }
}
close $channel
