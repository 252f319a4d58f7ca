# ECO on a routed database (ECO_FROM, written as ECO_TO), second of three
# sessions a round: timed with its own
# extracted wires at both corners, the last misses are repaired, only new,
# resized and moved cells are legalised, and the nets whose pins changed lose
# their wires and get new guides. eco_route.tcl routes them in a session of
# its own, since the extraction and the two corners' parasitics held here
# would come on top of the router's memory.
set corners {SS FF}
source flow/load.tcl
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $build/$eco_from.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set block [ord::get_db_block]

# the routed wires' parasitics from eco_extract.tcl, read for each corner
foreach scene $corners {
  read_spef -corner $scene $build/$eco_from.spef
}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable

proc report_state {when} {
  puts "== $when"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_state "before the ECO"

proc clock_arrival_ps {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# what each cell and net is now, to find what the ECO changes
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# 1. synchronizer stages next to each other and on one clock leaf. The
# placement stage puts them together; this repairs a pair that repair or
# legalization pulled apart.
if {[info exists synchronizer_pairs]} {
  foreach stages [synchronizer_stages] {
    lassign $stages first_inst second_inst
    set first [$first_inst getName]
    set second [$second_inst getName]
    lassign [$second_inst getLocation] x y
    lassign [$first_inst getLocation] first_x first_y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    if {abs($first_x - $x) + abs($first_y - $y) <= 4 * $row_height} {
      puts "$first is already next to $second"
    } else {
      $first_inst setLocation $x [expr {$y + $row_height}]
      puts "moved $first next to $second"
    }

    # the moved stage takes its clock from the second's leaf, since its own
    # leaf stays where the tree put it, at the input pin; a leaf buffer
    # left without loads goes
    set clock_pin [$first_inst findITerm CLK]
    set old_clock [$clock_pin getNet]
    set new_clock [[$second_inst findITerm CLK] getNet]
    if {$old_clock eq $new_clock} {
      puts "$first is already on the clock net of $second"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $new_clock
    puts "$first moved from clock net [$old_clock getName] to [$new_clock getName]"
    set loads [lmap iterm [$old_clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$old_clock getFirstOutput]
    if {![llength $loads] && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set leaf [$driver getInst]
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old_clock
      puts "removed the leaf buffer that clocked $first alone"
    }
  }
}

# 2. each hardened block's chain first in its top chain: the port scan_in[k]
# drives the block's scan input, as in the RTL, and the block's scan output
# the top flops that the chain went through before it. The placement stage
# stitched the top flops first; equivalence checking compares the blocks'
# inputs, which must then be the RTL's ports.
proc through_buffers {net} {
  # the one load at the end of a run of buffers from net, and the net it is on
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
    if {[llength $loads] != 1 || [llength $ports] > 0} {
      error "[$net getName] does not lead on to one load"
    }
    set load [lindex $loads 0]
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      return [list $net $load]
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}
proc first_load {net} {
  # the one load of net, an instance pin or a port
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lappend loads {*}[$net getBTerms]
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}
set chain 0
foreach block_name $hard_blocks {
  set lengths [read [open build/$block_name/scan_chains.txt]]
  set names [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $block_name ? [$inst getName] : [continue]}}]]
  foreach name $names {
    set inst [$block findInst $name]
    for {set bit 0} {$bit < [llength $lengths]} {incr bit} {
      set block_in [$inst findITerm "scan_in\[$bit\]"]
      set block_out [$inst findITerm "scan_out\[$bit\]"]
      set port [$block findBTerm "scan_in\[$chain\]"]
      lassign [through_buffers [$port getNet]] port_net first_si
      if {[$first_si getInst] eq $inst} {
        puts "scan chain $chain already starts with $name"
        incr chain
        continue
      }
      if {[[$first_si getMTerm] getName] ne "SI"} {
        error "scan_in\[$chain\] leads to [[$first_si getInst] getName], not a scan input"
      }
      set last_net [$block_in getNet]
      set out_net [$block_out getNet]
      set out_load [first_load $out_net]
      $block_in disconnect
      $block_in connect $port_net
      $first_si disconnect
      $first_si connect $out_net
      $out_load disconnect
      $out_load connect $last_net
      puts "scan chain $chain: $name scan_in\[$bit\] first, then [[$first_si getInst] getName] and on"
      incr chain
    }
  }
}

# 3. SRAM clock pins within sram_clock_window of the median of the register
# clock pins: an SRAM clocked early or late adds to the spread that the
# skew limit bounds. An early one gets delay buffers ahead of its own clock
# buffer, as many as bring it nearest the median; their count is
# fixed from the extracted arrival before any insertion, since the nets
# that an insertion makes have no extracted wires to time the next one by.
# A late one is fed from the tree net near it whose arrival, with its own
# buffer and an estimate of the new wire, comes nearest the median: the tree
# stage picks its net at placement, and a pick across 100 um came 50 ps late
# (run r11).
set sram_clock_window 30.0
set delay_master BUFx4_ASAP7_75t_L
# a delay buffer took 25.8 ps at SS with its wires in run r14a's bank, where
# 12 ps put five ahead of an SRAM that was 79 ps early and left it 50 ps late
set delay_ps 25.0
set wire_ps_per_um 0.5
set feed_radius_um 80.0
set arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]]
set registers_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# the register tree's buffers that may feed an SRAM: not the trunk, not a
# bank's branch, not an SRAM's own clock or delay buffer; collected only
# when an SRAM is late
proc tree_feeds {} {
  global hard_blocks
  set feeds {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    if {![string match BUF* [[$driver_inst getMaster] getName]] || [string match *_clock_buffer* $name] || \
        [string match clock_trunk* $name] || [string match clock_banks* $name] || [string match clock_u_* $name]} {
      continue
    }
    set to_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} {
        set to_block 1
      }
    }
    if {!$to_block} {
      lassign [$driver getAvgXY] found x y
      lappend feeds [list $net [get_property [get_pins $name/Y] arrival_max_rise] $x $y]
    }
  }
  return $feeds
}
set feeds {}

foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin "[$inst getName]/clk"
  set clock_buffer [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$clock_buffer eq "NULL"} {
    error "$pin has no driver"
  }
  set buffer_inst [$clock_buffer getInst]
  lassign [$buffer_inst getLocation] x y
  set arrival [clock_arrival_ps $pin]
  if {$arrival > $registers_median + $sram_clock_window} {
    set buffer_input [$buffer_inst findITerm A]
    set own_delay [expr {$arrival - [clock_arrival_ps [$buffer_inst getName]/A]}]
    lassign [$buffer_input getAvgXY] found input_x input_y
    if {![llength $feeds]} {
      set feeds [tree_feeds]
    }
    set best {}
    foreach feed $feeds {
      lassign $feed net feed_arrival feed_x feed_y
      set distance [ord::dbu_to_microns [expr {abs($feed_x - $input_x) + abs($feed_y - $input_y)}]]
      if {$distance > $feed_radius_um} {
        continue
      }
      set expected [expr {$feed_arrival + $wire_ps_per_um * $distance + $own_delay}]
      if {$best eq {} || abs($expected - $registers_median) < abs([lindex $best 1] - $registers_median)} {
        set best [list $net $expected]
      }
    }
    if {$best ne {} && abs([lindex $best 1] - $registers_median) < abs($arrival - $registers_median) - 5.0} {
      $buffer_input disconnect
      $buffer_input connect [lindex $best 0]
      puts [format "%s clock at %.1f ps, registers' median %.1f ps: fed from %s, about %.1f ps" \
        $pin $arrival $registers_median [[lindex $best 0] getName] [lindex $best 1]]
    } else {
      puts [format "%s clock at %.1f ps, registers' median %.1f ps: no nearer net within %.0f um" \
        $pin $arrival $registers_median $feed_radius_um]
    }
    continue
  }
  # one outside the window is brought to the median, to the nearest buffer
  set deficit [expr {$arrival < $registers_median - $sram_clock_window ? $registers_median - $arrival : 0}]
  set count [expr {min(6, int(round($deficit / $delay_ps)))}]
  for {set added 1} {$added <= $count} {incr added} {
    set name [$buffer_inst getName]_delay_$added
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins [$buffer_inst getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  }
  puts [format "%s clock at %.1f ps, registers' median %.1f ps: %d delay buffers" \
    $pin $arrival $registers_median $count]
}

