# buses, shared with flat timing
source scripts/buses.tcl

# bank port groups: direction, pins, and the modes timed, the first for the table
set groups {
  issue in {issue_*} func
  result out {result_*} func
  feed_in in {feed_in*} func
  feed_out out {feed_out*} func
  rst_n in {rst_n} func
  scan_en in {scan_en} shift
  scan_in in {scan_in*} {shift func}
  scan_out out {scan_out*} {shift func}
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set sessions {func_SS func_FF shift_SS shift_FF bank_func_SS bank_func_FF bank_shift_SS bank_shift_FF}

# a case file may change the bus table and the tables above
if {[info exists ::env(BUS_CASE)] && $::env(BUS_CASE) ne ""} {
  source $::env(BUS_CASE)
}

# the sessions' figures as one reStructuredText file
proc table {header rows} {
  set text ".. list-table::\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $header] {
    set mark "*"
    foreach cell $row {
      append text "   $mark - $cell\n"
      set mark " "
    }
  }
  return "$text\n"
}

proc record_of {records session kind name} {
  if {![dict exists $records $session $kind $name]} {
    puts "Error: session $session has no $kind $name"
    exit 1
  }
  return [dict get $records $session $kind $name]
}

proc counted {tally} {
  return [join [lmap {name count} $tally {string cat $count " " $name}] ", "]
}

