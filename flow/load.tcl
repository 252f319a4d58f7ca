set design $::env(DESIGN)
set build build/$design
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$design.tcl

source $platform/liberty_suppressions.tcl

# liberty at one corner; standard cells first, so that times are in ps
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
foreach block $hard_blocks {
  read_liberty build/$block/${block}_$corner.lib
}
