set design $::env(DESIGN)
set build build/$design
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

# the plan's rules for each level
set rules {
  l2tlb_bank {signal_layers 6 supply_layers 6 chains 4 utilization {50.0 54.0} slvt 28.0}
  l2tlb {signal_layers 7 supply_layers 9 chains 20 aspect 1.2 spine 110.0 channel 12.0 slvt 28.0}
}
set rule [dict get $rules $design]

proc item {ok name detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc outline_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the area that two boxes share
proc shared_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc top_of {range} {
  return [lindex [split $range -] end]
}

# the side of a macro that holds its signal pins, in placed coordinates
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum [expr {$sum + $x}]
      incr count
    }
  }
  set centre [expr {($sum / double($count) - [$box xMin]) / ([$box xMax] - [$box xMin])}]
  if {$centre < 0.1} {
    return west
  } elseif {$centre > 0.9} {
    return east
  }
  return other
}

# the edge of the die that a port's pin lies on, and its position along it
proc pin_place {bterm} {
  global block
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    return [list left $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list right $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list bottom $x]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list top $x]
  }
  return [list inside 0]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check $design on $database"

# outline; fill and decap cells (CORE SPACER) count neither in the area nor
# in the SLVT share, and taps (CORE WELLTAP) count in the area only
set macros {}
set cell_area 0
set macro_area 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]} {
      incr cell_count
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
      }
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set outline [format "%.2f x %.2f um" $die_width $die_height]

if {$design eq "l2tlb_bank"} {
  lassign [dict get $rule utilization] low high
  item [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of the core (cells, taps and macros), %.0f to %.0f" $utilization $low $high]
  set height [um [$core dy]]
  item [expr {abs($height - 2 * 84.0 - 22.0) < 0.5}] outline \
    [format "%s, core %.2f um high: two SRAM rows and the band" $outline $height]
} else {
  puts [format "INFO utilization         %.1f%% of the core (cells, taps and macros)" $utilization]
  item [expr {$aspect <= [dict get $rule aspect]}] aspect_ratio \
    [format "%.2f (%s), at most %.1f" $aspect $outline [dict get $rule aspect]]
}

set slvt_limit [dict get $rule slvt]
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
item [expr {$cell_count > 0 && $slvt_share <= $slvt_limit}] slvt_share \
  [format "%.1f%% (%d of %d cells, taps and fill not counted), at most %.0f%%" \
    $slvt_share $slvt_count $cell_count $slvt_limit]

# macros
set sram_halo 1.0
if {$design eq "l2tlb_bank"} {
  set srams [lsearch -all -inline -regexp [lmap inst $macros {list [[$inst getMaster] getName] $inst}] {^fakeram_256x128 }]
  set srams [lmap entry $srams {lindex $entry 1}]
  item [expr {[llength $srams] == 8}] srams "[llength $srams] of fakeram_256x128, 8 expected"

  # each SRAM's pins face its partner's across a channel, with no macro between
  foreach inst $srams {
    set side [pin_side $inst]
    set box [$inst getBBox]
    set partner ""
    set best ""
    foreach other $srams {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
        continue
      }
      set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      if {$gap > 0 && ($best eq "" || $gap < $best)} {
        set best $gap
        set partner $other
      }
    }
    set ok 0
    set detail "[$inst getOrient], pins $side"
    if {$partner ne ""} {
      set facing [expr {[pin_side $partner] eq ($side eq "east" ? "west" : "east")}]
      set ok [expr {$facing && [um $best] >= 10.0}]
      append detail [format ", %.2f um from %s" [um $best] [$partner getName]]
    }
    item $ok "sram_pair" "[$inst getName] $detail"
  }
} else {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "l2tlb_bank"} {
      lappend banks $inst
    }
  }
  item [expr {[llength $banks] == 4}] banks "[llength $banks] of l2tlb_bank, 4 expected"
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
    set master [[$inst getMaster] getName]
    if {$master eq "l2tlb_bank"} {
      set expected [expr {$west ? "R0" : "MY"}]
      item [expr {[$inst getOrient] eq $expected}] bank_orientation \
        "[$inst getName] [$inst getOrient], $expected expected"
    } else {
      set side [pin_side $inst]
      item [expr {$side eq ($west ? "east" : "west")}] sram_pins \
        "[$inst getName] pins $side, toward the spine's centre line"
    }
  }

  # the plain channel between the north and the south bank of each side
  set channel_limit [dict get $rule channel]
  foreach side {west east} {
    set stack {}
    foreach inst $banks {
      lassign [outline_of $inst] x0 y0 x1 y1
      if {(($x0 + $x1) / 2 < $centre) == ($side eq "west")} {
        lappend stack [list $y0 $y1 [$inst getName]]
      }
    }
    if {[llength $stack] != 2} {
      item 0 channel "$side: [llength $stack] banks, 2 expected"
      continue
    }
    lassign [lsort -integer -index 0 $stack] south north
    set width [um [expr {[lindex $north 0] - [lindex $south 1]}]]
    item [expr {$width > 0 && $width <= $channel_limit}] channel \
      [format "%s: %.2f um between %s and %s, at most %.1f" $side $width [lindex $south 2] \
        [lindex $north 2] $channel_limit]
  }
}

