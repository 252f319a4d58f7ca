yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
source flow/$design.tcl

# slow corner, LVT only; repair picks other flavours later
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_liberty [lindex $liberty_files end]

# ABC finds no buffer, and crashes in stime, when the inverter and buffer
# library is read first. The merged-library cache ignores the order, so
# read the files as listed.
libcache -scl -disable

# DFFHQx4 has no scan twin, and scan flops and clock gates come only by hand
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells of every flavour and macros as black boxes, for instances in the RTL
set cell_libs [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
hierarchy -top $design
foreach module $synth_blackboxes {
  blackbox $module
}
hierarchy -check -top $design

synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check

# registers keep their RTL names for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# flops, then logic for delay at the clock period
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
# the mapper may give up 10% of the best delay for area recovery, and it
# folds most flop output inverters into the logic
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script "+strash;&get,-n;&dch;&nf,-R,10;&put;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge

# constants and pass-through wires
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
