set block_db [ord::get_db_block]

# banks by master and lane
set banks [dict create]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  if {![regexp $bank_pattern [$inst getName] -> lane]} {
    utl::error FLW 10 "Bank [$inst getName] is not inside a lane."
  }
  dict set banks $lane $inst
}
set bank_count [dict size $banks]
if {$bank_count < 3 || $bank_count > 4} {
  utl::error FLW 11 "Found $bank_count banks, expected 3 or 4."
}
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]

# core size from the cell area at the target utilization
set cell_area [standard_cell_area 1]
set macro_area [expr {$bank_count * $bank_width * $bank_height}]
set east_offset [snap [expr {$bank_width + $corridor_width}] $site_width up]
set core_width [expr {$east_offset + [snap $bank_width $site_width up]}]
set core_height [expr {($cell_area / $utilization + $macro_area) / $core_width}]
set core_height [snap $core_height $row_height up]
set band_height [expr {$core_height - 2 * $bank_height}]
if {$band_height < 4 * $bank_halo_y} {
  utl::error FLW 12 "Logic band of [format %.1f $band_height] um is too low."
}
utl::info FLW 13 [format "Cell area %.0f um2 with scan and ties, core %.2f x %.2f um, logic band %.1f um." \
  $cell_area $core_width $core_height $band_height]

set die_width [expr {$core_width + 2 * $edge_margin_x}]
set die_height [expr {$core_height + 2 * $edge_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin_x $edge_margin_y \
    [expr {$edge_margin_x + $core_width}] [expr {$edge_margin_y + $core_height}]]
make_cell_tracks

# banks in the four corners of the core, pin edges facing the band
set core_left $edge_margin_x
set core_bottom $edge_margin_y
set core_right [expr {$edge_margin_x + $core_width}]
set core_top [expr {$edge_margin_y + $core_height}]
dict for {lane inst} $banks {
  lassign [dict get $bank_position $lane] column row orient
  if {$column eq "west"} {
    set x $core_left
  } else {
    set x [expr {$core_left + $east_offset}]
  }
  if {$row eq "south"} {
    set y $core_bottom
  } else {
    set y [expr {$core_bottom + [snap [expr {$core_height - $bank_height}] $row_height down]}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 14 [format "Lane %d bank at (%.2f, %.2f) %s." $lane $x $y $orient]
}

# keep-outs around the banks
cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# The placer would fill the corridor between the lower banks with logic and leave its vertical
# tracks to that logic, while every port net climbs through it. The corridor below the band is
# therefore held to a low cell density.
set corridor_left [expr {$core_left + $bank_width}]
set corridor_right [expr {$core_left + $east_offset}]
set band_bottom [expr {$core_bottom + $bank_height + $bank_halo_y}]
create_blockage -region [list $corridor_left $core_bottom $corridor_right $band_bottom] \
  -max_density $corridor_density

# every port leaves through the corridor between the lower banks
set pin_margin 4.0
set middle [snap [expr {($corridor_left + $corridor_right) / 2}] $site_width]
# 0.2 um2, above the 0.144 um2 least area of Metal4 (M4.d)
place_pin -pin_name clk -layer Metal4 -location [list $middle 0] \
  -pin_size {0.2 1.0} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports -filter "name != clk" *] \
  -region bottom:[expr {$corridor_left + $pin_margin}]-[expr {$corridor_right - $pin_margin}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks
