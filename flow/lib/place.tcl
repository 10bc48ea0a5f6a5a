source flow/lib/common.tcl

load_stage 3_pdn
read_constraints $sdc_flow
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# port buffers keep the partition's pins to one known load
buffer_ports -inputs -outputs

repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# rows below every partition (the top's port strip), or none
proc strip_box {} {
  set block [ord::get_db_block]
  set bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set y [[$inst getBBox] yMin]
      set bottom [expr {$bottom eq {} ? $y : min($bottom, $y)}]
    }
  }
  set box {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {$bottom eq {} || [$rbox yMax] > $bottom} {
      continue
    }
    if {$box eq {}} {
      set box [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rbox xMin])}] [expr {min($y0, [$rbox yMin])}] \
        [expr {max($x1, [$rbox xMax])}] [expr {max($y1, [$rbox yMax])}]]
    }
  }
  return $box
}

# The port strip takes only the buffers of the pins beside it. With logic there, the tree builder
# drove the strip's registers from leaf buffers in the band, 1.1 mm away, and global routing took
# those leaf nets round the die's west edge on Metal2 and Metal3 (0.75 pF, 3.7 ns of clock slew), since
# a leaf net keeps the signal layers. So the strip is blocked while the logic is placed, and the
# port buffers are then put at their pins.
set strip {}
if {[info exists port_strip_buffers_only] && $port_strip_buffers_only} {
  set strip [strip_box]
  if {$strip eq {}} {
    utl::error FLW 160 "No rows below the partitions for the port strip."
  }
  set strip_blockage [odb::dbBlockage_create [ord::get_db_block] {*}$strip]
  utl::info FLW 161 [format "Port strip (%.2f, %.2f) (%.2f, %.2f) blocked for global placement." \
    {*}[lmap value $strip {um $value}]]
}

# global placement
set placement_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

if {$strip ne {}} {
  odb::dbBlockage_destroy $strip_blockage
  lassign $strip x0 y0 x1 y1
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable] || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 1 \
          && [llength [$net getITerms]] == 1} {
        set pin [[lindex [$net getBTerms] 0] getBBox]
      }
    }
    if {$pin eq {} || [$pin yMax] > $y1 || [$pin xMin] < $x0 || [$pin xMax] > $x1} {
      continue
    }
    # beside the pin, in the strip's lowest rows; legalizing spreads them
    set x [expr {min(max([$pin xMin], $x0), $x1 - [[$inst getMaster] getWidth])}]
    $inst setLocation $x $y0
    incr moved
  }
  utl::info FLW 162 "$moved port buffers moved into the port strip beside their pins."
}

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