proc write_tables {folder run} {
  global buses groups banks sessions
  set records [dict create]
  set verdicts [dict create]
  set runs {}
  foreach session $sessions {
    set file $folder/$session.bus
    if {![file isfile $file]} {
      puts "Error: missing session file $file"
      exit 1
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
      if {[catch {llength $line} length] || $length < 2} {
        puts "Error: $file: unparsed line: $line"
        exit 1
      }
      set kind [lindex $line 0]
      switch $kind {
        session {
          lappend runs [dict get [lrange $line 2 end] run] [dict get [lrange $line 2 end] inputs]
          dict set records $session session [lrange $line 2 end]
        }
        bus - station - group - clock - feed {
          dict set records $session $kind [lindex $line 1] [lrange $line 2 end]
        }
        PASS - FAIL {
          dict lappend verdicts $session $line
        }
        default {
          puts "Error: $file: unknown record $kind"
          exit 1
        }
      }
    }
  }
  if {[llength [lsort -unique [lmap {name inputs} $runs {list $name $inputs}]]] != 1} {
    puts "Error: the sessions come from different runs or inputs: $runs"
    exit 1
  }
  lassign $runs name inputs
  if {$run eq ""} {
    set run $name
  }

  set title "Bus report, run $run"
  set text "$title\n[string repeat = [string length $title]]\n\n"
  append text "Flat timing of [join $inputs {, }], written by scripts/bus_report.tcl. "
  append text "Times are in ps, clock arrivals from the edge at the ``clk`` port. "
  append text "The top's mean register clock, which its SDC counts port delays from, is\
    [dict get $records func_SS session clock_mean_ps] ps at SS and\
    [dict get $records func_FF session clock_mean_ps] ps at FF.\n\n"

  # slack and paths
  set rows {}
  dict for {bus spec} $buses {
    foreach mode [dict get $spec modes] {
      set slow [record_of $records ${mode}_SS bus $bus]
      set fast [record_of $records ${mode}_FF bus $bus]
      lappend rows [list [dict get $spec title] ``$mode`` [dict get $slow setup_paths] \
        [dict get $slow setup_ps] [dict get $slow hold_ps] [dict get $fast setup_ps] [dict get $fast hold_ps] \
        [dict get $slow stations]]
    }
  }
  append text [table {Bus Mode Paths "SS setup" "SS hold" "FF setup" "FF hold" Stations} $rows]

  # clock at every register of a bus, and at its stations
  set rows {}
  dict for {bus spec} $buses {
    set mode [lindex [dict get $spec modes] 0]
    set row [list [dict get $spec title]]
    foreach corner {SS FF} {
      set figures [record_of $records ${mode}_$corner bus $bus]
      lappend row "[dict get $figures early_ps] to [dict get $figures late_ps], mean [dict get $figures mean_ps]"
    }
    lappend rows [linsert $row 1 [dict get $figures registers]]
    foreach {station pattern} [dict get $spec stations] {
      set row [list "station ``$pattern``"]
      foreach corner {SS FF} {
        set figures [record_of $records ${mode}_$corner station $station]
        lappend row "[dict get $figures early_ps] to [dict get $figures late_ps], mean [dict get $figures mean_ps]"
      }
      lappend rows [linsert $row 1 [dict get $figures registers]]
    }
  }
  append text [table {"Bus or station" Registers "Clock at SS" "Clock at FF"} $rows]

  # bank ports against the bank's own constraints
  set rows {}
  set drives {}
  foreach {group direction patterns modes} $groups {
    set ports "``[join $patterns { }]``"
    foreach mode $modes {
      set figures [record_of $records ${mode}_SS group $group]
      set period [dict get $figures period_ps]
      if {$direction eq "in"} {
        set budget "arrives [dict get $figures budget_min_ps] to [dict get $figures budget_max_ps]"
        set verb arrives
      } else {
        set budget "leaves [dict get $figures budget_min_ps] to [expr {$period - [dict get $figures budget_max_ps]}]"
        set verb leaves
      }
      set row [list $ports ``$mode`` "[dict get $figures timed] of [dict get $figures pins]" $budget]
      foreach corner {SS FF} {
        foreach session [list bank_${mode}_$corner ${mode}_$corner] {
          set figures [record_of $records $session group $group]
          lappend row "$verb [dict get $figures earliest_ps] to [dict get $figures latest_ps],\
            needed by [dict get $figures required_ps], slack [dict get $figures slack_ps]"
        }
      }
      lappend rows $row
    }

    set mode [lindex $modes 0]
    set slow [record_of $records ${mode}_SS group $group]
    if {$direction eq "in"} {
      set row [list $ports "[dict get $slow budget_drive] drive" [counted [dict get $slow drivers]]]
    } else {
      set row [list $ports "[dict get $slow budget_load_ff] fF load" "[dict get $slow load_ff] fF"]
    }
    foreach corner {SS FF} {
      set alone [record_of $records bank_${mode}_$corner group $group]
      set flat [record_of $records ${mode}_$corner group $group]
      lappend row "[dict get $alone slew_ps] and [dict get $flat slew_ps]"
    }
    lappend drives $row
  }
  append text "Bank port times are taken at the bank's own cells on each pin and count from\
    the mean clock arrival at the bank's flops, as the bank's SDC counts them.\n\n"
  append text [table {Ports Mode Timed "Bank SDC" "Bank alone, SS" "Flat, SS" "Bank alone, FF" "Flat, FF"} $rows]
  append text [table {Ports "Bank SDC" "Flat drivers or load" "Slew, SS, bank alone and flat" "Slew, FF, bank alone and flat"} $drives]

  # bank clock pins
  set rows {}
  foreach bank $banks {
    set row [list $bank]
    foreach corner {SS FF} {
      set figures [record_of $records func_$corner clock $bank]
      lappend row "[dict get $figures pin_early_ps] to [dict get $figures pin_late_ps]" [dict get $figures flop_mean_ps]
    }
    lappend rows $row
  }
  append text [table {Bank "Clock pin, SS" "Flop mean, SS" "Clock pin, FF" "Flop mean, FF"} $rows]

  # feedthrough copies
  set rows {}
  foreach bank $banks {
    set figures [record_of $records func_SS feed $bank]
    lappend rows [list $bank [counted [dict get $figures feed_in]] [counted [dict get $figures feed_out]] \
      [dict get $figures delay_ps] [dict get [record_of $records func_FF feed $bank] delay_ps]]
  }
  append text [table {Bank "``feed_in`` driven by" "``feed_out``" "Delay, SS" "Delay, FF"} $rows]

  set failed 0
  foreach session $sessions {
    foreach line [expr {[dict exists $verdicts $session] ? [dict get $verdicts $session] : {}}] {
      append text "- $session: [join $line { }]\n"
      if {[lindex $line 0] eq "FAIL"} {
        incr failed
      }
    }
  }

  set channel [open $folder/buses.rst w]
  puts -nonewline $channel $text
  close $channel
  puts "bus-report: $folder/buses.rst, run $run, $failed FAIL lines"
  return $failed
}

