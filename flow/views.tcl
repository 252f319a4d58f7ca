source flow/load.tcl
read_db $build/8_final.odb
read_spef $build/8_final.spef

# write_timing_model counts a port's driving cell into every arc, so the
# views are written without the SDC's drivers; and without its output
# loads, since the arrivals that the load tables start from keep them: with
# the SDC's 4 fF, each clock-to-output read 8 to 15 ps late at SS against
# flat timing (run r09's check-handoff), which hides hold at the top
foreach command {set_driving_cell set_load} {
  rename $command ${command}_of_sdc
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_of_sdc $command
}

# the top times the scan ports through these views in both modes
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib.tmp

# the model's setup and hold constraints are scalars, taken at the ideal
# slew of an undriven input: each data input that meets a register gets a
# slew limit, so that the top repairs a slow edge at the pin rather than
# the view hiding it. The feedthrough's inputs go without: the idle banks'
# copies are tied, and the top's strip buffers drive the live one at up to
# 57 ps (SS), which flat timing reads with the real slew.
set input_slew_limit 40.0
set file [open $build/${design}_$corner.lib.tmp]
set lines [split [read $file] \n]
close $file
set file [open $build/${design}_$corner.lib.tmp w]
set pin ""
set limited 0
foreach line $lines {
  puts $file $line
  if {[regexp {^\s*(pin|bus)\("([^"]*)"\)} $line -> kind name]} {
    set pin [expr {$kind eq "pin" ? $name : ""}]
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {"" clk VDD VSS} && ![string match feed_in* $pin]} {
    puts $file "${indent}max_transition : $input_slew_limit;"
    incr limited
  }
}
close $file
puts "slew limit of $input_slew_limit ps on $limited inputs"
file rename -force $build/${design}_$corner.lib.tmp $build/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef.tmp
  file rename -force $build/$design.lef.tmp $build/$design.lef
}