# macros on the grid, inside the core, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst $macros {
  set box [outline_of $inst]
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set ok [expr {$x0 % $grid == 0 && $y0 % $grid == 0 && [shared_area $box $core_box] == $area}]
  foreach other $macros {
    if {$other ne $inst && [shared_area $box [outline_of $other]] > 0} {
      set ok 0
    }
  }
  item $ok macro_legal "[$inst getName] at ([um $x0], [um $y0])"
}

# keep-out around each SRAM: no row and no cell within the halo
item [expr {$macro_halo >= $sram_halo}] halo_setting "$macro_halo um, at least $sram_halo"
set halo [ord::microns_to_dbu $sram_halo]
set intruders 0
foreach inst $macros {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [outline_of $inst] x0 y0 x1 y1
  set zone [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[shared_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $zone] > 0} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [shared_area [outline_of $other] $zone] > 0} {
      incr intruders
    }
  }
}
item [expr {$intruders == 0}] keep_out "$intruders rows or cells within $sram_halo um of an SRAM"

# pins by edge
proc pin_rule {name patterns edge low high} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    lassign [pin_place $bterm] found position
    set position [um $position]
    if {$found ne $edge || $position < $low || $position > $high} {
      lappend wrong "$port ($found [format %.1f $position])"
    }
  }
  item [expr {$count > 0 && [llength $wrong] == 0}] pins_$name \
    "$count on the $edge edge within $low to $high um[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

if {$design eq "l2tlb_bank"} {
  set middle [expr {$die_height / 2}]
  pin_rule interface {issue_* result_* clk rst_n scan_*} right \
    [expr {$middle - $die_height / 4}] [expr {$middle + $die_height / 4}]
  pin_rule feed_in {feed_in*} left 0 [expr {$die_height / 3}]
  pin_rule feed_out {feed_out*} right 0 [expr {$die_height / 3}]
} else {
  set spine_low [expr {$die_width / 2 - [dict get $rule spine] / 2}]
  set spine_high [expr {$die_width / 2 + [dict get $rule spine] / 2}]
  pin_rule core_north {core0_* core1_*} top $spine_low $spine_high
  pin_rule core_south {core2_* core3_*} bottom $spine_low $spine_high
  # the channel between the stacked banks
  set channel_low 0
  set channel_high $die_height
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "l2tlb_bank"} {
      continue
    }
    lassign [outline_of $inst] x0 y0 x1 y1
    if {$y0 + $y1 < [$die yMax]} {
      set channel_low [expr {max($channel_low, [um $y1])}]
    } else {
      set channel_high [expr {min($channel_high, [um $y0])}]
    }
  }
  pin_rule walker_request {walker_req_* walker_pkt_ready} right $channel_low $channel_high
  set feed {}
  foreach inst $macros {
    if {[$inst getName] eq "u_bank1"} {
      foreach iterm [$inst getITerms] {
        if {[string match feed_in* [[$iterm getMTerm] getName]]} {
          lassign [$iterm getAvgXY] found x y
          lappend feed [um $y]
        }
      }
    }
  }
  if {[llength $feed]} {
    pin_rule walker_packet {walker_pkt_valid walker_pkt_data*} right \
      [expr {[tcl::mathfunc::min {*}$feed] - 10}] [expr {[tcl::mathfunc::max {*}$feed] + 10}]
  } else {
    item 0 pins_walker_packet "no feed_in pins found on u_bank1"
  }
  pin_rule west {clk rst_n scan_*} left $channel_low $channel_high
}

