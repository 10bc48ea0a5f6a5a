# Parasitics of a final layout at each corner's RC, for flat timing and workload power. The kit's
# extraction rules are nominal only; sign-off takes the slow corner's capacitance as 1.12 times
# theirs and the fast corner's as 0.88 times (corner_cap_factor in flow/lib/common.tcl), and so does
# this script. The database is read and extracted here and never saved, since an extraction
# rewrites the wires it runs on.
#   BLOCK=ramus_sfc openroad -exit scripts/corner_spef.tcl
source flow/lib/common.tcl

load_stage 6_final
extract_layout
write_corner_spefs $build_dir/6_final
