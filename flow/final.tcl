set corners {SS FF}
source flow/load.tcl
# the routed database, or the ECO's where the level has one
read_db $build/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "7_route"}].odb
source $platform/setRC.tcl

# database, DEF and netlist first: extraction drops the router's patches
write_db $build/8_final.odb.tmp
file rename -force $build/8_final.odb.tmp $build/8_final.odb
write_def $build/8_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/8_final.v

# GDS: the kit's cells and the hardened blocks' own layouts; a macro with no
# layout stays an empty cell, a black box
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set black_boxes {}
foreach lef $macro_lefs {
  lappend lefs $lef
  lappend black_boxes [file rootname [file tail $lef]]
}
foreach block_name $hard_blocks {
  lappend lefs build/$block_name/$block_name.lef
  lappend gds_files build/$block_name/8_final.gds

  # the block's own black boxes come with its layout as empty cells
  set settings [interp create]
  $settings eval [list array set ::env [array get ::env]]
  $settings eval [list source flow/$block_name.tcl]
  foreach lef [$settings eval {set macro_lefs}] {
    lappend black_boxes [file rootname [file tail $lef]]
  }
  interp delete $settings
}
exec klayout -zz -rd tech=$platform/KLayout/asap7.lyt -rd in_def=$build/8_final.def \
  -rd lefs=[join [lmap file $lefs {file normalize $file}]] \
  -rd gds=[join [lmap file $gds_files {file normalize $file}]] \
  -rd black_boxes=$black_boxes -rd top=$design -rd out=$build/8_final.tmp.gds \
  -r flow/stream.py >@ stdout 2>@ stderr
file rename -force $build/8_final.tmp.gds $build/8_final.gds

# parasitics from the routed wires, one set for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
foreach scene $corners {
  read_spef -corner $scene $build/8_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# reports in the functional mode
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene $corners {
  report_clock_latency -scenes $scene -digits 1
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/reports/8_final_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/reports/8_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_final_drv.txt

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/8_final.png
