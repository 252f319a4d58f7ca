set block [ord::get_db_block]

# own flops in serpentine order over 10 um bands
set band [ord::microns_to_dbu 10.0]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# the chains of hardened blocks, in instance name order, one to a chain
set segments {}
foreach block_name $hard_blocks {
  set file [open build/$block_name/scan_chains.txt]
  set lengths [read $file]
  close $file
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_name} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set bit 0
    foreach length $lengths {
      lappend segments [list [$block findInst $name] $bit $length]
      incr bit
    }
  }
}

# own flops shared so that every chain comes to the same length
set total [llength $flops]
foreach segment $segments {
  incr total [lindex $segment 2]
}
set shares {}
set left [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set inner [expr {$chain < [llength $segments] ? [lindex $segments $chain 2] : 0}]
  set share [expr {max(0, min($left, ($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains - $inner))}]
  if {$chain == $scan_chains - 1} {
    set share $left
  }
  lappend shares $share
  incr left -$share
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set first 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set share [lindex $shares $chain]
  foreach entry [lrange $flops $first [expr {$first + $share - 1}]] {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }
  incr first $share
  set length $share

  if {$chain < [llength $segments]} {
    lassign [lindex $segments $chain] inst bit inner
    set pin [$inst findITerm "scan_in\[$bit\]"]
    $pin disconnect
    $pin connect $net
    set net [output_net $block [$inst findITerm "scan_out\[$bit\]"] "[$inst getName]_scan_out\[$bit\]"]
    incr length $inner
  }

  # the port's tie goes, and the chain's end drives it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  lappend lengths $length
  puts "scan chain $chain: $length flops"
}

# the shared tie of the unstitched inputs is left without loads
set tie_net [$block findNet scan_tie]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}

set file [open $build/scan_chains.txt w]
puts $file $lengths
close $file
