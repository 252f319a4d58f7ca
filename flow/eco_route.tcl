# ECO on a routed database, third session a round: detailed routing along the
# guides that eco.tcl left, and fill in the gaps again. Routing only the
# nets that eco.tcl changed stopped five minutes in with DRT-1231 (a scan
# enable pin of an untouched flop without an access point, run r08), so
# every signal net loses its wires here and is routed again along its
# guide, as the router did in the route stage.
source flow/load.tcl
set eco_to $::env(ECO_TO)
read_db $build/${eco_to}_placed.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "wires cleared from $cleared nets"

detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations routing violations left"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

set fill {}
foreach flavour {L R SL} {
  lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill
check_placement -verbose
global_connect

report_design_area
write_db $build/$eco_to.odb.tmp
file rename -force $build/$eco_to.odb.tmp $build/$eco_to.odb
