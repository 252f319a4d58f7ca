source flow/load.tcl
read_db $build/3_scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the top layer carries the block pins
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# above M6, the default via arrays break the cut spacing: connect with a pitch
foreach {layer width spacing pitch offset lower cut_pitch} $pdn_upper_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $layer]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $cut_pitch
  }
}

# the SRAMs' M4 supply bars take the M5 straps that cross them
set block [ord::get_db_block]
set sram_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fakeram* $name] && $name ni $sram_masters} {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# hardened blocks bring their supply pins on M6
foreach block_name $hard_blocks {
  define_pdn_grid -name $block_name -voltage_domains CORE -macro -cells $block_name \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid $block_name -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# every supply pin on its net, every net a grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} {
  error "$loose supply pins unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/4_pdn.odb.tmp
file rename -force $build/4_pdn.odb.tmp $build/4_pdn.odb