if {[info exists ::env(BUS_STEP)] && $::env(BUS_STEP) eq "write"} {
  set folder [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/bus_report"}]
  set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]
  exit [expr {[write_tables $folder $run] ? 1 : 0}]
}

# one mode and corner, loaded as flat timing loads it
set ::flat_load_only 1
source scripts/flat_timing.tcl

# the top with its banks, or the bank alone for its port groups only
if {$design eq "l2tlb"} {
  set holders $banks
  set session_file $out/${mode}_$corner.bus
} else {
  set holders {{}}
  set session_file $out/bank_${mode}_$corner.bus
}
set insertion_limit 600
set path_limit 1000000

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc f {value} {
  return [format %.1f $value]
}

proc is_port {object} {
  return [expr {[sta::object_type $object] eq "Port" || [$object is_top_level_port]}]
}

proc owner {pin} {
  return [get_full_name [$pin instance]]
}

set clock_pins [all_registers -edge_triggered -clock_pins]
set clock_pin_of [dict create]
foreach pin $clock_pins {
  dict set clock_pin_of [owner $pin] $pin
}

# registers that launch the paths of a query: the startpoints behind its
# first -through, or else behind the paths' ends, kept to its -from objects
# where it has them
proc launch_side {resolved ends} {
  set from {}
  set first {}
  foreach {option found} $resolved {
    if {$option eq "-from"} {
      set from $found
    } elseif {$option eq "-through" && ![llength $first]} {
      set first $found
    }
  }
  if {![llength $first]} {
    set first $ends
  }
  set starts [get_fanin -to $first -flat -startpoints_only]
  if {![llength $from]} {
    return $starts
  }
  set allowed [dict create]
  foreach object $from {
    dict set allowed [get_full_name $object] 1
  }
  return [lmap pin $starts {expr {[dict exists $allowed [get_full_name $pin]] ? $pin : [continue]}}]
}

# the clock pin of the register or clock gate that a pin belongs to
proc clock_pin {pin} {
  global clock_pin_of
  if {[is_port $pin]} {
    return ""
  }
  set cell [owner $pin]
  if {[dict exists $clock_pin_of $cell]} {
    return [dict get $clock_pin_of $cell]
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_clock]} {
      return $other
    }
  }
  return ""
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc clock_arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![finite $time]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# latest and earliest clock arrival, and the mean of the pins' midpoints
proc insertion {clocks} {
  set late [lmap pin $clocks {clock_arrival $pin max}]
  set early [lmap pin $clocks {clock_arrival $pin min}]
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $clocks])}]
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $mean]
}

set lines {}
set verdicts {}

proc record {args} {
  global lines
  lappend lines $args
  puts $args
}

# every query of this mode must find its objects before any is timed
set timed_buses [dict create]
dict for {bus spec} $buses {
  if {$design eq "l2tlb" && $mode in [dict get $spec modes]} {
    dict set timed_buses $bus [lmap query [dict get $spec queries] {resolve $bus $query}]
  }
}

