set corners {SS FF}
source flow/load.tcl
read_db $build/5_place.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform's clock wire estimate is that of a thin layer; the tree is
# routed on M4 to M6, and M5 is their middle
set_wire_rc -clock -layer M5

set dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]

# the tree builder gives macros a tree of their own, which clocks them well
# before the flops: take the SRAMs off the clock for now
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# a row's gate drives its tree's root buffer over a long wire: a stronger gate
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 80 \
  -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc arrival_ps {iterm scene} {
  sta::worst_slack_cmd max
  set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $scene] * 1e12}]
}

# the nets of the tree ahead of the clock gates
set free_nets {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    lappend free_nets $net
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* $name]} {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
  }
  set nets $next
}

# each SRAM gets a buffer at its clock pin, fed from the free net whose
# arrival, with the buffer and the wire to it, comes nearest the flops' mean;
# a first guess of the buffer's delay is corrected from the timing it gives
set target [mean_clock_arrival clk SS]
set candidates {}
foreach net $free_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $net [arrival_ps $iterm SS] $x $y]
    }
  }
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffers {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  lappend buffers [list $buffer $pin_x $pin_y 25.0]
}
global_connect
detailed_placement

foreach pass {1 2} {
  set picked {}
  foreach entry $buffers {
    lassign $entry buffer pin_x pin_y delay
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set wire [expr {0.4 * [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
      set miss [expr {abs($arrival + $wire + $delay - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $net $miss [expr {$arrival + $wire}]]
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 0]
    lappend picked [lindex $best 2]
  }
  estimate_parasitics -placement
  set corrected {}
  foreach entry $buffers source $picked {
    lassign $entry buffer pin_x pin_y delay
    set arrival [arrival_ps [$buffer findITerm Y] SS]
    puts [format "%s clock at %.1f ps, flops' mean %.1f ps" [$buffer getName] $arrival $target]
    lappend corrected [list $buffer $pin_x $pin_y [expr {$arrival - $source}]]
  }
  set buffers $corrected
}

# setup at the slow corner, hold at the fast one
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# reports in the functional mode
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_cts
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach scene {SS FF} {
  report_clock_latency -scenes $scene -digits 1
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/reports/6_cts_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/reports/6_cts_hold.txt

write_db $build/6_cts.odb.tmp
file rename -force $build/6_cts.odb.tmp $build/6_cts.odb
