# Slew and capacitance repair on the routed database, timed from its own extraction. Only the nets
# that the report names are changed: a driver is sized up within its family, and a bank output or a
# driver that has no larger size keeps its nearest load and hands the others to a new buffer. Only
# the changed nets are routed again, and every other cell must stay where it was.
#
# repair_design is not used here: it splits nets for the kit's fanout limit of 8, which counts the
# antenna diodes that sign-off leaves aside, and one of its new nets reached four banks' BIST
# address pins at 1.516 ns after routing.

# the extraction reaches the timer only through a SPEF
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

# pins whose slew or capacitance is within the margin of its limit, at the slow corner
proc eco_violators {} {
  set found {}
  foreach {check margin} [list -max_slew $::eco_slew_margin -max_capacitance $::eco_cap_margin] {
    utl::teeStringBegin
    report_check_types $check -max_count 5000 -digits 4
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)} $line -> pin limit value]} {
        if {$value > $limit * (1.0 - $margin / 100.0)} {
          lappend found [list $pin $check $value $limit]
        }
      } elseif {[regexp {\(VIOLATED\)|\(MET\)} $line]} {
        utl::error FLW 130 "Unread line in the $check report: $line"
      }
    }
  }
  return $found
}

proc driver_of {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return $driver
  }
  utl::error FLW 131 "No driver for $pin_name."
}

# the next size of the same cell, such as sg13g2_buf_2 for sg13g2_buf_1
proc larger_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells $stem*] {
    set name [get_name $lib_cell]
    if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other] && $other > $size
        && $name ni $::dont_use_cells && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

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

set block [ord::get_db_block]
read_extraction 6_3_eco_before
report_check_types -max_slew -max_capacitance -violators -digits 3

# placement and wiring before the change
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [$wire getLength]
}
set before_wire [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_wire [$net getName] [wire_signature $net]
  }
}

proc net_names_of {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return $names
}

# Sizing keeps the routed parasitics, so it is timed again after each round. A driver without a
# larger size, or a bank output, is buffered once sizing is done.
set changed_insts {}
set changed_nets {}
set to_buffer [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set violators [eco_violators]
  utl::info FLW 132 "Round $round: [llength $violators] pins within the margins\
    ($eco_slew_margin% slew, $eco_cap_margin% capacitance)."
  set drivers [dict create]
  foreach item $violators {
    lassign $item pin check value limit
    utl::info FLW 133 [format "%s %s %.4f against %.4f" $pin $check $value $limit]
    set driver [driver_of $pin]
    dict set drivers [get_full_name $driver] $driver
  }
  set sized 0
  dict for {name driver} $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set larger [expr {[[$inst getMaster] isBlock] ? "" : [larger_size $master]}]
    if {$larger eq ""} {
      dict set to_buffer $name $driver
      continue
    }
    replace_cell [get_cells [$inst getName]] $larger
    utl::info FLW 134 "Sized [$inst getName] from $master to $larger ($name)."
    lappend changed_insts [$inst getName]
    lappend changed_nets {*}[net_names_of $inst]
    incr sized
  }
  if {$sized == 0} {
    break
  }
}

# A bank output keeps its nearest load, the capture register. Any other driver hands all its
# loads to a buffer beside it.
dict for {name driver} $to_buffer {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set net [get_nets -of_objects $driver]
  lassign [pin_location $driver] dx dy
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_location $load] lx ly
    lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load]
  }
  set loads [lsort -real -index 0 $loads]
  set keep [expr {[[$inst getMaster] isBlock] ? 1 : 0}]
  set moved {}
  foreach item [lrange $loads $keep end] {
    lappend moved [lindex $item 1]
  }
  if {[llength $moved] == 0} {
    utl::warn FLW 135 "$name has no load to buffer; left as it is."
    continue
  }
  set x $dx
  set y $dy
  if {$keep} {
    lassign [pin_location [lindex $loads 0 1]] nx ny
    set x [expr {($dx + $nx) / 2}]
    set y [expr {($dy + $ny) / 2}]
  }
  set existing [lmap item [$block getInsts] {$item getName}]
  insert_buffer -buffer_cell $eco_buffer_cell -load_pins $moved -location [list [um $x] [um $y]] \
    -buffer_name eco_buffer -net_name eco_net
  set added {}
  foreach item [$block getInsts] {
    if {[string match eco_buffer* [$item getName]] && [$item getName] ni $existing} {
      lappend added $item
    }
  }
  if {[llength $added] != 1} {
    utl::error FLW 136 "Expected one new buffer on $name, found [llength $added]."
  }
  set buffer [lindex $added 0]
  utl::info FLW 137 "Buffered [llength $moved] of [llength $loads] loads of $name with [$buffer getName]."
  lappend changed_insts [$buffer getName]
  lappend changed_nets {*}[net_names_of $buffer]
}
set changed_nets [lsort -unique $changed_nets]
set unreadable {}

if {[llength $changed_insts] == 0} {
  utl::info FLW 141 "No change on the routed database."
} else {
  # only the changed cells may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legalize_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the changed nets are routed again, no other
  route_setup
  global_route -start_incremental
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Some wires read back from the database hold short diagonal jogs at the bank pins, which the
  # router refuses (DRT-1010) although it drew them. Those nets are routed again too.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -droute_end_iter 64 \
      -or_seed 42 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set nets [lmap {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $route_log] {set name}]
    if {$attempt > 3 || [llength $nets] == 0} {
      utl::error FLW 142 "Detailed routing of the ECO failed: $message"
    }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map [list "\\" ""] $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 143 "No net $name from the router's message."
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend unreadable [$net getName]
    }
    global_route -end_incremental
    utl::info FLW 144 "Attempt $attempt: [llength [lsort -unique $nets]] nets with wires the router cannot read are routed again."
  }
  set unreadable [lsort -unique $unreadable]
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    incr rounds
  }
  check_antennas -report_file $report_dir/6_3_eco_antennas.rpt
}

# nothing else moved
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_place $name] && $name ni $changed_insts
      && [dict get $before_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved_cells $name
  }
}
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $before_wire $name] && $name ni $changed_nets
      && $name ni $unreadable && [dict get $before_wire $name] ne [wire_signature $net]} {
    lappend rewired $name
  }
}
set report [open $report_dir/6_3_eco.rpt w]
puts $report "changed_cells [llength $changed_insts] $changed_insts"
puts $report "changed_nets [llength $changed_nets] $changed_nets"
puts $report "moved_cells [llength $moved_cells] $moved_cells"
puts $report "unreadable_nets_rerouted [llength $unreadable] $unreadable"
puts $report "other_nets_rewired [llength $rewired] [lrange $rewired 0 49]"
close $report
utl::info FLW 138 "ECO: [llength $changed_insts] cells and [llength $changed_nets] nets changed,\
  [llength $moved_cells] other cells moved, [llength $rewired] other nets rewired by the router."
if {[llength $moved_cells]} {
  utl::error FLW 139 "Cells outside the ECO moved: [lrange $moved_cells 0 9]"
}

read_extraction 6_3_eco_after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
set remaining [eco_violators]
utl::info FLW 140 "[llength $remaining] pins within the margins after the ECO."
