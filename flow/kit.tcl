# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# List the Liberty files of one corner (SS or FF) and threshold flavour (RVT, LVT, SLVT)
proc kit_libs {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Cell LEFs, RVT first
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells kept out of mapping
# The platform bars the small xp cells to ease congestion. DFFHQx4 and the asynchronous-reset
# flops have no scan twin, and scan flops come in only by the swap after mapping.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# Cells kept out of repair
# Repair may resize scan flops but never turn them back into plain flops, and clock gates stay
# as the RTL instantiates them.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHLx* DLLx*}
