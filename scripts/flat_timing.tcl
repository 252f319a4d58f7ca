set started [clock milliseconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

set design [setting DESIGN l2tlb]
set corner [setting CORNER SS]
set mode [setting MODE func]
set top_netlist [setting TOP_NETLIST build/l2tlb/8_final.v]
set top_spef [setting TOP_SPEF build/l2tlb/8_final.spef]
set bank_netlist [setting BANK_NETLIST build/l2tlb_bank/8_final.v]
set bank_spef [setting BANK_SPEF build/l2tlb_bank/8_final.spef]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# the top with its four banks, or the bank alone
if {$design eq "l2tlb"} {
  set out [setting OUT build/flat]
  set netlists [list $top_netlist $bank_netlist]
  set banks {u_bank0 u_bank1 u_bank2 u_bank3}
  set top_parasitics $top_spef
} elseif {$design eq "l2tlb_bank"} {
  set out [setting OUT build/flat/l2tlb_bank]
  set netlists [list $bank_netlist]
  set banks {}
  set top_parasitics $bank_spef
} else {
  fail "DESIGN is l2tlb or l2tlb_bank, not $design"
}
# sign-off's corners; a script that only loads the design, such as the
# hand-off's views, may add the typical one
set flat_corners [expr {[info exists ::flat_corners] ? $::flat_corners : {SS FF}}]
if {$corner ni $flat_corners} {
  fail "CORNER is one of $flat_corners, not $corner"
}
if {$mode ni {func shift}} {
  fail "MODE is func or shift, not $mode"
}
set sdc constraints/$design.$mode.sdc

foreach file [concat $netlists [list $top_parasitics $bank_spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
file mkdir $out

# liberty at one corner, standard cells first so that times are in ps;
# each level's SRAM keeps its only, typical view
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_libs {}
foreach level {l2tlb_bank l2tlb} {
  source flow/$level.tcl
  lappend sram_libs {*}$macro_libs
}
foreach lib [lsort -unique $sram_libs] {
  read_liberty $lib
}

# the bank's module comes from its own netlist
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# a module or cell that nothing defined links as a leaf without Liberty, or
# as an empty hierarchical instance
set black_boxes {}
foreach inst [get_cells -quiet -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    set empty [expr {![llength [get_cells -quiet [get_full_name $inst]/*]]}]
  } else {
    set empty [expr {[get_property $inst liberty_cell] in {"" NULL}}]
  }
  if {$empty} {
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "linking left [llength $black_boxes] black boxes: [join [lrange $black_boxes 0 9] {, }]"
}
foreach bank $banks {
  set inst [get_cells -quiet $bank]
  if {![llength $inst] || [get_property $inst ref_name] ne "l2tlb_bank"} {
    fail "no instance $bank of l2tlb_bank"
  }
}

# parasitics: the top's nets, then each bank copy under its instance path.
# A warning here means names that the netlist lacks, so it fails the run.
sta::redirect_string_begin
set spef_status [catch {
  read_spef $top_parasitics
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
} spef_error]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$spef_status} {
  fail "reading parasitics: $spef_error"
}
if {[regexp -line {^Warning.*$} $spef_log first]} {
  fail "parasitics do not match the netlist: $first"
}

# propagated clocks, as the SDC sets them once the tree is built
set ::clock_tree_built 1
read_sdc $sdc

# the banks' SRAMs have only a typical view: the bank's own constraints
# give them twice the derate, which the top's constraints do not name
if {$design eq "l2tlb"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# OpenSTA passes no clock edge through a gate whose test enable is held at 1,
# so in shift mode every gated register would go untimed. Hold the flops' SE
# pins at 1 instead and leave the gates free, which times them as open.
set registers [all_registers -edge_triggered -cells]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach register $registers {
    lappend enables {*}[get_pins -quiet [get_full_name $register]/SE]
  }
  set_case_analysis 1 $enables
}

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked of [llength $registers] registers get no clock"
}

if {[info exists ::flat_load_only]} {
  return
}

# drivers with no parasitics: only those that drive no load, or that carry a
# constant, are allowed (unused SRAM outputs, the tree's dummy loads, ties)
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [[sta::top_instance] find_pin $name]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set listing_file [open $out/${mode}_$corner.unannotated w]
puts -nonewline $listing_file $listing
close $listing_file
set unannotated 0
set significant {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set pin [find_pin $name]
  if {$pin in {"" NULL}} {
    lappend significant $name
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend significant $name
  }
}
if {[llength $significant]} {
  fail "[llength $significant] loaded nets have no parasitics: [join [lrange $significant 0 9] {, }]"
}

# whole design
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set figures [list design $design mode $mode corner $corner unannotated_drivers $unannotated]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} {
    fail "no constrained $check path"
  }
  lappend figures ${check}_wns_ps [ps $worst] ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]] \
    ${check}_violations [sta::endpoint_violation_count $side]
}

set report $out/${mode}_$corner.paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

# buses of the bus plan, at the top or in the bank alone; a case file may
# change the table
source scripts/buses.tcl
set bus_case [setting BUS_CASE ""]
if {$bus_case ne ""} {
  source $bus_case
}

# a search frees the paths of the one before, so the worst query is searched
# again for its report
proc worst_path {side query} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$query] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

dict for {bus spec} $buses {
  if {$design eq "l2tlb"} {
    set modes [expr {[dict exists $spec flat_modes] ? [dict get $spec flat_modes] : {}}]
    set queries [dict get $spec [expr {[dict exists $spec flat_queries] ? "flat_queries" : "queries"}]]
  } else {
    set modes [expr {[dict exists $spec bank_modes] ? [dict get $spec bank_modes] : {}}]
    set queries [expr {[dict exists $spec bank_queries] ? [dict get $spec bank_queries] : {}}]
  }
  if {$mode ni $modes} {
    continue
  }
  set resolved [lmap query $queries {resolve $bus $query}]
  foreach {side check} {max setup min hold} {
    set worst_slack ""
    foreach query $resolved {
      set end [worst_path $side $query]
      if {$end ne "" && ($worst_slack eq "" || [$end slack] < $worst_slack)} {
        set worst_slack [$end slack]
        set worst_query $query
      }
    }
    if {$worst_slack eq ""} {
      fail "bus $bus has no $check path"
    }
    lappend figures bus_${bus}_${check}_ps [ps $worst_slack]
    sta::redirect_file_append_begin $report
    puts "\nbus $bus, worst $check path"
    sta::report_path_end [worst_path $side $worst_query]
    sta::redirect_file_end
  }
}

lappend figures seconds [expr {([clock milliseconds] - $started) / 1000}]
set summary [open $out/${mode}_$corner.summary w]
foreach {name value} $figures {
  puts $summary "$name $value"
  puts "$name $value"
}
close $summary
