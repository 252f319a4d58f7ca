# ECO on a routed database (ECO_FROM), first of three sessions a round: the
# routed wires' parasitics for eco.tcl. Extraction drops the router's patches from the
# database in memory, so the session that edits the database must not
# extract; this one writes only the SPEF.
source flow/load.tcl
set eco_from $::env(ECO_FROM)
read_db $build/$eco_from.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_from.spef.tmp
file rename -force $build/$eco_from.spef.tmp $build/$eco_from.spef
