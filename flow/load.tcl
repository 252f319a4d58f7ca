set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$design.tcl

source $platform/liberty_suppressions.tcl

# liberty at one corner, or at each corner that a stage lists in corners;
# standard cells first, so that times are in ps
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach lib_corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty {*}$corner_args $lib
  }
  foreach block $hard_blocks {
    read_liberty {*}$corner_args build/$block/${block}_$lib_corner.lib
  }
}

# the flow times the scan enable too, so that shift paths get hold repair;
# where a level sets scan_enable_cycles, its paths get the shift mode's
# period, since functional operation holds the enable low
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::scan_enable_cycles]} {
    set_multicycle_path -setup $::scan_enable_cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$::scan_enable_cycles - 1}] -from [get_ports scan_en]
  }
}

# the synchronizers' stage instances named in synchronizer_pairs, a pair
# {first second} each
proc synchronizer_stages {} {
  set block [ord::get_db_block]
  set stages {}
  foreach {first second} $::synchronizer_pairs {
    set first_inst [$block findInst $first]
    set second_inst [$block findInst $second]
    if {$first_inst eq "NULL" || $second_inst eq "NULL"} {
      error "synchronizer stage $first or $second not found"
    }
    lappend stages [list $first_inst $second_inst]
  }
  return $stages
}
