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
free_scan_enable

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

# sinks ({iterm x y} each) in clusters by k-means on their places, with
# more clusters until each spans at most span_limit (dbu, x plus y) and
# holds at most size_limit, or until clusters hold four sinks on average;
# the first try has one cluster for each start_size sinks
proc cluster_sinks {sinks start_size size_limit span_limit} {
  set count [llength $sinks]
  set clusters [expr {max(2, ($count + $start_size - 1) / $start_size)}]
  while {1} {
    set centres {}
    for {set k 0} {$k < $clusters} {incr k} {
      lappend centres [lrange [lindex $sinks [expr {$k * $count / $clusters}]] 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [lrepeat $clusters {}]
      foreach sink $sinks {
        lassign $sink iterm x y
        set best 0
        set best_distance {}
        set k 0
        foreach centre $centres {
          set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best $k
            set best_distance $distance
          }
          incr k
        }
        lset groups $best [concat [lindex $groups $best] [list $sink]]
      }
      set centres {}
      foreach group $groups {
        if {[llength $group] == 0} {
          lappend centres {0 0}
          continue
        }
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      }
    }
    set groups [lsearch -all -inline -not $groups {}]
    set worst 0
    set largest 0
    foreach group $groups {
      set worst [expr {max($worst, [sink_span $group])}]
      set largest [expr {max($largest, [llength $group])}]
    }
    if {($worst <= $span_limit && $largest <= $size_limit) || $clusters >= $count / 4} {
      return $groups
    }
    incr clusters
  }
}

proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# gates drive their registers with no tree of their own: the tree builder
# balances gated branches only coarsely, and a buffered branch under each
# gate added about 100 ps of insertion. A gate with more registers than one
# driver serves is cloned, one clone for each cluster of nearby registers.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_sinks 16
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [llength $sinks]
  if {$count == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $gate_sinks + 4 && $span <= [ord::microns_to_dbu 30]} {
    continue
  }

  set groups [cluster_sinks $sinks $gate_sinks [expr {$gate_sinks + 4}] [ord::microns_to_dbu 30]]

  # the first group stays on the gate, each other gets a clone; each at its group's centre
  set base [string map {\\ {} [ _ ] _ . _} [$gate getName]]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      $gate setLocation [expr {round([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {round([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      incr index
      continue
    }
    set clone [odb::dbInst_create $block $gate_master ${base}_clone$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${base}_clone${index}_clk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr index
  }
  puts "gate [$gate getName]: $count registers in [llength $groups] clusters"
}
global_connect
detailed_placement

# top: a trunk from the west pin to a root in the spine, halfway between
# the banks' clock pins, an H from the root to the four pins, and the top's
# own tree; chains of delay buffers ahead of the H or of the top's tree
# balance the banks' registers against the top's
set tree_net clk
if {[llength $hard_blocks]} {
  set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set station_distance [ord::microns_to_dbu 90]
  set clock_buffers {}
  proc add_buffer {name master x y input} {
    global clock_buffers
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend clock_buffers $buffer
    return $buffer
  }

  # buffers about every 90 um along a path of corners; returns the last net
  proc add_stations {name master points input} {
    global station_distance
    set length 0
    set segments {}
    for {set index 0} {$index + 3 < [llength $points]} {incr index 2} {
      lassign [lrange $points $index [expr {$index + 3}]] x0 y0 x1 y1
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend segments [list $x0 $y0 $x1 $y1 $segment]
      set length [expr {$length + $segment}]
    }
    set stations [expr {max(1, int(ceil(double($length) / $station_distance)))}]
    for {set station 1} {$station <= $stations} {incr station} {
      set along [expr {double($length) * $station / $stations}]
      foreach segment $segments {
        lassign $segment x0 y0 x1 y1 size
        if {$along <= $size || $segment eq [lindex $segments end]} {
          set fraction [expr {$size > 0 ? min(1.0, $along / $size) : 1.0}]
          set x [expr {$x0 + ($x1 - $x0) * $fraction}]
          set y [expr {$y0 + ($y1 - $y0) * $fraction}]
          break
        }
        set along [expr {$along - $size}]
      }
      set buffer [add_buffer ${name}_$station $master $x $y $input]
      set input [[$buffer findITerm Y] getNet]
    }
    return $input
  }

  set clock_net [$block findNet clk]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [$port_box xMax]
  set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set root_x [ord::microns_to_dbu [expr {$core_margin + $bank_width + $spine_width / 2}]]

  # the top's sinks and the banks' pins leave the port's net
  set sinks {}
  set bank_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} {
      lappend bank_pins $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm [concat $sinks $bank_pins] {
    $iterm disconnect
  }
  set pin_ys [lmap iterm $bank_pins {lindex [$iterm getAvgXY] 2}]
  set root_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

  # trunk along the channel, then down the spine's centre line to the root
  set root_net [add_stations clock_trunk $trunk_master [list $pin_x $pin_y $root_x $pin_y $root_x $root_y] $clock_net]
  set offset [ord::microns_to_dbu 3]
  set banks_buffer [add_buffer clock_banks $trunk_master [expr {$root_x - $offset}] $root_y $root_net]
  set banks_net [[$banks_buffer findITerm Y] getNet]
  foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x < $root_x ? $x + [ord::microns_to_dbu 4] : $x - [ord::microns_to_dbu 4]}]
    set name clock_[[$iterm getInst] getName]
    set net [add_stations $name $trunk_master [list $root_x $root_y $root_x $y $x $y] $banks_net]
    $iterm connect $net
  }
  set top_buffer [add_buffer clock_top $trunk_master [expr {$root_x + $offset}] $root_y $root_net]
  set tree_net [[$top_buffer findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm connect $tree_net
  }
  set tree_net [$tree_net getName]
  global_connect
  detailed_placement
  foreach buffer $clock_buffers {
    $buffer setPlacementStatus FIRM
  }
}

# the tree reaches the gates and the free registers only. A leaf takes at
# most leaf_cluster_size registers within leaf_cluster_diameter um, where
# a level sets them, else 20 within 50 um
if {![info exists leaf_cluster_size]} {
  set leaf_cluster_size 20
}
if {![info exists leaf_cluster_diameter]} {
  set leaf_cluster_diameter 50
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_net -sink_clustering_enable -sink_clustering_size $leaf_cluster_size \
  -sink_clustering_max_diameter $leaf_cluster_diameter \
  -balance_levels \
  -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# a leaf of the tree whose registers spread over leaf_span_limit gets a
# clone for each further cluster of them, fed from the leaf's own input.
# The builder left two leaves of 20 registers spread over 116 and 125 um,
# and the far registers of the first read 85.1 ps of clock slew at TT
# against sign-off's 60 ps (run r11); r09's widest register leaf spread
# less than 75 um and the banks' spread at most 64 um, and both passed.
set leaf_span_limit [ord::microns_to_dbu 80]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaves_split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $leaf_span_limit} {
    continue
  }
  set leaf [$driver getInst]
  set input [[$leaf findITerm A] getNet]
  set groups [cluster_sinks $sinks 20 20 $leaf_span_limit]
  # the leaf keeps the first cluster and moves to its centre: left where
  # the builder put it, the leaf drove its remaining registers from up to
  # 90 um away (run r13's first tree stage, 82 ps of clock slew at TT
  # estimated at four of them)
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups 0] {
    lassign $sink iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  $leaf setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
  $leaf setPlacementStatus PLACED
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$leaf getName]_split$index
    set clone [odb::dbInst_create $block $leaf_master $name]
    [$clone findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$clone findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
  puts [format "leaf %s: %d registers over %.1f um in %d clusters" [$leaf getName] [llength $sinks] \
    [ord::dbu_to_microns [sink_span $sinks]] [llength $groups]]
  incr leaves_split
}
if {$leaves_split} {
  global_connect
  detailed_placement
}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable
estimate_parasitics -placement

proc arrival_ps {iterm scene} {
  sta::worst_slack_cmd max
  set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $scene] * 1e12}]
}

