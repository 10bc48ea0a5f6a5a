set block_db [ord::get_db_block]
set channel [[ord::get_db] findMaster $channel_master]
set channel_width [um [$channel getWidth]]
set channel_height [um [$channel getHeight]]

# outline from three partition widths, H = W/2, the southeast W/3 by H/2 left out
set cell_width [snap [expr {$channel_width + $plain_channel}] $site_width up]
set width [expr {3 * $cell_width}]
set height [expr {$width / 2}]
set cell_height [expr {$height / 2}]
set notch_x [expr {2 * $cell_width}]
set notch_y $cell_height

# north edge: buses, then the partitions below the jumpers
set outer_bus [list [expr {$height - $bus_edge_gap - $outer_bus_width}] [expr {$height - $bus_edge_gap}]]
set inner_bus [list [expr {[lindex $outer_bus 0] - $bus_gap - $inner_bus_width}] [expr {[lindex $outer_bus 0] - $bus_gap}]]
set core_left $edge_margin_x
set core_bottom $edge_margin_y
set core_right [expr {$core_left + [snap [expr {$width - 2 * $edge_margin_x}] $site_width down]}]
set core_notch_x [expr {$core_left + [snap [expr {$notch_x - 2 * $edge_margin_x}] $site_width down]}]
set core_notch_y [expr {$core_bottom + [snap [expr {$notch_y}] $row_height up]}]
set core_top [expr {$core_bottom + [snap [expr {[lindex $inner_bus 0] - $jumper_gap - $core_bottom}] $row_height down]}]
utl::info FLW 50 [format "Outline W %.2f H %.2f um, cells %.2f x %.2f um, partition %.2f x %.2f um." \
  $width $height $cell_width $cell_height $channel_width $channel_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $notch_x 0 $notch_x $notch_y $width $notch_y $width $height 0 $height] \
  -core_area [list $core_left $core_bottom $core_notch_x $core_bottom $core_notch_x $core_notch_y \
    $core_right $core_notch_y $core_right $core_top $core_left $core_top]
make_cell_tracks

