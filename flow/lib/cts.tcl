source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/lib/balance.tcl

load_stage 4_place
read_constraints $sdc_flow
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock $clock_min_layer-$clock_max_layer
# A level whose tree is balanced on global routes (parasitics_on_route) routes with its own
# capacities from here on.
if {[on_route]} {
  route_setup
}
estimate_parasitics -placement

# Bank clock pins leave their nets during tree building, so that the builder does not put them
# on a macro tree of their own; each bank is hung on the register tree afterwards.
set bank_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  foreach pin $bank_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend bank_sinks [list $inst $pin [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 80 "[llength $bank_sinks] bank clock pins held off the tree."

# Enable registers of the root gates sit on an early branch: they leave the tree too, and are
# clocked from the net of their own gate's clock pin, so the enable gets the whole cycle.
set early_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach {pattern gate_format} $early_registers {
    if {[regexp $pattern [$inst getName] -> index]} {
      set gate [[ord::get_db_block] findInst [format $gate_format $index]]
      if {$gate eq "NULL"} {
        utl::error FLW 84 "No root gate [format $gate_format $index] for [$inst getName]."
      }
      # a register's clock pin, or a lockup latch's enable
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GATE_N]
      }
      if {$iterm eq "NULL"} {
        continue
      }
      lappend early_sinks [list $iterm $gate]
      $iterm disconnect
    }
  }
}
utl::info FLW 85 "[llength $early_sinks] enable registers held off the tree."

set cts_args [list -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -buf_list $cts_buffers \
  -root_buf $cts_root_buffer -repair_clock_nets]
if {[info exists cts_balance_levels] && $cts_balance_levels} {
  lappend cts_args -balance_levels
}
if {[info exists cts_apply_ndr]} {
  lappend cts_args -apply_ndr $cts_apply_ndr
}
clock_tree_synthesis {*}$cts_args
save_stage 5_1_tree

# Each bank's clock pins hang on one new buffer, a sibling of the tree's leaf buffer nearest the
# bank on the same clock net, so the bank is clocked with the registers that read it.
proc leaf_drivers {root_name} {
  # the leaf buffers of the tree below the net, by walking from its driver down
  set block [ord::get_db_block]
  set leaves {}
  set todo [list [$block findNet $root_name]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {$master in $::cts_buffers} {
        lappend buffers $inst
      }
    }
    foreach buffer $buffers {
      set out [[$buffer findITerm X] getNet]
      # the builder's dummy loads drive nothing
      if {$out eq "NULL"} {
        continue
      }
      set below 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::cts_buffers} {
          set below 1
        }
      }
      if {$below} {
        lappend todo $out
      } else {
        lappend leaves $buffer
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set banks {}
foreach sink $bank_sinks {
  lassign $sink inst pin net_name
  dict lappend banks [$inst getName] [list $pin $net_name]
}
dict for {bank_name pins} $banks {
  set inst [$block findInst $bank_name]
  set nets [lsort -unique [lmap item $pins {lindex $item 1}]]
  if {[llength $nets] != 1} {
    utl::error FLW 81 "Bank $bank_name has its clock pins on [llength $nets] nets."
  }
  set root_net [lindex $nets 0]
  # the bank's clock pins on its lower edge, where the buffer goes
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_drivers $root_net] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > $cts_cluster_size} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent ""
  if {$best ne ""} {
    set parent [[$best findITerm A] getNet]
  } else {
    # a net without a tree below it: the pins go back on it
    set parent [$block findNet $root_net]
    utl::warn FLW 82 "No leaf buffer with room on $root_net, $bank_name stays on the net."
  }
  set buffer_name "${bank_name}_clock_buffer"
  regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $buffer setLocation $px [expr {$py - [dbu 8.0]}]
  $buffer setPlacementStatus PLACED
  foreach item $pins {
    [$inst findITerm [lindex $item 0]] connect $net
  }
  utl::info FLW 83 "$bank_name clocked by $buffer_name from [$parent getName]."
}
foreach sink $early_sinks {
  lassign $sink iterm gate
  $iterm connect [[$gate findITerm CLK] getNet]
}

