# ECO on the routed database, first of three sessions: the routed wires'
# parasitics for eco.tcl. Extraction drops the router's patches from the
# database in memory, so the session that edits the database must not
# extract; this one writes only the SPEF.
source flow/load.tcl
read_db $build/7_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco_routed.spef.tmp
file rename -force $build/7_eco_routed.spef.tmp $build/7_eco_routed.spef
