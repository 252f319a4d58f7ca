set corners {SS FF}
source flow/load.tcl
read_db $build/6_cts.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable

# pin access crowds M2 and M3: keep more of them free than above
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set bottom_level [[[ord::get_db_tech] findLayer $bottom_layer] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set adjustments {2 0.50 3 0.35}
for {set level $bottom_level} {$level <= $top_level} {incr level} {
  set adjustment [expr {[dict exists $adjustments $level] ? [dict get $adjustments $level] : 0.20}]
  set_global_routing_layer_adjustment M$level $adjustment
}

# global routing, which stops on overflow
global_route -congestion_iterations 50 -congestion_report_file $build/reports/7_congestion.rpt -verbose

# repair with the routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
# the margin covers the step from global-route estimates to extraction
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10
detailed_placement
# the incremental route reroutes only the changed nets around the fixed
# ones; where it ends congested (run r12's top, GRT-0116), the repaired
# design is routed again in full, which stops on overflow as above
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/7_congestion_repair.rpt} message]} {
  puts "incremental global route after the repair failed: $message"
  puts "global route of the repaired design in full"
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/7_congestion_full.rpt -verbose
}
check_placement -verbose

# the global route checkpoint, where a floorplan or placement change is
# judged: slack with the routed estimates, then detailed routing unless
# ROUTE_GLOBAL_ONLY is set
estimate_parasitics -global_routing
puts "== global route"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/reports/7_1_groute_paths.txt
write_db $build/7_1_groute.odb
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  exit
}

detailed_route -output_drc $build/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations routing violations left"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

# fill, taps kept; each gap takes fill of its neighbours' flavour. Decaps
# stay out, since added after routing their M1 can break spacing to wires.
set fill {}
foreach flavour {L R SL} {
  lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill
check_placement -verbose
global_connect

report_design_area
write_db $build/7_route.odb.tmp
file rename -force $build/7_route.odb.tmp $build/7_route.odb