dict for {bus resolved_queries} $timed_buses {
  set queries [dict get $buses $bus queries]
  set registers [dict create]
  set figures {}
  foreach {side check} {max setup min hold} {
    set count 0
    set worst ""
    foreach resolved $resolved_queries query $queries {
      set ends [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 {*}$resolved]
      if {![llength $ends]} {
        fail "bus $bus: no $check path for [string trim $query]"
      }
      incr count [llength $ends]
      set end_pins {}
      foreach end $ends {
        if {$worst eq "" || [$end slack] < $worst} {
          set worst [$end slack]
        }
        lappend end_pins [$end pin]
      }

      # registers at both sides, from the setup search
      if {$side eq "max"} {
        foreach pin [concat $end_pins [launch_side $resolved $end_pins]] {
          set clock [clock_pin $pin]
          if {$clock ne ""} {
            dict set registers [owner $clock] $clock
          }
        }
      }
    }
    lappend figures ${check}_paths $count ${check}_ps [ps $worst]
  }

  if {![dict size $registers]} {
    fail "bus $bus: its paths meet no register"
  }
  lassign [insertion [dict values $registers]] late early mean
  set stations [dict get $buses $bus stations]
  record bus $bus {*}$figures registers [dict size $registers] late_ps [f $late] early_ps [f $early] mean_ps [f $mean] \
    stations [expr {[llength $stations] / 2}]
  lappend verdicts [expr {$late <= $insertion_limit}] \
    "bus $bus: clock at its [dict size $registers] registers by [f $late] ps, at most $insertion_limit"

  foreach {station pattern} $stations {
    set clocks [lmap name [dict keys $registers] {
      expr {[string match $pattern $name] ? [dict get $registers $name] : [continue]}
    }]
    if {![llength $clocks]} {
      fail "bus $bus: station $station ($pattern) is not among the bus's registers"
    }
    lassign [insertion $clocks] late early mean
    record station $station bus $bus registers [llength $clocks] late_ps [f $late] early_ps [f $early] mean_ps [f $mean]
    lappend verdicts [expr {$late <= $insertion_limit}] \
      "station $station: clock at its [llength $clocks] registers by [f $late] ps, at most $insertion_limit"
  }
}

# the bank's port budgets, as its own SDC of this mode gives them
proc sdc_targets {file line text} {
  if {[regexp {^get_ports \{?([^{}-][^{}]*)\}?$} $text -> patterns]} {
    return [list any $patterns]
  }
  if {[regexp {^all_inputs( -no_clocks)?$} $text]} {
    return {in *}
  }
  if {$text eq "all_outputs"} {
    return {out *}
  }
  fail "$file: unparsed target in: $line"
}

proc bank_budgets {file} {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set budgets {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {^(create_clock|set_input_delay|set_output_delay|set_driving_cell|set_load|set_clock_latency)\M} $line]} {
      continue
    }
    if {[regexp {^create_clock -name \S+ -period (\S+) \[get_ports clk\]$} $line -> period]} {
      lappend budgets [list period $period any *]
    } elseif {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) \[(.+)\]$} $line -> direction side value target]} {
      set direction [expr {$direction eq "input" ? "in" : "out"}]
      lappend budgets [list ${direction}_$side $value {*}[sdc_targets $file $line $target]]
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) -pin \S+ \[(.+)\]$} $line -> cell target]} {
      lappend budgets [list drive $cell {*}[sdc_targets $file $line $target]]
    } elseif {[regexp {^set_load (\S+) \[(.+)\]$} $line -> value target]} {
      lappend budgets [list load $value {*}[sdc_targets $file $line $target]]
    } else {
      fail "$file: unparsed line: $line"
    }
  }
  return $budgets
}

# the value that the last matching statement of a kind gives a port
proc budget_of {budgets kind port direction} {
  set value ""
  foreach budget $budgets {
    lassign $budget name amount applies patterns
    if {$name ne $kind || ($applies ne "any" && $applies ne $direction)} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set value $amount
      }
    }
  }
  return $value
}

