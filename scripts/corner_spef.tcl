# Parasitics of a final layout at each corner's RC, for flat timing and workload power. The kit's
# extraction rules are nominal only; sign-off takes the slow corner's capacitance as 1.12 times
# theirs and the fast corner's as 0.88 times (corner_cap_factor in flow/lib/common.tcl), and so does
# this script. The database is read and extracted here and never saved, since an extraction
# rewrites the wires it runs on.
#   BLOCK=ramus_sfc openroad -exit scripts/corner_spef.tcl
source flow/lib/common.tcl

# The writer stamps the time in the header, so a file of the same layout differed on every run and
# the partition's views, which are digested by content, were written again each time. The stamp is
# replaced by a fixed one.
proc write_corner_spef {path} {
  write_spef $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regsub {\*DATE "[^"\n]*"} $text {*DATE "not stamped"} text]} {
    utl::error FLW 172 "No *DATE line in $path."
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

load_stage 6_final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spef $build_dir/6_final_typ.spef
set slow_factor [dict get $corner_cap_factor slow]
adjust_rc -cc_factor $slow_factor -gndc_factor $slow_factor
write_corner_spef $build_dir/6_final_slow.spef
# the factors apply to the extracted values, not to the last adjustment (the channel read 152.98 pF
# of wire with 0.88 / 1.12 here, where sign-off reads 171.34 pF)
set fast_factor [dict get $corner_cap_factor fast]
adjust_rc -cc_factor $fast_factor -gndc_factor $fast_factor
write_corner_spef $build_dir/6_final_fast.spef
