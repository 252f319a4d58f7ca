source flow/load.tcl
read_db $build/4_pdn.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DFFHQx4 has no scan twin; the *xp* cells crowd the pins; SLVT only
# where timing repair needs it
set dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# nothing in the SDC unmatched, and every endpoint constrained
utl::teeStringBegin
read_sdc constraints/$design.func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\] .* not found} $sdc_log]} {
  error "the SDC names objects that do not exist"
}
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}

# the flow leaves scan_en free, so that shift paths are repaired too
free_scan_enable

# ports that go straight to a hardened block's pin get a buffer each, fixed
# in the rows east of the block at the pin's height, so that port, buffer
# and block pin line up on one track. Left to the placer, these buffers
# moved into the channel and overflowed it. Each is flipped, so that its
# input faces the port and its output the block.
set block [ord::get_db_block]
set strip_pins {}
if {[info exists port_strip_ports]} {
  set buffer_master [[ord::get_db] findMaster $port_strip_buffer]
  set buffer_width [$buffer_master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set strip_left [expr {[[$block getCoreArea] xMax] - [ord::microns_to_dbu $port_strip_width]}]
  set taken [dict create]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $port_strip_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    set net [$bterm getNet]
    if {!$matched || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1 || [[[[lindex $pins 0] getInst] getMaster] getName] ni $hard_blocks} {
      error "[$bterm getName] does not go straight to one pin of a hardened block"
    }
    set pin [lindex $pins 0]
    lassign [$pin getAvgXY] found pin_x pin_y

    # the strip's row at the pin's height, and its first free site from the east
    set slot ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $strip_left || $pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
        continue
      }
      set used [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
      if {![llength $used]} {
        foreach inst [$block getInsts] {
          set inst_box [$inst getBBox]
          if {[$inst getPlacementStatus] ne "NONE" && [$inst_box xMax] > [$box xMin] \
              && [$inst_box xMin] < [$box xMax] && [$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
            lappend used [list [$inst_box xMin] [$inst_box xMax]]
          }
        }
      }
      set x [expr {[$box xMax] - $buffer_width}]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
      while {$x >= [$box xMin]} {
        set clear 1
        foreach span $used {
          if {$x < [lindex $span 1] && $x + $buffer_width > [lindex $span 0]} {
            set clear 0
            set x [expr {[$box xMin] + ([lindex $span 0] - $buffer_width - [$box xMin]) / $site_width * $site_width}]
            break
          }
        }
        if {$clear} {
          set slot [list $x [$box yMin] [dict get {R0 MY MX R180} [$row getOrient]]]
          lappend used [list $x [expr {$x + $buffer_width}]]
          dict set taken [$row getName] $used
          break
        }
      }
      break
    }
    if {$slot eq ""} {
      error "no room in the east strip for the buffer of [$bterm getName]"
    }

    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
    $buffer setOrient [lindex $slot 2]
    $buffer setLocation [lindex $slot 0] [lindex $slot 1]
    $buffer setPlacementStatus FIRM
    $pin disconnect
    [$buffer findITerm A] connect $net
    set buffered_net [odb::dbNet_create $block ${name}_port_buffered]
    [$buffer findITerm Y] connect $buffered_net
    $pin connect $buffered_net
    $net setDoNotTouch 1
    $buffered_net setDoNotTouch 1
    lappend strip_pins [list $bterm $pin_y]
    incr buffered
  }
  global_connect
  puts "port buffers fixed in the east strip: $buffered"
}

# wirelength placement, pins at their cells, then the chains
global_placement -skip_io -density $place_density
source flow/pins.tcl
foreach entry $strip_pins {
  lassign $entry bterm pin_y
  set die [$block getDieArea]
  place_pin -pin_name [$bterm getName] -layer M4 -pin_size {0.240 0.024} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $pin_y]]
}
source flow/stitch.tcl

# a port wired only to an adjacent pin of a hardened block, such as the
# walker packet into the bank's feedthrough, stays unbuffered: the block
# buffers it at its edge, and a buffer that the placer puts in a channel
# doubles the wire
set block [ord::get_db_block]
set adjacent [ord::microns_to_dbu 10]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set to_block 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {[[[$iterm getInst] getMaster] getName] ni $hard_blocks || $distance > $adjacent} {
      set to_block 0
    }
  }
  if {$to_block} {
    $net setDoNotTouch 1
  }
}

