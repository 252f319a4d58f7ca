set ::flat_load_only 1
source scripts/flat_timing.tcl

set strict [expr {[setting STRICT 0] eq "1"}]

# the specification's clock budgets: flat, or inside a bank for the bank alone
if {$design eq "l2tlb"} {
  set insertion_limit 600
  set skew_limit 100
} else {
  set insertion_limit 250
  set skew_limit 50
}
set bank_pin_limit 280
set bank_spread_limit 20

proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# sinks: flop and SRAM clock pins; clock gates are part of the tree
set sinks [all_registers -edge_triggered -clock_pins]
set srams [get_cells -quiet -hierarchical -filter {ref_name =~ fakeram*} *]
if {![llength $sinks] || ![llength $srams]} {
  fail "found [llength $sinks] flop clock pins and [llength $srams] SRAMs"
}
# all_registers already lists an SRAM's clock pin where its model has a
# register; each pin counts once
set sink_names [lmap pin $sinks {get_full_name $pin}]
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/clk]
  if {[get_full_name $pin] ni $sink_names} {
    lappend sinks $pin
  }
}

set late {}
set early {}
foreach pin $sinks {
  lappend late [list [arrival $pin max] [get_full_name $pin]]
  lappend early [list [arrival $pin min] [get_full_name $pin]]
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
set insertion_max [lindex $late end 0]
set insertion_min [lindex $early 0 0]

# skew as the spread of one kind of arrival, so that the derates don't count
set late_spread [expr {[lindex $late end 0] - [lindex $late 0 0]}]
set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
set skew [expr {max($late_spread, $early_spread)}]
set spread_ends [expr {$late_spread >= $early_spread ? $late : $early}]

proc f {value} {
  return [format %.1f $value]
}

set figures [list design $design mode $mode corner $corner sinks [llength $sinks] srams [llength $srams] \
  insertion_max_ps [f $insertion_max] insertion_min_ps [f $insertion_min] \
  skew_late_ps [f $late_spread] skew_early_ps [f $early_spread]]
set verdicts {}

proc verdict {pass text} {
  upvar verdicts verdicts
  lappend verdicts [expr {$pass ? "PASS" : "FAIL"}] $text
}

verdict [expr {$insertion_max <= $insertion_limit}] \
  "insertion [f $insertion_max] ps at [lindex $late end 1], at most $insertion_limit"
verdict [expr {$skew <= $skew_limit}] \
  "skew [f $skew] ps, [lindex $spread_ends 0 1] to [lindex $spread_ends end 1], at most $skew_limit"

# a bank's clock pin, timed at the cells that it drives inside the bank
set pin_times {}
foreach bank $banks {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $bank/clk] -filter {direction == input}]
  if {![llength $loads]} {
    fail "$bank/clk drives nothing inside the bank"
  }
  set bank_late [tcl::mathfunc::max {*}[lmap pin $loads {arrival $pin max}]]
  set bank_early [tcl::mathfunc::min {*}[lmap pin $loads {arrival $pin min}]]
  lappend pin_times $bank_late
  lappend figures ${bank}_clk_max_ps [f $bank_late] ${bank}_clk_min_ps [f $bank_early]
}
if {[llength $banks]} {
  set latest [tcl::mathfunc::max {*}$pin_times]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$pin_times]}]
  lappend figures bank_clk_spread_ps [f $spread]
  verdict [expr {$latest <= $bank_pin_limit}] "bank clock pins at most [f $latest] ps, at most $bank_pin_limit"
  verdict [expr {$spread <= $bank_spread_limit}] "bank clock pins within [f $spread] ps, at most $bank_spread_limit"
}

# hold at the SRAM inputs, each SRAM on its own
set worst_sram ""
foreach sram $srams {
  set name [get_full_name $sram]
  set inputs [get_pins -quiet -filter {direction == input} $name/*]
  set inputs [lsearch -all -inline -not $inputs [get_pins $name/clk]]
  set ends [find_timing_paths -path_delay min -group_path_count 1 -to $inputs]
  if {![llength $ends]} {
    fail "no hold path ends at $name"
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
  lappend figures sram_hold_ps:$name [f $slack]
  if {$worst_sram eq "" || $slack < [lindex $worst_sram 0]} {
    set worst_sram [list $slack $name]
  }
}
lappend figures sram_hold_worst_ps [f [lindex $worst_sram 0]]
verdict [expr {[lindex $worst_sram 0] >= 0}] "SRAM hold [f [lindex $worst_sram 0]] ps at [lindex $worst_sram 1], at least 0"

lappend figures seconds [expr {([clock milliseconds] - $started) / 1000}]
set summary [open $out/clock_${mode}_$corner.summary w]
foreach {name value} $figures {
  puts $summary "$name $value"
  puts "$name $value"
}
set failed 0
foreach {result text} $verdicts {
  puts $summary "$result $text"
  puts "$result $text"
  if {$result eq "FAIL"} {
    incr failed
  }
}
close $summary

if {$failed && $strict} {
  exit 1
}
