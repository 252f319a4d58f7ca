source flow/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach block $hard_blocks {
  read_lef build/$block/$block.lef
}
read_verilog $build/1_synth.v
link_design $design

# outline
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macros
source flow/floorplan_$design.tcl

# taps; rows within the halo of a macro are cut
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by region
source flow/pins.tcl

report_design_area
write_db $build/2_floorplan.odb.tmp
file rename -force $build/2_floorplan.odb.tmp $build/2_floorplan.odb