# partitions, the north row below the inner bus and the south row above the port strip
set north_y [expr {$core_bottom + [snap [expr {[lindex $inner_bus 0] - $bus_clearance - $channel_height - $core_bottom}] $row_height down]}]
set south_y [expr {$core_bottom + $south_strip_rows * $row_height}]
if {$south_y + $channel_height > $notch_y || $north_y < $notch_y} {
  utl::error FLW 51 "The partitions do not fit the arms of the L."
}
foreach {name where} $channel_cells {
  lassign $where column row orient
  set inst [$block_db findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 52 "No partition $name."
  }
  set x [expr {$core_left + [snap [expr {$column * $cell_width + ($cell_width - $channel_width) / 2 - $core_left}] $site_width]}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set position($name) [list $x $y]
  utl::info FLW 53 [format "%s at (%.2f, %.2f) %s." $name $x $y $orient]
}

# row pieces narrower than a strap pitch would miss the grid
cut_rows -halo_width_x $channel_halo -halo_width_y $channel_halo -row_min_width $strap_pitch

# Two fences hold every cell of the top: a spine band above the notch line from the west edge to
# the ports of u_channel3, sized for the cells that meet a partition pin or a sample port, and a
# column in NC from the band up to the event pins, sized for the rest. The placer's regions count
# the partitions into every region and diverge here, so the core outside the fences is blocked.
set spine_area 0.0
set control_area 0.0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set area [expr {[instance_area $inst 1] * $repair_allowance}]
  set at_spine 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match {adc_*} [$bterm getName]] || [string match {corr_*} [$bterm getName]]} {
        set at_spine 1
      }
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [[$other getMTerm] getName] ne "clk"} {
        set at_spine 1
      }
    }
  }
  if {$at_spine} {
    set spine_area [expr {$spine_area + $area}]
  } else {
    set control_area [expr {$control_area + $area}]
  }
}
set spine_right [snap [expr {[lindex $position(u_channel3) 0] + $channel_width / 2 + 100}] $site_width]
set spine_bottom $core_notch_y
set share_height [snap [expr {$spine_share * $spine_area / $utilization / ($spine_right - $core_left)}] $row_height up]
set spine_height [expr {$share_height + $spine_extra_rows * $row_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
if {$spine_top > $north_y - $channel_halo} {
  utl::error FLW 54 "The spine band of [format %.1f $spine_height] um does not fit below the north partitions."
}
# The port strip along the south edge, below the plain channel between SW and SC, takes the port
# buffers and first registers of the register interface and test pins, which otherwise find no
# row within a millimetre of their pins.
set gap_middle [expr {([lindex $position(u_channel1) 0] + $channel_width + [lindex $position(u_channel2) 0]) / 2}]
set strip_left [expr {$core_left + [snap [expr {$gap_middle - $south_strip_half - $core_left}] $site_width]}]
set strip_right [expr {$core_left + [snap [expr {$gap_middle + $south_strip_half - $core_left}] $site_width]}]
set strip_top [expr {$core_bottom + [snap [expr {$south_y - $channel_halo - $core_bottom}] $row_height down]}]
set control_height [expr {$core_top - $spine_top}]
# The column takes what the band and the strip leave, so that the fences together hold the top's
# cells at the planned utilization (the specification's 58% for the top logic). With the strip on
# top of the total, the placed cells filled the fences to 56.2% (thirty-ninth run), under the
# floorplan check's 57% (scripts/check_floorplan.tcl).
set strip_area [expr {($strip_right - $strip_left) * ($strip_top - $core_bottom)}]
set control_fence [expr {($spine_area + $control_area) / $utilization - $spine_height * ($spine_right - $core_left)
  - $strip_area}]
set control_width [snap [expr {$control_fence / $control_height}] $site_width up]
set control_left [expr {$core_left + [snap [expr {1.5 * $cell_width - $control_width / 2 - $core_left}] $site_width]}]
set control_right [expr {$control_left + $control_width}]
set fences [dict create \
  spine [list $core_left $spine_bottom $spine_right $spine_top] \
  control [list $control_left $spine_top $control_right $core_top]]
dict for {name box} $fences {
  utl::info FLW 55 [format "Fence %s (%.2f, %.2f) (%.2f, %.2f)." $name {*}$box]
}
dict set fences strip [list $strip_left $core_bottom $strip_right $strip_top]
utl::info FLW 59 [format "Fence strip (%.2f, %.2f) (%.2f, %.2f)." {*}[dict get $fences strip]]
set blocked [list \
  [list $core_left $core_bottom $strip_left $spine_bottom] \
  [list $strip_right $core_bottom $core_notch_x $spine_bottom] \
  [list $strip_left $strip_top $strip_right $spine_bottom] \
  [list $spine_right $spine_bottom $core_right $spine_top] \
  [list $core_left $spine_top $control_left $core_top] \
  [list $control_right $spine_top $core_right $core_top]]
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block_db [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
utl::info FLW 56 [format "Cell area with scan, ties and repair %.0f um2 in the band and %.0f um2 in NC." \
  $spine_area $control_area]

# The five root gates sit side by side in the top row of the band where the NC column meets it,
# below the clock pin, so that every gated clock starts from one point. Their enable registers
# follow them in placement.
set gates {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $root_gate_master && [string match $root_gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 5} {
  utl::error FLW 57 "Found [llength $gates] root clock gates, expected 5."
}
set gate_row [expr {round(($spine_top - $row_height - $core_bottom) / $row_height)}]
set gate_y [expr {$core_bottom + $gate_row * $row_height}]
set gate_width 0.0
foreach inst $gates {
  set gate_width [expr {$gate_width + [um [[$inst getMaster] getWidth]]}]
}
set x [expr {$core_left + [snap [expr {$width / 2 - $gate_width / 2 - $core_left}] $site_width]}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $inst setOrient [expr {$gate_row % 2 ? "MX" : "R0"}]
  $inst setLocation [dbu $x] [dbu $gate_y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
}
utl::info FLW 58 [format "Root clock gates at (%.2f, %.2f)." [expr {$x - $gate_width}] $gate_y]

# Pins are placed by script, since place_pins stops on a polygon die once a pin region is set.
# Neighbours alternate between two layers, so each layer keeps a free track between its pins.
proc place_pin_row {ports edge start step layers} {
  global width height notch_y
  set index 0
  foreach port [lsort -dictionary $ports] {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along $height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      notch { set location [list $along $notch_y] }
    }
    set size [expr {$edge eq "west" ? {1.0 0.2} : {0.2 1.0}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# clock in the middle of NC with the other clocks and resets, the events on both sides of them
set middle [snap [expr {$width / 2}] $site_width]
place_pin_row [port_names {clk aclk rst_n aresetn}] north $middle $site_width $pin_layers_vertical
set events [lsort -dictionary [port_names evt_*]]
set half [expr {[llength $events] / 2}]
set step [snap [expr {($control_right - $control_left) / ([llength $events] + 16)}] $site_width down]
place_pin_row [lrange $events 0 [expr {$half - 1}]] north [expr {$middle - 4 * $site_width - $half * $step}] \
  $step $pin_layers_vertical
place_pin_row [lrange $events $half end] north [expr {$middle + 8 * $site_width}] $step $pin_layers_vertical

# samples at the west end of the spine band
place_pin_row [port_names adc_*] west $spine_bottom 0.42 $pin_layers_horizontal

# register interface and test on the south edge, around the plain channel between SW and SC
set south [port_names {s_axi_* test_mode scan_en scan_in* scan_out* mbist_*}]
place_pin_row $south south [snap [expr {$gap_middle - $site_width * [llength $south] / 2}] $site_width] \
  $site_width $pin_layers_vertical

# corrected samples on the north edge of the notch, next to the corner
place_pin_row [port_names corr_*] notch [expr {$notch_x + 10}] $site_width $pin_layers_vertical
