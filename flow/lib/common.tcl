set block $::env(BLOCK)
set build_dir build/$block
set report_dir $build_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bank_lef $sram_dir/lef/$bank_master.lef

set corners {slow fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib]

# Sign-off scales the extraction rules' capacitance by corner: 1.12 times at the slow corner and
# 0.88 times at the fast one. The corner extractions (scripts/corner_spef.tcl), the routed hold
# lists (eco_hold_list.tcl) and the calibrated wire estimates (apply_layer_rc) read it from here.
set corner_cap_factor {slow 1.12 typ 1.0 fast 0.88}

# kit cells kept out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# scan twin of each plain flip-flop, for sizing before the swap
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set tie_cells {sg13g2_tiehi sg13g2_tielo}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set site_width 0.48
set row_height 3.78

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# scan swap before the grid, stitching after global placement
set scan_swap_script ""
set scan_stitch_script ""
if {[file exists flow/scan/swap.tcl]} {
  set scan_swap_script flow/scan/swap.tcl
}
if {[file exists flow/scan/stitch.tcl]} {
  set scan_stitch_script flow/scan/stitch.tcl
}

# global-route capacity held back on Metal2, for pin escapes; a level may set its own
set metal2_adjustment 0.65
set layer_adjustments {}
set extra_lefs {}
set extra_libs(slow) {}
set extra_libs(fast) {}
set extra_libs(typ) {}
source flow/$block/setup.tcl

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::bank_lef
  foreach lef $::extra_lefs {
    read_lef $lef
  }
}

