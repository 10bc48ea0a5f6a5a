# Parasitics of a final layout at each corner's RC, for flat timing and workload power. The kit's
# extraction rules are nominal only; sign-off takes the slow corner's capacitance as 1.12 times
# theirs and the fast corner's as 0.88 times, and so does this script. The database is read and
# extracted here and never saved, since an extraction rewrites the wires it runs on.
#   BLOCK=ramus_sfc openroad -exit scripts/corner_spef.tcl
source flow/lib/common.tcl

load_stage 6_final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/6_final_slow.spef
# the factors apply to the extracted values, not to the last adjustment (the channel read 152.98 pF
# of wire with 0.88 / 1.12 here, where sign-off reads 171.34 pF)
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/6_final_fast.spef