# A level may keep each root gate's net within reach of the gate (root_gate_reach: gate name pattern
# and distance in um), since the kit's one clock gate is weak: a tree buffer that the gate drives from
# farther is brought to within reach, and any other load farther than that (a partition's clock pin)
# hangs on one new buffer (cts_root_buffer) beside the gate. The builder puts a gated tree's first
# buffer near its sinks' middle. Legalizing takes the cells to the nearest free sites.
if {[info exists root_gate_reach]} {
  set root_buffer_master [[ord::get_db] findMaster $cts_root_buffer]
  foreach inst [$block getInsts] {
    set gate_name [string map {\\ {}} [$inst getName]]
    set reach ""
    dict for {pattern distance} $root_gate_reach {
      if {[string match $pattern $gate_name]} {
        set reach $distance
      }
    }
    if {$reach eq ""} {
      continue
    }
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      utl::error FLW 188 "Root gate $gate_name drives no net."
    }
    lassign [$inst getLocation] gx gy
    set far {}
    foreach iterm [$out getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] ok lx ly
      if {!$ok} {
        lassign [$load getLocation] lx ly
      }
      set distance [expr {abs($lx - $gx) + abs($ly - $gy)}]
      if {$distance <= [dbu $reach]} {
        continue
      }
      if {[[$load getMaster] getName] in $cts_buffers} {
        lassign [$load getLocation] bx by
        set fraction [expr {[dbu $reach] / double($distance)}]
        $load setLocation [expr {round($gx + ($bx - $gx) * $fraction)}] \
          [expr {round($gy + ($by - $gy) * $fraction)}]
        utl::info FLW 189 [format "Tree buffer %s moved from %.0f um to %.0f um of root gate %s." \
          [$load getName] [um $distance] $reach $gate_name]
      } else {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} "${gate_name}_root_buffer" _ buffer_name
    set buffer [odb::dbInst_create $block $root_buffer_master $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $out
    [$buffer findITerm X] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $gx [expr {$gy + [dbu 8.0]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 191 "[llength $far] loads of root gate $gate_name beyond $reach um hang on $buffer_name beside it."
  }
}
global_connect

set_placement_padding -global -left $cts_padding -right $cts_padding
detailed_placement -max_displacement $legalize_displacement

# from here the clocks are propagated and port budgets follow the tree
set ::clock_tree_built 1
read_constraints $sdc_flow
update_parasitics 5_1_congestion_tree.rpt
report_clock_skew -digits 3

# the top's registers to the latency of the tree plan (tree_pad.tcl)
if {[info exists tree_pad] && $tree_pad} {
  source flow/lib/tree_pad.tcl
  set early_patterns [lmap {pattern gate_format} $early_registers {set pattern}]
  set view_delay [view_insertion_delay [lindex $extra_libs(slow) 0]]
  # the target is the mean arrival of the partitions' inner registers
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [pin_arrival [$inst findITerm $partition_clock_pin]]
      if {$arrival eq ""} {
        utl::error FLW 155 "No clock arrival at [$inst getName]/$partition_clock_pin."
      }
      set sum [expr {$sum + $arrival + $view_delay}]
      incr count
    }
  }
  set tree_target [expr {$sum / $count}]
  utl::info FLW 156 [format "Tree target %.3f ns: partition pins plus the view's %.3f ns." \
    $tree_target $view_delay]
  # The padding only delays, so registers that the builder reaches late stay late. A target at a
  # high quantile of the registers' arrivals brings the rest up to them, partitions included.
  if {[info exists tree_target_quantile]} {
    set arrivals [lsort -real [register_arrivals clk $early_patterns]]
    set quantile [lindex $arrivals [expr {int($tree_target_quantile * ([llength $arrivals] - 1))}]]
    if {$quantile > $tree_target} {
      set tree_target $quantile
      utl::info FLW 159 [format "Tree target raised to %.3f ns, the %.0f%% quantile of %d registers." \
        $tree_target [expr {100 * $tree_target_quantile}] [llength $arrivals]]
    }
  }
  report_tree_arrivals clk $view_delay $early_patterns
  for {set round 1} {$round <= $tree_pad_rounds} {incr round} {
    if {[pad_clock_tree clk $tree_target $tree_pad_tolerance $view_delay $early_patterns] == 0} {
      break
    }
    detailed_placement -max_displacement $legalize_displacement
    # a level that pads on its global route routes once a session (update_parasitics): one round
    if {[on_route]} {
      break
    }
    estimate_parasitics -placement
    report_tree_arrivals clk $view_delay $early_patterns
  }
  report_late_sinks clk $tree_target 0.3
}

# clocks that the plan balances at their crossing registers
if {[info exists balanced_clocks] && [llength $balanced_clocks] == 2} {
  set skip_patterns [lmap {pattern gate_format} $early_registers {set pattern}]
  estimate_parasitics -placement
  balance_clocks {*}$balanced_clocks $skip_patterns $balance_cell
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
  report_clock_skew -digits 3
}

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# hold follows in a session for each corner (hold.tcl)
save_stage 5_2_setup
stage_summary 5_2_setup