# top: the banks' registers sit a bank's own insertion behind its clock pin,
# the middle of its view's clock tree path; delay buffers ahead of the later
# side bring the top's registers and the banks' together
if {[llength $hard_blocks]} {
  set lib_text [read [open build/[lindex $hard_blocks 0]/[lindex $hard_blocks 0]_SS.lib]]
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $lib_text -> value]} {
      error "no ${kind}_clock_tree_path in the bank's view"
    }
    lappend paths $value
  }
  set bank_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set delays 0
  set last_miss {}
  while {1} {
    set bank_arrivals [lmap iterm $bank_pins {arrival_ps $iterm SS}]
    set bank_registers [expr {([tcl::mathfunc::min {*}$bank_arrivals] + [tcl::mathfunc::max {*}$bank_arrivals]) / 2 + $bank_insertion}]
    set top_registers [mean_clock_arrival clk SS]
    set miss [expr {$top_registers - $bank_registers}]
    puts [format "bank pins %s ps, bank registers about %.1f ps, top registers %.1f ps, %d delay buffers" \
      [join [lmap value $bank_arrivals {format %.1f $value}] " "] $bank_registers $top_registers $delays]

    # a buffer takes about 26 ps, more than the tolerance both ways: once
    # one overshoots, it stays only if it left the sides closer than before
    if {$last_miss ne {} && $miss * $last_miss < 0} {
      if {abs($miss) > abs($last_miss)} {
        set output [[$delay findITerm Y] getNet]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr delays -1
        estimate_parasitics -placement
        puts [format "delay buffer %d taken out again: %.1f ps apart before it" [expr {$delays + 1}] $last_miss]
      }
      break
    }
    if {abs($miss) <= 10 || $delays >= 20} {
      break
    }
    set last_miss $miss
    incr delays
    set later [expr {$top_registers < $bank_registers ? $top_buffer : $banks_buffer}]
    set input [$later findITerm A]
    set source [$input getNet]
    $input disconnect
    lassign [$later getLocation] x y
    set delay [add_buffer clock_delay_$delays $delay_master $x [expr {$y + [ord::microns_to_dbu 1.08] * $delays}] $source]
    $input connect [[$delay findITerm Y] getNet]
    detailed_placement
    $delay setPlacementStatus FIRM
    estimate_parasitics -placement
  }
}

# the nets of the registers' own tree ahead of the clock gates: from the
# top's tree buffer down, never a net of the trunk or of a bank's branch,
# whose arrival may suit an SRAM while its wire runs a bank's length
set free_nets {}
set nets [list [$block findNet $tree_net]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set to_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} {
        set to_block 1
      }
    }
    if {!$to_block} {
      lappend free_nets $net
    }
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

# where a level sets sram_tap_cell, an SRAM's buffer is fed by a tap buffer
# at the driver of the net that it hangs on, so that the wire to the SRAM
# loads the tap and not that net: hung on the net itself, the SRAMs' wires
# of up to 234 um made the tree above the free registers 20 to 50 ps later
# and the bank's registers 22 to 44 ps later (run r14's first tree stage)
set sram_taps [dict create]
proc sram_input {buffer} {
  global sram_taps
  if {[dict exists $sram_taps $buffer]} {
    return [[dict get $sram_taps $buffer] findITerm A]
  }
  return [$buffer findITerm A]
}
proc hang_sram {buffer net x y} {
  global sram_taps
  set input [sram_input $buffer]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  if {[dict exists $sram_taps $buffer]} {
    set tap [dict get $sram_taps $buffer]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
  }
}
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
  if {[info exists sram_tap_cell]} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_cell] ${name}_tap]
    $tap setLocation $pin_x $pin_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${name}_tap_clk]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    dict set sram_taps $buffer $tap
    lappend buffers [list $buffer $pin_x $pin_y 40.0]
  } else {
    lappend buffers [list $buffer $pin_x $pin_y 25.0]
  }
}
global_connect
detailed_placement

set nearest [dict create]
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
        set best [list $net $miss [expr {$arrival + $wire}] $x $y]
      }
    }
    hang_sram $buffer [lindex $best 0] [lindex $best 3] [lindex $best 4]
    lappend picked [lindex $best 2]
  }
  estimate_parasitics -placement
  set corrected {}
  foreach entry $buffers source $picked {
    lassign $entry buffer pin_x pin_y delay
    set arrival [arrival_ps [$buffer findITerm Y] SS]
    puts [format "%s clock at %.1f ps, flops' mean %.1f ps" [$buffer getName] $arrival $target]
    lappend corrected [list $buffer $pin_x $pin_y [expr {$arrival - $source}]]
    set miss [expr {abs($arrival - $target)}]
    if {![dict exists $nearest $buffer] || $miss < [lindex [dict get $nearest $buffer] 0]} {
      set input [sram_input $buffer]
      lassign [[[$input getNet] getFirstOutput] getAvgXY] found x y
      dict set nearest $buffer [list $miss [$input getNet] $x $y]
    }
  }
  set buffers $corrected
}

