set block [ord::get_db_block]
set site_width 0.054

proc instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# banks in name order: north-west, north-east, south-west, south-east; the
# east ones mirrored so that every interface edge faces the spine
set banks [instances_of $block l2tlb_bank]
if {[llength $banks] != 4} {
  error "expected 4 l2tlb_bank, found [llength $banks]"
}
set master [[ord::get_db] findMaster l2tlb_bank]
if {abs([ord::dbu_to_microns [$master getWidth]] - $bank_width) > 0.001
    || abs([ord::dbu_to_microns [$master getHeight]] - $bank_height) > 0.001} {
  error "the bank's abstract is not $bank_width x $bank_height"
}
set west $core_margin
set east [expr {$core_margin + $bank_width + $spine_width}]
set south $core_margin
set north [expr {$core_margin + $bank_height + $channel_height}]
foreach name $banks x [list $west $east $west $east] y [list $north $north $south $south] \
    orient {R0 MY R0 MY} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# SRAMs in the same order, in the spine's corners beside their banks, pins
# toward the spine's centre line
set srams [instances_of $block $sram_master]
if {[llength $srams] != 4} {
  error "expected 4 $sram_master, found [llength $srams]"
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set spine_west [expr {$core_margin + $bank_width}]
set spine_east [expr {$spine_west + $spine_width - $sram_width}]
set spine_east [expr {$core_margin + floor(($spine_east - $core_margin) / $site_width) * $site_width}]
set top [expr {$core_margin + floor(($core_height - $sram_height) / 2.16) * 2.16}]
foreach name $srams x [list $spine_west $spine_east $spine_west $spine_east] \
    y [list $top $top $south $south] orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

foreach name [concat $banks $srams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-32s %-3s %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
