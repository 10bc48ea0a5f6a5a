source flow/lib/common.tcl

load_stage 3_pdn
read_constraints $sdc_flow
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# port buffers keep the partition's pins to one known load
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# global placement
set placement_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

if {$scan_stitch_script ne ""} {
  source $scan_stitch_script
} else {
  utl::warn FLW 40 "No scan stitch script, the chains stay open."
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design

# partial blockages only steer the global placer, the legalizer would take them as full ones
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

save_stage 4_place
stage_summary 4_place

