set design $::env(DESIGN)
set case $::env(CASE)
read_db $::env(GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]

proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

# fixed instances must be released before they can move
proc move {inst x y {orient ""}} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orient ne ""} {
    $inst setLocationOrient $orient
  }
  if {$x ne ""} {
    $inst setLocation $x $y
  }
  $inst setPlacementStatus $status
}

proc flipped {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# a pin moved to the opposite edge, at the same place along it
proc mirror_pin {block name} {
  global die
  set bterm [$block findBTerm $name]
  set old [lindex [$bterm getBPins] 0]
  set box [lindex [$old getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 <= [$die xMin] || $x1 >= [$die xMax]} {
    set span [expr {[$die xMin] + [$die xMax]}]
    lassign [list [expr {$span - $x1}] [expr {$span - $x0}]] x0 x1
  } else {
    set span [expr {[$die yMin] + [$die yMax]}]
    lassign [list [expr {$span - $y1}] [expr {$span - $y0}]] y0 y1
  }
  odb::dbBPin_destroy $old
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}

# the scan inputs of the first count flops of a chain, in shift order
proc chain_inputs {block index count} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inputs {}
  while {[llength $inputs] < $count} {
    set found ""
    set nets [list $net]
    while {[llength $nets] && $found eq ""} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set found $iterm
          break
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$found eq ""} {
      error "chain $index ends after [llength $inputs] flops"
    }
    lappend inputs $found
    set net [[[$found getInst] findITerm QN] getNet]
  }
  return $inputs
}

proc first_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

set sram_pattern [expr {$design eq "l2tlb" ? "fakeram7_*" : "fakeram_*"}]

switch $case {
  slvt {
    foreach inst [standard_cells $block] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
        $inst swapMaster [$db findMaster $twin]
      }
    }
  }
  utilization {
    # the logic gates go, and the flops and buffers of the scan chains stay
    foreach inst [standard_cells $block] {
      if {![regexp {^(SDFH|BUF|INV|HB|ICG|TIE)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  outline {
    set core [$block getCoreArea]
    set lower [expr {[$core yMax] - [ord::microns_to_dbu 1.08]}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $lower]
  }
  sram_missing {
    odb::dbInst_destroy [first_macro $block $sram_pattern]
  }
  sram_flip {
    set inst [first_macro $block $sram_pattern]
    move $inst "" "" [flipped [$inst getOrient]]
  }
  sram_overlap {
    set srams {}
    foreach inst [$block getInsts] {
      if {[string match $sram_pattern [[$inst getMaster] getName]]} {
        lappend srams $inst
      }
    }
    lassign $srams first second
    set box [$first getBBox]
    move $second [expr {[$box xMin] + [$box getDX] / 2}] [$box yMin]
  }
  keep_out {
    set box [[first_macro $block $sram_pattern] getBBox]
    set x [expr {[$box xMax] + [ord::microns_to_dbu 0.216]}]
    set y [expr {[$box yMin] + [ord::microns_to_dbu 2.7]}]
    move [lindex [standard_cells $block] 0] $x $y
  }
  pins {
    set names [expr {$design eq "l2tlb" ? {core0_req_valid walker_req_valid clk} : {clk feed_in[0] feed_out[0]}}]
    foreach name $names {
      mirror_pin $block $name
    }
  }
  layers {
    set high [$tech findLayer M7]
    set pin [lindex [[$block findBTerm clk] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    odb::dbBox_create $pin $high [$box xMin] [$box yMin] [$box xMax] [$box yMax]

    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire $high 2160 2160 20000 2400 STRIPE

    set net [[$block findBTerm clk] getNet]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $high ROUTED
    $encoder addPoint 10000 10080
    $encoder addPoint 20000 10080
    $encoder end
  }
  scan_break {
    set index [expr {$design eq "l2tlb" ? 17 : 1}]
    [lindex [chain_inputs $block $index 10] end] disconnect
  }
  scan_count {
    odb::dbBTerm_destroy [$block findBTerm "scan_in\[3\]"]
  }
  scan_short {
    set inputs [chain_inputs $block 0 500]
    set first [lindex $inputs 0]
    set middle [lindex $inputs end]
    set net [$first getNet]
    $first disconnect
    $middle disconnect
    $middle connect $net
  }
  bank_rotate {
    set inst [$block findInst u_bank1]
    move $inst "" "" [flipped [$inst getOrient]]
  }
  bank_missing {
    odb::dbInst_destroy [$block findInst u_bank3]
  }
  channel {
    set inst [$block findInst u_bank2]
    move $inst [[$inst getBBox] xMin] [$die yMin]
  }
  aspect {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 2 * [$die dy]}]]
  }
  default {
    error "no case $case"
  }
}

write_db $::env(BAD_DB)