# where a level sets sram_clock_window, each SRAM takes the pick of either
# pass that came nearest the flops, and one still earlier than the window
# gets delay buffers ahead of its own: the second pass's correction can
# overshoot by 40 ps when it moves to a net far away
if {[info exists sram_clock_window]} {
  dict for {buffer entry} $nearest {
    hang_sram $buffer {*}[lrange $entry 1 3]
  }
  estimate_parasitics -placement
  dict for {buffer entry} $nearest {
    lassign [$buffer getLocation] x y
    set added 0
    while {1} {
      set arrival [arrival_ps [$buffer findITerm Y] SS]
      if {$arrival >= $target - $sram_clock_window || $added >= 6} {
        break
      }
      incr added
      set name [$buffer getName]_delay_$added
      insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins [$buffer getName]/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
    }
    puts [format "%s clock at %.1f ps, flops' mean %.1f ps: %d delay buffers" [$buffer getName] $arrival $target $added]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  dict for {buffer entry} $nearest {
    puts [format "%s clock at %.1f ps, flops' mean %.1f ps" [$buffer getName] [arrival_ps [$buffer findITerm Y] SS] $target]
  }
}

# bank: the builder balances a clock gate by its clock pin, but a gate's
# registers arrive its own delay later, 24 to 45 ps with 1 to 20 registers,
# and it balanced the free registers' tree against the gates with three
# delay buffers (run r13: free registers 251.8 to 270.0 ps at SS, gated
# ones 214.6 to 268.6 ps, a skew of 59.9 ps routed against the bank's 50 ps
# share). Where a level sets gate_clock_window, the builder's delay buffers
# ahead of the free registers go while they keep those later than the gated
# ones, and each gate then hangs on the tree net that brings its registers
# nearest the registers' median, with delay buffers ahead of a gate that is
# still earlier than the window.
if {[info exists gate_clock_window]} {
  proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
  }
  proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
  }
  proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
  }
  # the flops' clock pins on a net; the scan chains' lockup latches don't count,
  # as sign-off's skew leaves them out
  proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([string match *DFF* [$master getName]] || [string match SDF* [$master getName]])} {
        lappend pins $iterm
      }
    }
    return $pins
  }
  # the clock tree's buffer nets from the root down, gates' outputs excluded
  proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        lappend found $net
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          }
        }
      }
      set nets $next
    }
    return $found
  }
  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [arrival_ps $pin SS]}]
    }
    return [expr {$sum / [llength $pins]}]
  }
  proc gate_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[is_gate $inst]} {
        set pins [register_pins [[$inst findITerm GCLK] getNet]]
        if {[llength $pins]} {
          lappend groups [list $inst $pins]
        }
      }
    }
    return $groups
  }
  # arrivals of the free registers and of the gated ones
  proc register_medians {} {
    set free {}
    foreach net [tree_nets [[ord::get_db_block] findNet $::tree_net]] {
      foreach pin [register_pins $net] {
        lappend free [arrival_ps $pin SS]
      }
    }
    set gated {}
    foreach group [gate_groups] {
      foreach pin [lindex $group 1] {
        lappend gated [arrival_ps $pin SS]
      }
    }
    return [list [median $free] [median $gated] [concat $free $gated]]
  }

  lassign [register_medians] free_median gated_median
  puts [format "free registers' median %.1f ps, gated registers' %.1f ps at SS" $free_median $gated_median]
  while {1} {
    # the delay buffer nearest the free registers on their way from the root
    set delay ""
    foreach net [tree_nets [$block findNet $tree_net]] {
      set driver [$net getFirstOutput]
      if {[llength [register_pins $net]] && $driver ne "NULL"} {
        set input [[[$driver getInst] findITerm A] getNet]
        while {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
          set inst [[$input getFirstOutput] getInst]
          if {[string match delaybuf_* [$inst getName]]} {
            set delay $inst
            break
          }
          set input [[$inst findITerm A] getNet]
        }
        break
      }
    }
    # each of the builder's delay buffers takes about 6 ps
    if {$delay eq "" || $free_median - $gated_median < 3.0} {
      break
    }
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts "delay buffer [$delay getName] taken out"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    lassign [register_medians] free_median gated_median
    puts [format "free registers' median %.1f ps, gated registers' %.1f ps at SS" $free_median $gated_median]
  }

  lassign [register_medians] free_median gated_median arrivals
  set target [median $arrivals]
  puts [format "registers' median %.1f ps, spread %.1f to %.1f ps at SS" $target \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

  # the nets that a gate may hang on, each with its driver's output time and
  # place: the tree's leaves, whose loads are registers and gates only. A
  # gate on a net that feeds buffers would delay all below it, as the
  # SRAMs' wires did (run r14's first tree stage)
  set candidates {}
  foreach net [tree_nets [$block findNet $tree_net]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [[$inst getMaster] isBlock])} {
        set leaf 0
      }
    }
    if {$leaf} {
      lassign [$driver getAvgXY] found x y
      lappend candidates [list $net [arrival_ps $driver SS] $x $y]
    }
  }
  # a gate outside half the window moves where that brings it closer by
  # 2 ps or more; a leaf takes at most three gates more than it had, since
  # each adds its pin and wire to the leaf's load (the first try, without
  # that limit, piled gates on the best leaves and made 144 gates late)
  set gate_reach [ord::microns_to_dbu 40]
  set added_loads [dict create]
  proc gate_state {} {
    return [lmap group [gate_groups] {
      set gate [lindex $group 0]
      list $gate [[$gate findITerm CLK] getNet]
    }]
  }
  lassign [register_medians] free_median gated_median arrivals
  set best_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set best_state [gate_state]
  set best_pass 0
  foreach pass {1 2} {
    set candidates [lmap candidate $candidates {
      lassign $candidate net arrival x y
      list $net [arrival_ps [$net getFirstOutput] SS] $x $y
    }]
    set moved 0
    set outside 0
    foreach group [gate_groups] {
      lassign $group gate pins
      set clock_pin [$gate findITerm CLK]
      set mean [mean_arrival $pins]
      set current_miss [expr {abs($mean - $target)}]
      if {$current_miss <= $gate_clock_window / 2} {
        continue
      }
      incr outside
      set own_delay [expr {$mean - [arrival_ps $clock_pin SS]}]
      lassign [$gate getLocation] gate_x gate_y
      set current [$clock_pin getNet]
      set best ""
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$net eq $current || $distance > $gate_reach || \
            ([dict exists $added_loads $net] && [dict get $added_loads $net] >= 3)} {
          continue
        }
        set miss [expr {abs($arrival + 0.4 * [ord::dbu_to_microns $distance] + $own_delay - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
          set best [list $net $miss]
        }
      }
      if {$best ne "" && [lindex $best 1] < $current_miss - 2.0} {
        $clock_pin disconnect
        $clock_pin connect [lindex $best 0]
        dict incr added_loads [lindex $best 0]
        dict incr added_loads $current -1
        incr moved
      }
    }
    estimate_parasitics -placement
    lassign [register_medians] free_median gated_median arrivals
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "gates, pass %d: %d outside %.1f ps of %.1f ps, %d moved, flops spread over %.1f ps" \
      $pass $outside [expr {$gate_clock_window / 2}] $target $moved $spread]
    if {$spread < $best_spread} {
      set best_spread $spread
      set best_state [gate_state]
      set best_pass $pass
    }
  }
  # the moves' estimates miss by the gates' slews and the leaves' new
  # loads, so the pass that left the least spread stands
  foreach entry $best_state {
    lassign $entry gate net
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $net} {
      $clock_pin disconnect
      $clock_pin connect $net
    }
  }
  estimate_parasitics -placement
  puts "gates: the clock pins of pass $best_pass stand"

  # a gate still earlier than the window gets delay buffers at its clock pin
  set delays 0
  foreach group [gate_groups] {
    lassign $group gate pins
    lassign [$gate getLocation] x y
    set added 0
    while {[mean_arrival $pins] < $target - $gate_clock_window && $added < 4} {
      incr added
      set name [$gate getName]_delay_$added
      set name [string map {\\ {} [ _ ] _ . _} $name]
      insert_buffer -buffer_cell $gate_delay_cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
    }
    incr delays $added
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set late 0
  set early 0
  foreach group [gate_groups] {
    set mean [mean_arrival [lindex $group 1]]
    if {$mean > $target + $gate_clock_window} {
      incr late
    } elseif {$mean < $target - $gate_clock_window} {
      incr early
    }
  }
  lassign [register_medians] free_median gated_median arrivals
  puts [format "gates: %d delay buffers; %d gates early and %d late by more than %.1f ps" $delays $early $late $gate_clock_window]
  puts [format "registers' median %.1f ps, spread %.1f to %.1f ps at SS" [median $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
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