# 4. clock gates within gate_clock_window of the registers' median. The
# tree stage leaves each gate on the leaf that the builder gave it, and the
# builder balances a gate by its clock pin, so that its registers come its
# own delay later. In run r16 the top's registers spread from 386.0 to
# 468.8 ps at SS in flat timing, 82.9 ps against the 80 ps aimed at, while
# the banks' registers lay within 391.1 to 443.4 ps: about 100 gates of a
# few registers each, on early leaves, came first (one fed straight from a
# tree buffer at 386.0 ps), and the miss queue's gates came last, 40 to
# 46 ps behind their clock pins on leaves that arrive late.
#
# A gate whose earliest register is early gets delay buffers at its clock
# pin, their count fixed from the extracted arrivals before any insertion.
# A gate whose latest register is late, the latest first, moves to the leaf
# within gate_reach_um whose arrival, with a wire estimate and the gate's
# own delay, brings its registers nearest the median and at least 5 ps
# earlier; a leaf takes at most two gates more, since each adds its pin
# and wire to the leaf's load. A first version of this step gave the late
# gates the strongest gate cell in place: its clock pin loads a leaf 2.7
# times as much as the gate it replaced, and after the first ECO round of
# run r17's first try the latest register, behind such a gate, came at
# 475.3 ps against 464.3 ps before the round.
set gate_clock_window 30.0
set gate_delay_master BUFx2_ASAP7_75t_L
set gate_delay_ps 18.0
set gate_reach_um 40.0
# the leaves that a late gate may move to: tree nets whose loads are
# registers and gates only, not a delay buffer's net, with their drivers'
# arrivals taken before this step changes any load
set leaves {}
foreach feed [tree_feeds] {
  set net [lindex $feed 0]
  set leaf [expr {![string match *_delay_* [[[$net getFirstOutput] getInst] getName]]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaves $feed
  }
}
set gates_delayed 0
set gate_delays 0
set late_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set times {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [clock_arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $times]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set name [$inst getName]
  if {$earliest < $registers_median - $gate_clock_window} {
    set deficit [expr {$registers_median - $gate_clock_window - $earliest}]
    set count [expr {min(3, int(ceil($deficit / $gate_delay_ps)))}]
    lassign [$inst getLocation] x y
    set base [string map {\\ {} [ _ ] _ . _} $name]
    for {set added 1} {$added <= $count} {incr added} {
      insert_buffer -buffer_cell $gate_delay_master -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${base}_delay_$added -net_name ${base}_delay_${added}_net
    }
    puts [format "gate %s: registers at %.1f to %.1f ps, registers' median %.1f ps: %d delay buffers" \
      $name $earliest $latest $registers_median $count]
    incr gates_delayed
    incr gate_delays $count
  } elseif {$latest > $registers_median + $gate_clock_window} {
    lappend late_gates [list $inst $latest [expr {$latest - [clock_arrival_ps $name/CLK]}]]
  }
}

set gates_moved 0
set added_loads [dict create]
foreach entry [lsort -real -decreasing -index 1 $late_gates] {
  lassign $entry inst latest own_delay
  set clock_pin [$inst findITerm CLK]
  set current [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_arrival x y
    if {$net eq $current || ([dict exists $added_loads $net] && [dict get $added_loads $net] >= 2)} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $gate_reach_um} {
      continue
    }
    set expected [expr {$leaf_arrival + $wire_ps_per_um * $distance + $own_delay}]
    if {$best eq {} || abs($expected - $registers_median) < abs([lindex $best 1] - $registers_median)} {
      set best [list $net $expected]
    }
  }
  if {$best ne {} && [lindex $best 1] < $latest - 5.0} {
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    dict incr added_loads [lindex $best 0]
    incr gates_moved
    puts [format "gate %s: latest register at %.1f ps, registers' median %.1f ps: moved from %s to %s, about %.1f ps" \
      [$inst getName] $latest $registers_median [$current getName] [[lindex $best 0] getName] [lindex $best 1]]
  } else {
    puts [format "gate %s: latest register at %.1f ps, registers' median %.1f ps: no leaf 5 ps earlier within %.0f um" \
      [$inst getName] $latest $registers_median $gate_reach_um]
  }
}
puts "clock gates: $gates_delayed early with $gate_delays delay buffers; [llength $late_gates] late, $gates_moved moved"

# 5. slew and load with a margin
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators

# 6. a hard block's input whose slew at SS is above block_input_slew_fraction
# of its view's limit gets a buffer of its own at the pin, where a level sets
# that fraction. repair_design splits loads and sizes drivers, which does not
# help where the driver's own input edge is slow: in run r14's top an INVx1
# with one bank pin and 1.04 fF of load passed on a 158.7 ps edge from its
# flop as 40.08 ps against the view's 40 ps, and repair_design left it.
if {[info exists block_input_slew_fraction]} {
  foreach hard_block $hard_blocks {
    set lib_text [read [open build/$hard_block/${hard_block}_SS.lib]]
    set limits [dict create]
    foreach {-> name limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $lib_text] {
      dict set limits $name $limit
    }
    if {![dict size $limits]} {
      error "no input slew limits in the view of $hard_block"
    }
    set buffered 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $hard_block} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![dict exists $limits $name] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
          continue
        }
        set pin [get_pins [$inst getName]/$name]
        set slew [get_property $pin slew_max]
        if {$slew <= $block_input_slew_fraction * [dict get $limits $name]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set buffer_name [$inst getName]_[regsub -all {[][]} $name _]_input
        insert_buffer -buffer_cell $block_input_buffer -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts [format "%s/%s: %.1f ps against %s ps, buffered" [$inst getName] $name $slew [dict get $limits $name]]
        incr buffered
      }
    }
    puts "$hard_block inputs: $buffered buffered"
  }
}

# 7. setup at the slow corner and hold at the fast one, with the round's
# margins (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN in ps) for the step to the
# rerouted wires
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
# no buffer removal: its slew estimate crashed the bank's second round in
# run r14 (signal 11 in Resizer::stitchTrees, after RSZ-0075 warnings)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_state "after the repairs, before routing"

# legalise only what changed: the rest is locked around the placer
set changed_cells {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && \
      [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend changed_cells $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# a net whose cells changed or moved, or that gained or lost pins, is routed
# again; its old wires go
set rerouted [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed_cells] new, resized or moved cells, [dict size $rerouted] nets routed again"

global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt
report_design_area
write_db $build/${eco_to}_placed.odb.tmp
file rename -force $build/${eco_to}_placed.odb.tmp $build/${eco_to}_placed.odb