# every other port buffered at its pin, then timing-driven placement
buffer_ports -inputs -outputs

# each output's port buffer is held at its pin through timing-driven
# placement, and legalized with the rest after it. A buffer that ends a
# two-pin chain costs the same wire anywhere along the chain, so the placer
# left it near the logic: 130 of the bank's outputs (the feedthrough) and 25
# of the top's then drove over 50 um of wire to the pin. write_timing_model
# models an output by its driving cell at the port's load, without that
# wire, and the views read up to 99 ps early there (run r09's check-handoff).
set core [$block getCoreArea]
set held_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isDoNotTouch] \
      || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set buffer [$driver getInst]
  if {![$driver isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set master [$buffer getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend held_buffers $buffer
}
puts "output buffers held at their pins: [llength $held_buffers]"

# where a level sets feedthrough_repeater_cell, a path from an input port
# to an output port through their two port buffers gets a repeater midway
# between the pins, held there through global placement like the output
# buffers. Without it the bank's feedthrough ran 120 um of wire from one
# buffer, and its setup slack at SS ended +5.2 ps in run r11 and -2.4 ps in
# run r14 with the same placement, on the routes that each run drew
if {[info exists feedthrough_repeater_cell]} {
  set repeaters 0
  foreach output_buffer $held_buffers {
    set input_net [[$output_buffer findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {[llength [$input_net getITerms]] != 2 || $driver eq "NULL" || \
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set port_net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] != 1} {
      continue
    }
    set input_port [lindex [$port_net getBTerms] 0]
    set output_port [lindex [[[$output_buffer findITerm Y] getNet] getBTerms] 0]
    lassign [$input_port getFirstPinLocation] found x0 y0
    lassign [$output_port getFirstPinLocation] found x1 y1
    set name [string map {[ _ ] _} [$output_port getName]]_repeater
    insert_buffer -buffer_cell $feedthrough_repeater_cell -load_pins [get_pins [$output_buffer getName]/A] \
      -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the name: the repeater is found as
    # the output buffer's new driver
    set repeater [[[[$output_buffer findITerm A] getNet] getFirstOutput] getInst]
    $repeater setPlacementStatus FIRM
    lappend held_buffers $repeater
    incr repeaters
  }
  puts "feedthrough repeaters held midway: $repeaters"
}

global_placement -timing_driven -density $place_density
foreach buffer $held_buffers {
  $buffer setPlacementStatus PLACED
}

# each synchronizer's first stage one row above its second: the placer pulls
# it towards its input port, where the tree then gave it a leaf of its own
# and the latest clock of the die (532.9 ps at SS, run r09's first pass)
if {[info exists synchronizer_pairs]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach stages [synchronizer_stages] {
    lassign $stages first_inst second_inst
    lassign [$second_inst getLocation] x y
    $first_inst setLocation $x [expr {$y + $row_height}]
  }
}
write_db $build/5_1_global_place.odb
report_design_area

# buffer_ports passes over an input that feeds a single buffer, which in a
# feedthrough leaves the port to drive the wire across the block, and the
# placer moves a buffer that is added earlier to the far end: give each such
# input a buffer at its pin now
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$load getMaster] getName]]} {
    continue
  }
  set through 0
  foreach iterm [[[$load findITerm Y] getNet] getITerms] {
    set next [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$next getMaster] getName]]
        && [llength [[[$next findITerm Y] getNet] getBTerms]]} {
      set through 1
    }
  }
  if {!$through} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# reports in the functional mode
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/reports/5_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_drv.txt

# cells by kind and flavour, taps aside
set counts [dict create cells 0 flops 0 L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  dict incr counts cells
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
dict with counts {
  puts [format "cells %d, flops %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
    $cells $flops $L $R $SL [expr {100.0 * $SL / $cells}]]
}

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/5_place.png

write_db $build/5_place.odb.tmp
file rename -force $build/5_place.odb.tmp $build/5_place.odb
