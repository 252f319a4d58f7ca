set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# ways in name order: 0 to 3 in the north row, 4 to 7 in the south row;
# ways 2k and 2k+1 face each other across a compare channel
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected 8 $sram_master, found [llength $srams]"
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# north row as high as the rows allow, south row on the core's edge
set north_y [expr {$core_margin + floor(($core_height - $sram_height) / $row_height) * $row_height}]
set south_y $core_margin

# mirrored SRAM on the core's west edge or against its neighbour's back,
# then the channel and the unmirrored one, each on the site grid
foreach row {0 1} y [list $north_y $south_y] {
  set x $core_margin
  foreach pair {0 1} {
    set first [lindex $srams [expr {4 * $row + 2 * $pair}]]
    set second [lindex $srams [expr {4 * $row + 2 * $pair + 1}]]
    place_macro -macro_name $first -location [list $x $y] -orientation MY
    set x [expr {$x + $sram_width + $sram_channel}]
    set x [expr {$core_margin + ceil(($x - $core_margin) / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name $second -location [list $x $y] -orientation R0
    set x [expr {$x + $sram_width}]
    set x [expr {$core_margin + ceil(($x - $core_margin) / $site_width - 1e-6) * $site_width}]
  }
}

foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-32s %-3s %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
