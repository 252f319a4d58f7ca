source flow/load.tcl
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# scan inputs start tied low; stitching after global placement replaces the tie
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $scan_tie

# every DFFHQN becomes the SDFH of its size and flavour, with the same QN;
# synchronizer stages stay out of the chains, which would break them
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_skip {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie
  incr swapped
}
puts "scan flops: $swapped, kept out: [llength $kept]"

# nothing of the old flops may remain but those kept out
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    error "[$inst getName] was not swapped"
  }
}

write_db $build/3_scan.odb.tmp
file rename -force $build/3_scan.odb.tmp $build/3_scan.odb