set bank_sdc constraints/l2tlb_bank.$mode.sdc
set budgets [bank_budgets $bank_sdc]

# each bank's mean flop clock arrival, which its SDC counts port delays
# from; the SRAMs are left out, as the SDC's own measure leaves out macros
set bank_reference [dict create]
foreach bank $holders {
  set sum 0.0
  set count 0
  foreach pin $clock_pins {
    if {[string match [expr {$bank eq "" ? "*" : "$bank/*"}] [get_full_name $pin]]
        && ![string match fakeram* [get_property [$pin instance] ref_name]]} {
      set sum [expr {$sum + ([clock_arrival $pin max] + [clock_arrival $pin min]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    fail "$bank has no flop"
  }
  dict set bank_reference $bank [expr {$sum / $count}]
}

proc pin_figure {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  return $values
}

# a port's pins inside the bank, which is an instance or the whole design:
# the loads of an input, the driver of an output
proc inside_pins {bank port direction} {
  set name [expr {$bank eq "" ? $port : "$bank/$port"}]
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    fail "no net $name inside the bank"
  }
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  return [lmap pin [get_pins -quiet -of_objects $net] {
    expr {[get_property $pin direction] eq $wanted && ![get_property $pin is_hierarchical] ? $pin : [continue]}
  }]
}

proc outside_drivers {pin} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return $found
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend found port
    }
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
      lappend found [get_property [$other instance] ref_name]
    }
  }
  return $found
}

proc outside_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set count [llength [get_ports -quiet -of_objects $net]]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} {
      incr count
    }
  }
  return $count
}

proc tally {items} {
  set counts [dict create]
  foreach item $items {
    dict incr counts $item
  }
  return [lsort -integer -decreasing -stride 2 -index 1 $counts]
}

