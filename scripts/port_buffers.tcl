# Ports of a top that meet a hardened block's pin with no buffer of their
# own: each such pin must lead, inside the block, to exactly one buffer.
# Sign-off's port_buffers item counts a block's pin as logic; this check
# stands in for it on those ports.
#   PORTS_STEP=top:   reads TOP_DB, writes the unbuffered ports to PORTS_LIST
#   PORTS_STEP=block: reads BLOCK_DB, checks each listed pin of that block
# The last line is PASS or FAIL; a missing input or an empty list fails.
proc fail {message} {
  puts "FAIL port_buffers: $message"
  exit 1
}
foreach name {PORTS_STEP PORTS_LIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set step $::env(PORTS_STEP)
set list_file $::env(PORTS_LIST)

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

if {$step eq "top"} {
  set db $::env(TOP_DB)
  if {![file exists $db]} {
    fail "missing input $db"
  }
  read_db $db
  set block [ord::get_db_block]
  set rows {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set buffered 0
    set blocks {}
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      if {[is_buffer [$master getName]]} {
        set buffered 1
      } elseif {[$master isBlock]} {
        lappend blocks [list [$master getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    if {$buffered} {
      continue
    }
    if {[llength $blocks] != [llength $iterms]} {
      fail "port [$bterm getName] meets logic that is neither a buffer nor a hardened block"
    }
    foreach entry $blocks {
      lappend rows [list [$bterm getName] {*}$entry]
    }
  }
  set file [open $list_file w]
  foreach row $rows {
    puts $file $row
  }
  close $file
  puts "PASS port_buffers: [llength $rows] port connections meet a hardened block's pin directly, listed in $list_file"
} elseif {$step eq "block"} {
  set db $::env(BLOCK_DB)
  foreach path [list $db $list_file] {
    if {![file exists $path]} {
      fail "missing input $path"
    }
  }
  read_db $db
  set block [ord::get_db_block]
  set design [$block getName]
  set file [open $list_file]
  set rows [split [string trim [read $file]] "\n"]
  close $file
  set checked 0
  set bad {}
  foreach row $rows {
    lassign $row port master inst pin
    if {$master ne $design} {
      continue
    }
    incr checked
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend bad "$inst/$pin: no such port of $design"
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend bad "$inst/$pin (from $port) meets [llength $loads] pins inside, not one buffer"
    }
  }
  if {$checked == 0} {
    fail "the list names no pin of $design"
  }
  if {[llength $bad]} {
    fail "[llength $bad] of $checked pins: [join [lrange $bad 0 4] {; }]"
  }
  puts "PASS port_buffers: $checked of $checked pins of $design meet one buffer inside"
} else {
  fail "PORTS_STEP is $step, not top or block"
}