proc read_timing_views {{corner_list {}}} {
  if {$corner_list eq {}} {
    set corner_list $::corners
  }
  define_corners {*}$corner_list
  set ::loaded_corners $corner_list
  foreach corner $corner_list {
    foreach lib [concat $::corner_libs($corner) $::extra_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {stage {corner_list {}}} {
  read_timing_views $corner_list
  read_db $::build_dir/$stage.odb
}

proc read_constraints {sdc} {
  set ::session_sdc $sdc
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  apply_layer_rc
  set_dont_use $::dont_use_cells
}

# A level may replace the platform's layer values, which come from small blocks, by values fitted to
# its own routed extraction (layer_rc: layer, fF/um at the rules' nominal, ohm/um). The capacitance
# is scaled for each loaded corner as sign-off scales it.
proc apply_layer_rc {} {
  if {![info exists ::layer_rc]} {
    return
  }
  foreach corner $::loaded_corners {
    set factor [dict get $::corner_cap_factor $corner]
    foreach {layer cap res} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -capacitance [expr {$cap * $factor * 1e-3}] \
        -resistance [expr {$res * 1e-3}]
    }
  }
}

proc snap {value grid {mode nearest}} {
  set steps [expr {$value / double($grid)}]
  switch $mode {
    up { set steps [expr {ceil($steps - 1e-9)}] }
    down { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps * $grid * 1000) / 1000.0}]
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um_value} {
  return [expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# tracks on the cell grid; the platform's metal tracks miss the cell pins
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# with growth, a flip-flop counts as its scan twin and a tie cell once for each tied pin
proc instance_area {inst {with_growth 0}} {
  array set twin $::scan_twin
  set master [$inst getMaster]
  set name [$master getName]
  set count 1
  if {$with_growth && [info exists twin($name)]} {
    set master [[ord::get_db] findMaster $twin($name)]
  }
  if {$with_growth && $name in $::tie_cells} {
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
  }
  return [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
}

proc standard_cell_area {{with_growth 0}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} {
      set area [expr {$area + [instance_area $inst $with_growth]}]
    }
  }
  return $area
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

proc stage_summary {stage} {
  set file $::report_dir/$stage.summary
  set out [open $file w]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $out [format "die_um %.2f %.2f" [um [$die dx]] [um [$die dy]]]
  puts $out [format "core_um %.2f %.2f %.2f %.2f" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr cells
    }
  }
  puts $out "standard_cells $cells"
  puts $out "macros $macros"
  puts $out [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
  close $out
}

# routing layers and global-route capacity of the level
proc route_setup {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set_routing_layers -clock $::clock_min_layer-$::clock_max_layer
  make_cell_tracks
  # Metal2 carries the pin escapes, so it is kept emptier than the layers above; a level may set
  # its own figure for any layer (layer_adjustments)
  set tech [[ord::get_db] getTech]
  set first [[$tech findLayer Metal4] getRoutingLevel]
  set last [[$tech findLayer $::max_signal_layer] getRoutingLevel]
  set adjustments [dict create Metal2 $::metal2_adjustment Metal3 0.5]
  for {set level $first} {$level <= $last} {incr level} {
    dict set adjustments [[$tech findRoutingLayer $level] getName] 0.15
  }
  foreach {layer adjustment} $::layer_adjustments {
    dict set adjustments $layer $adjustment
  }
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A database keeps the guides of its last global route, and a new route in a later session left
# some pins without a route (EST-0026, then EST-0104), so each session routes from no guides.
proc run_global_route {report_name args} {
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $::report_dir/$report_name -verbose {*}$args
  estimate_parasitics -global_routing
}

# Parasitics from a fresh global route, where the level asks for it (parasitics_on_route), else from
# placement. A session routes afresh once, from a placement estimate, which clears the marks that
# moved cells leave (else the next repair stops with EST-0104, the tree stage of the sixteenth run's
# third start); later changes in the session are routed incrementally by the repairs and legalize.
# A second fresh route in one session keeps the first one's pin positions for moved cells (over a
# thousand EST-0026 warnings), and routing a chain of buffers drawn by odb incrementally stopped
# with GRT-0228 (an edge's usage underflowed), so a second request is an error.
proc on_route {} {
  return [expr {[info exists ::parasitics_on_route] && $::parasitics_on_route}]
}
proc update_parasitics {report_name} {
  if {![on_route]} {
    estimate_parasitics -placement
  } elseif {![info exists ::session_routed]} {
    estimate_parasitics -placement
    run_global_route $report_name -allow_congestion
    # The SDC picks the port budgets' reference register from the arrivals it reads, and read
    # before the route it took a register that the route put about 0.2 ns after the registers'
    # mean at the fast corner: the fortieth closure run's last global route read one hold endpoint
    # within 0.05 ns, and the same route with the SDC read again 202, worst -0.186 ns (the routed
    # extraction, as sign-off and the routed ECO read it: 200, worst -0.178 ns), mostly sample and
    # event registers behind input ports. A level may read it again on the route (sdc_on_route).
    if {[info exists ::sdc_on_route] && $::sdc_on_route && [info exists ::session_sdc]} {
      read_constraints $::session_sdc
      estimate_parasitics -global_routing
    }
    set ::session_routed 1
  } else {
    utl::error FLW 165 "A second fresh global route in one session ($report_name)."
  }
}

# a timing pin's place in dbu: its shapes' centre, else its cell's
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# legal placement, with the nets it moves routed again where a global route exists
proc legalize {routed} {
  if {$routed} {
    global_route -start_incremental
  }
  detailed_placement -max_displacement $::legalize_displacement
  if {$routed} {
    global_route -end_incremental
  }
}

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

# the layout's extraction by the kit's rules, at their nominal; it rewrites the wires it runs on, so
# a session that extracts saves no database after it
proc extract_layout {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

# The extraction written at each corner's RC: PREFIX_typ.spef at the rules' nominal, PREFIX_slow.spef
# and PREFIX_fast.spef with the capacitance scaled as sign-off scales it.
proc write_corner_spefs {prefix} {
  write_corner_spef ${prefix}_typ.spef
  # the factors apply to the extracted values, not to the last adjustment (the channel read
  # 152.98 pF of wire with 0.88 / 1.12 here, where sign-off reads 171.34 pF)
  foreach corner {slow fast} {
    set factor [dict get $::corner_cap_factor $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_corner_spef ${prefix}_$corner.spef
  }
}