foreach {group direction patterns modes} $groups {
  if {$mode ni $modes} {
    continue
  }
  if {$design eq "l2tlb"} {
    set pins [get_pins -quiet [concat {*}[lmap bank $banks {lmap pattern $patterns {string cat $bank/ $pattern}}]]]
  } else {
    set pins [get_ports -quiet $patterns]
  }
  if {![llength $pins]} {
    fail "bank port group $group ($patterns) matches no bank pin"
  }

  set group_budget {}
  foreach pin $pins {
    set port [get_name $pin]
    set budget {}
    foreach kind [list period ${direction}_max ${direction}_min [expr {$direction eq "in" ? "drive" : "load"}]] {
      lappend budget [budget_of $budgets $kind $port $direction]
    }
    if {"" in $budget} {
      fail "$bank_sdc gives $port no complete budget"
    }
    if {$group_budget eq ""} {
      set group_budget $budget
    } elseif {$budget ne $group_budget} {
      fail "$bank_sdc gives the $group ports two budgets: $group_budget and $budget"
    }
  }

  # the latest and earliest arrival at the bank's own cells on the pins, the
  # time that the paths through them need, and the worst slew and load
  set latest ""
  set earliest ""
  set required ""
  set worst ""
  set slew 0.0
  set load 0.0
  set timed 0
  set drivers {}
  foreach pin $pins {
    set bank [expr {[is_port $pin] ? "" : [lindex [split [get_full_name $pin] /] 0]}]
    set reference [dict get $bank_reference $bank]
    set inside [inside_pins $bank [get_name $pin] $direction]
    set late [concat {*}[lmap leaf $inside {pin_figure $leaf arrival_max}]]
    set early [concat {*}[lmap leaf $inside {pin_figure $leaf arrival_min}]]
    if {![llength $late] || ![llength $early]} {
      continue
    }
    incr timed
    set late [expr {[tcl::mathfunc::max {*}$late] - $reference}]
    set early [expr {[tcl::mathfunc::min {*}$early] - $reference}]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    foreach leaf $inside {
      foreach edge {rise fall} {
        set arrival [get_property $leaf arrival_max_$edge]
        set slack [get_property $leaf slack_max_$edge]
        if {[finite $arrival] && [finite $slack]} {
          set time [expr {$arrival + $slack - $reference}]
          if {$required eq "" || $time < $required} {
            set required $time
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      set slew [expr {max($slew, [get_property $leaf slew_max])}]
    }
    if {$design ne "l2tlb"} {
      continue
    }
    if {$direction eq "in"} {
      lappend drivers {*}[outside_drivers $pin]
    } else {
      set net [get_nets -of_objects $pin]
      set load [expr {max($load, [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]])}]
    }
  }
  if {!$timed} {
    fail "bank port group $group: none of its [llength $pins] pins is timed"
  }
  if {$required eq ""} {
    fail "bank port group $group: no path through its pins has a required time"
  }
  lassign $group_budget period budget_max budget_min budget_cell
  set figures [list direction $direction pins [llength $pins] timed $timed period_ps $period \
    budget_max_ps $budget_max budget_min_ps $budget_min \
    latest_ps [f $latest] earliest_ps [f $earliest] required_ps [f $required] slack_ps [f $worst] slew_ps [f $slew]]
  if {$direction eq "in"} {
    lappend figures budget_drive $budget_cell drivers [tally $drivers]
  } else {
    lappend figures budget_load_ff $budget_cell load_ff [f $load]
  }
  record group $group {*}$figures
}

# what each bank's feedthrough is connected to outside the bank, and its
# worst delay from a feed_in pin's cells inside the bank to its feed_out driver
foreach bank $banks {
  set inputs {}
  set outputs {}
  set delay ""
  foreach pin [get_pins $bank/feed_in*] {
    lappend inputs [join [lsort -unique [outside_drivers $pin]] /]
    set bit [string range [get_name $pin] [string length feed_in] end]
    set output [get_pins $bank/feed_out$bit]
    lappend outputs [expr {[outside_loads $output] ? "loaded" : "open"}]
    set enter [concat {*}[lmap leaf [inside_pins $bank [get_name $pin] in] {pin_figure $leaf arrival_max}]]
    set leave [concat {*}[lmap leaf [inside_pins $bank [get_name $output] out] {pin_figure $leaf arrival_max}]]
    if {[llength $enter] && [llength $leave]} {
      set time [expr {[tcl::mathfunc::max {*}$leave] - [tcl::mathfunc::max {*}$enter]}]
      if {$delay eq "" || $time > $delay} {
        set delay $time
      }
    }
  }
  record feed $bank feed_in [tally $inputs] feed_out [tally $outputs] \
    delay_ps [expr {$delay eq "" ? "none" : [f $delay]}]
}

# bank clock pins, timed at the cells that each drives inside its bank
foreach bank $banks {
  set loads [inside_pins $bank clk in]
  if {![llength $loads]} {
    fail "$bank/clk drives nothing inside the bank"
  }
  lassign [insertion $loads] late early
  record clock $bank pin_late_ps [f $late] pin_early_ps [f $early] \
    flop_mean_ps [f [dict get $bank_reference $bank]]
}

# the mean register clock that the SDC's port delays count from
if {[info commands mean_clock_arrival] eq ""} {
  fail "the SDC defines no mean_clock_arrival"
}
set session [list session $mode corner $corner design $design run [setting RUN ""] \
  inputs [list $top_netlist $top_spef $bank_netlist $bank_spef] \
  clock_mean_ps [f [mean_clock_arrival clk]] seconds [expr {([clock milliseconds] - $started) / 1000}]]
set failed 0
set channel [open $session_file w]
puts $channel $session
foreach line $lines {
  puts $channel $line
}
foreach {pass text} $verdicts {
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  puts $channel [list $verdict $text]
  puts "$verdict $text"
  if {!$pass} {
    incr failed
  }
}
close $channel
if {$failed} {
  exit 1
}
