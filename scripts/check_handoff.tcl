set step $::env(CHECK_STEP)
set table $::env(CHECK_TABLE)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# LEF read-back, in openroad: the kit's technology, then each abstract
if {$step eq "lef"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  set found [open $table w]
  foreach lef $::env(CHECK_LEFS) {
    set design [file rootname [file tail $lef]]
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$lef has no macro $design"
    }
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        puts $found "$design pin [$term getName] [string tolower [$term getIoType]] [llength [$term getMPins]]"
      }
    }
    puts "$design: [$master getWidth] x [$master getHeight] dbu, [llength [$master getMTerms]] pins"
  }
  close $found
  exit
}

# Liberty read-back, in sta: each view in turn, with its pins and arcs
if {$step eq "lib"} {
  set found [open $table w]
  foreach lib $::env(CHECK_LIBS) {
    set name [file rootname [file tail $lib]]
    set design [regsub {_(SS|TT|FF)$} $name {}]
    set library [read_liberty $lib]
    if {$library eq "" || $library eq "NULL"} {
      fail "$lib does not read"
    }
    set cell [get_lib_cells -quiet $name/$design]
    if {![llength $cell]} {
      fail "$lib has no cell $design"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {!$arcs} {
      fail "$lib has no timing arcs"
    }
    set pins [get_lib_pins -quiet $name/$design/*]
    foreach port $pins {
      puts $found "$name pin [get_full_name $port] [get_property $port direction]"
    }
    puts "$name: [llength $pins] pins, $arcs arc sets"
  }
  close $found
  exit
}

if {$step ne "flat"} {
  fail "CHECK_STEP is lef, lib or flat, not $step"
}

# flat timing under the views' own conditions: inputs with no driving cell
# (so a slew of 0), no derates and scan_en free. Each output gets the table
# point nearest the load that the SDC gives it, set while the SDC is read.
# A set_load on a port with parasitics after a timing update gave the driver
# wrong loads in this OpenSTA, so the loads are never changed afterwards.
set load_points $::env(CHECK_LOADS)
set output_loads {}
rename set_load set_load_of_sdc
proc set_load {args} {
  if {[llength $args] != 2} {
    fail "set_load [join $args]: only 'set_load capacitance ports' is mapped to a table point"
  }
  lassign $args load ports
  set nearest ""
  foreach point $::load_points {
    if {$nearest eq "" || abs($point - $load) < abs($nearest - $load)} {
      set nearest $point
    }
  }
  foreach port $ports {
    dict set ::output_loads [get_full_name $port] $nearest
  }
  set_load_of_sdc $nearest $ports
}
proc set_driving_cell {args} {}
set ::flat_load_only 1
source scripts/flat_timing.tcl

unset_timing_derate
unset_case_analysis [get_ports scan_en]

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

set found [open $table w]
puts $found "design $design"
puts $found "corner $corner"
foreach port [get_ports *] {
  puts $found "port [get_full_name $port] [get_property $port direction]"
}

# setup and hold at each input: the worst over the endpoints that the input
# reaches, as data delay less clock latency plus the check's margin
set inputs [all_inputs -no_clocks]
foreach port $inputs {
  foreach rf {rise fall} {
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end is_unconstrained]} {
          continue
        }
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set clock [$end target_clk_delay]
        if {$side eq "max"} {
          set margin [expr {$data - $clock + [$end margin]}]
        } else {
          set margin [expr {$clock - $data + [$end margin]}]
        }
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      if {$worst ne ""} {
        puts $found "$check [get_full_name $port] $rf [ps $worst]"
      }
    }
  }
}

# clock to output: the latest arrival from a register or SRAM; through: the
# longest delay from an input port, such as a feedthrough's, less the
# input's own arrival
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $output_loads $name]} {
    fail "the SDC gives output $name no load"
  }
  foreach rf {rise fall} {
    set worst ""
    set through ""
    foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 8 -endpoint_path_count 8] {
      set start [[$end path] start_path]
      set arrival [$end data_arrival_time]
      if {[[$start pin] is_top_level_port]} {
        set delay [expr {$arrival - [$start arrival]}]
        if {$through eq "" || $delay > $through} {
          set through $delay
        }
      } elseif {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
    if {$worst ne ""} {
      puts $found "clock_to_output $name $rf [dict get $output_loads $name] [ps $worst]"
    }
    if {$through ne ""} {
      puts $found "through $name $rf [dict get $output_loads $name] [ps $through]"
    }
  }
}
close $found