# layers: settings, pins, supply and signal wires
set signal_layer_limit [dict get $rule signal_layers]
set supply_layer_limit [dict get $rule supply_layers]
set signal_top [layer_number [top_of $signal_layers]]
set clock_top [layer_number [top_of $clock_layers]]
set supply_top [layer_number $pdn_pin_layer]
foreach {layer width spacing pitch offset lower cut_pitch} $pdn_upper_straps {
  set supply_top [expr {max($supply_top, [layer_number $layer])}]
}
item [expr {max($signal_top, $clock_top) <= $signal_layer_limit}] routing_setting \
  "signals $signal_layers, clock $clock_layers, up to M$signal_layer_limit"
item [expr {$supply_top <= $supply_layer_limit}] supply_setting "grid up to M$supply_top, at most M$supply_layer_limit"

set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer_limit : $signal_layer_limit}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > $limit} {
        lappend high_pins "[$bterm getName] $layer"
      }
    }
  }
}
item [expr {[llength $high_pins] == 0}] pin_layers \
  "[llength $high_pins] signal pins above M$signal_layer_limit or supply pins above M$supply_layer_limit[expr {[llength $high_pins] ? ": [lrange $high_pins 0 4]" : ""}]"

set high_supply 0
set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer eq "NULL"} {
          set layer [[$sbox getBlockVia] getTopLayer]
        }
        if {[layer_number [$layer getName]] > $supply_layer_limit} {
          incr high_supply
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $signal_layer_limit} {
        incr high_signal
        break
      }
    }
  }
}
item [expr {$high_supply == 0}] supply_layers "$high_supply supply shapes above M$supply_layer_limit"
item [expr {$high_signal == 0}] signal_layers "$high_signal routed nets above M$signal_layer_limit"

# scan chains from each scan_in to its scan_out, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc trace_chain {block index} {
  global chain_lengths
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length <= 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list $length "[llength $loads] scan loads on [$net getName]"]
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      return [list $length [$load getName]]
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$load getMTerm] getName] -> bit
      incr length [lindex [dict get $chain_lengths [[$inst getMaster] getName]] $bit]
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  return [list $length "an open end or a loop"]
}

set chain_lengths [dict create]
foreach block_name $hard_blocks {
  set file [open build/$block_name/scan_chains.txt]
  dict set chain_lengths $block_name [read $file]
  close $file
}
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    incr chain_count
    lassign [trace_chain $block $index] length end
    lappend lengths $length
    item [expr {$end eq "scan_out\[$index\]" && $length > 0 && $length <= 1500}] scan_chain_$index \
      "$length flops, ends at $end"
  }
}
set scan_chains [dict get $rule chains]
item [expr {$chain_count == $scan_chains}] scan_chains "$chain_count chains, $scan_chains expected"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  item [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] scan_balance \
    "$shortest to $longest flops, within 10%"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
