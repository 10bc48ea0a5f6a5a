# The routed database's extraction for the ECO stage. extract_parasitics rewrites every wire of the
# database it runs on and drops the router's area patches, so it runs here, in a session that saves
# nothing but the SPEF and the DEF, and the ECO session reads the SPEF.
source flow/lib/common.tcl

load_stage 6_2_route
# the wires before any ECO, for the comparison after it (scripts/eco_wire_check.py)
write_def $build_dir/6_2_route.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_route.spef
