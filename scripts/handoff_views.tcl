# The top's views for chip integration, one corner a session: its Liberty
# from flat timing, with each bank as its netlist and parasitics, and at SS
# its LEF abstract from the routed database.
#
# Written from the top's own database with the banks' views in place, as
# release 1.0 did, the model took each bank's input-to-output arcs at an
# ideal input slew: the walker packet reaches the feedthrough through the
# east strip's buffers at up to 57 ps, and the view's setup at those ports
# read up to 30.6 ps early against flat timing (run r09). Flat timing has
# no such step, so the view inherits only write_timing_model's own limits.
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)

if {$step eq "lef"} {
  source flow/load.tcl
  read_db $build/8_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef.tmp
  file rename -force $handoff_dir/$design.lef.tmp $handoff_dir/$design.lef
  exit
}
if {$step ne "lib"} {
  puts "Error: HANDOFF_STEP is lef or lib, not $step"
  exit 1
}

# no driving cells, for the reason given in flow/views.tcl, and no output
# loads either. write_timing_model sets the SDC's loads aside, but the
# arrivals that its load tables start from keep them, so every
# clock-to-output value would carry the SDC's load on top of the table's.
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::flat_load_only 1
set ::flat_corners {SS TT FF}
source scripts/flat_timing.tcl

# a view carries no derate: the reader applies its own
unset_timing_derate
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib.tmp
file rename -force $handoff_dir/${design}_$corner.lib.tmp $handoff_dir/${design}_$corner.lib
