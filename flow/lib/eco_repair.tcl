# Slew and capacitance repair on the routed database, timed from its own extraction. Only the nets
# that the report names are changed: a driver is sized up within its family, and a bank output or a
# driver that has no larger size keeps its nearest load and hands the others to a new buffer. Only
# the changed nets are routed again, and every other cell must stay where it was.
#
# repair_design is not used here: it splits nets for the kit's fanout limit of 8, which counts the
# antenna diodes that sign-off leaves aside, and one of its new nets reached four banks' BIST
# address pins at 1.516 ns after routing.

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

# the cell pin that drives a named pin's net; the report names an output port of the level by the
# port's name
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 1} {
    set net [get_nets -of_objects $pin]
  } else {
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 147 "No pin or port $pin_name."
    }
    set net [get_nets [[$bterm getNet] getName]]
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return $driver
  }
  # an input port of the level drives the net: nothing here to size or buffer
  return ""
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

# one new cell of the master before the load pins, at x y in um; returns the new instance
proc insert_one {master loads x y cell_name net_name} {
  set block [ord::get_db_block]
  set existing [lmap item [$block getInsts] {$item getName}]
  insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
    -buffer_name $cell_name -net_name $net_name
  set added {}
  foreach item [$block getInsts] {
    if {[string match $cell_name* [$item getName]] && [$item getName] ni $existing} {
      lappend added $item
    }
  }
  if {[llength $added] != 1} {
    utl::error FLW 136 "Expected one new $master before [llength $loads] pins, found [llength $added]."
  }
  return [lindex $added 0]
}

# The routed database's extraction, written by a session of its own (eco_extract.tcl):
# extract_parasitics rewrites every wire of the database it runs on and drops the router's area
# patches, so it never runs in the session that saves the ECO.
# A level may time the ECO at each corner's RC (eco_corner_parasitics), as sign-off does: the
# slow corner's capacitance is 1.12 times the rules' nominal.
set block [ord::get_db_block]
if {[info exists eco_corner_parasitics] && $eco_corner_parasitics} {
  set eco_spefs {}
  foreach corner $loaded_corners {
    lappend eco_spefs $corner $build_dir/${eco_tag}_route_$corner.spef
  }
} else {
  set eco_spefs [list {} $build_dir/$eco_in.spef]
}
foreach {corner spef} $eco_spefs {
  if {![file exists $spef]} {
    utl::error FLW 145 "No extraction of the routed database, $spef."
  }
  if {$corner eq ""} {
    read_spef $spef
  } else {
    read_spef -corner $corner $spef
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 3

# placement before the change; the wires are compared in DEF after the stage (eco_wire_check.py)
set before_place [dict create]
set before_master [dict create]
foreach inst [$block getInsts] {
  dict set before_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}
# routed nets whose wire reaches none of a port's shapes
proc nets_off_their_ports {} {
  set lost {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set reached 0
      foreach box [$bpin getBoxes] {
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::dbWirePath]
        set part [odb::dbWirePathShape]
        while {!$reached && [$paths getNextPath $path]} {
          while {[$paths getNextShape $part]} {
            set shape [$part cget -shape]
            if {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin]
                && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]} {
              set reached 1
              break
            }
          }
        }
      }
      if {!$reached} {
        lappend lost [$net getName]
      }
    }
  }
  return [lsort -unique $lost]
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

# The clock network, from the clock ports through buffers, delay cells, inverters and clock gates
# to the registers and partitions. The ECO changes none of its drivers: on a copy of the sixteenth
# run's routed top it buffered the top gate's output, and the port registers' clock arrivals spread
# from within 0.5 ns to 0.821 ns.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  foreach name $::clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # odb escapes the brackets of a flat name, the timer does not
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ni {INPUT INOUT}} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp $::clock_cell_pattern [$master getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $seen
}
set clock_ports {clk aclk}
set clock_cell_pattern {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)}
set clock_nets [clock_network_nets]
utl::info FLW 148 "[dict size $clock_nets] clock network nets, left as they are."

# The incremental global route starts before any edit: a net that insert_buffer creates before it
# gets no guide, and detailed routing then leaves it open (the channel's first ECO left its three
# new nets so).
route_setup
global_route -start_incremental

set changed_insts {}
set changed_nets {}

# Antenna: a gate that the routed database's check still names over the ratio after the router's
# diode rounds has its cell sized up, when a larger size exists, for the larger gate area (a level
# asks for it with eco_antenna_sizing). The twenty-seventh closure run's router left net9820 at
# 310.46 on Metal2 into wire11951/A (sg13g2_buf_8, gate area 0.7254 um2) after six rounds of
# diodes; sg13g2_buf_16 has 1.4508 um2. The sizing comes before the slew rounds, so that they see
# the larger input: sized after them, wire11951 left its own input net at 1.074 ns of slew.
proc antenna_violators {path} {
  check_antennas -report_file $path
  set found {}
  set pin ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\S} $line]} {
      set pin ""
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        utl::error FLW 177 "A violation without a pin in $path: $line"
      }
      if {$pin ni $found} {
        lappend found $pin
      }
    }
  }
  close $channel
  return $found
}
if {[info exists eco_antenna_sizing] && $eco_antenna_sizing} {
  foreach name [antenna_violators $report_dir/${eco_tag}_antennas_routed.rpt] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::warn FLW 178 "Antenna pin $name is no cell pin; left as it is."
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set larger [larger_size $master]
    if {[dict exists $clock_nets [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]]} {
      utl::warn FLW 179 "Antenna pin $name is on the clock network; left as it is."
      continue
    }
    if {$larger eq ""} {
      utl::warn FLW 180 "Antenna pin $name: $master has no larger size; left as it is."
      continue
    }
    replace_cell [get_cells [$inst getName]] $larger
    utl::info FLW 181 "Sized [$inst getName] from $master to $larger for the antenna ratio at $name."
    lappend changed_insts [$inst getName]
    lappend changed_nets {*}[net_names_of $inst]
  }
}

# the database net that a pin or an input port named in a report stands on
proc input_port_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 1} {
    return [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  }
  set bterm [[ord::get_db_block] findBTerm $pin_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 219 "No pin or port $pin_name."
  }
  return [[$bterm getNet] getName]
}

# Sizing keeps the routed parasitics, so it is timed again after each round. A driver without a
# larger size, or a bank output, is buffered once sizing is done.
set to_buffer [dict create]
set input_port_nets [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set violators [eco_violators]
  utl::info FLW 132 "Round $round: [llength $violators] pins within the margins\
    ($eco_slew_margin% slew, $eco_cap_margin% capacitance)."
  set drivers [dict create]
  foreach item $violators {
    lassign $item pin check value limit
    utl::info FLW 133 [format "%s %s %.4f against %.4f" $pin $check $value $limit]
    set driver [driver_of $pin]
    if {$driver eq ""} {
      if {[info exists eco_buffer_at_input_port] && $eco_buffer_at_input_port} {
        dict set input_port_nets [input_port_net $pin] 1
        continue
      }
      utl::warn FLW 131 "$pin is driven by an input port of the level; left as it is."
      continue
    }
    if {[dict exists $clock_nets [string map {\\ {}} [get_full_name [get_nets -of_objects $driver]]]]} {
      utl::warn FLW 149 "$pin is on the clock network; left as it is."
      continue
    }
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

# A level may give a driver that has no larger size a repeater (eco_repeater_cell). A buffer's
# net with one load besides antenna diodes gets it halfway: the twenty-seventh closure run's nets
# from the spine's east end to the port strip ran about 2.7 mm from an sg13g2_buf_16
# (place7710/A, 1.21 ns of slew at sign-off's slow corner). The repeater goes at half the
# Manhattan length, on the bend whose half point lies on free rows (the fences), else on the one
# that runs along the driver's row first; legalizing takes it to the nearest free site. A logic
# cell's net gets a small buffer beside the driver instead (eco_buffer_cell), which takes all its
# loads: halfway along a22oi_1's 189 um, a repeater of that size left the gate at 1.005 ns of slew
# into the repeater's own input.
proc point_is_free {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 0
      }
    }
  }
  return 1
}
proc eco_repeater {name driver loads} {
  upvar #0 changed_insts changed_insts changed_nets changed_nets
  # every load moves, the diodes too, which guard the load's gate
  set moved [lmap item $loads {lindex $item 1}]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {![string match sg13g2_buf_* $master]} {
    lassign [pin_location $driver] dx dy
    set buffer [insert_one $::eco_buffer_cell $moved [um $dx] [um $dy] eco_buffer eco_net]
    utl::info FLW 187 "Buffered [llength $moved] loads of $name ($master) with [$buffer getName] beside it."
    lappend changed_insts [$buffer getName]
    lappend changed_nets {*}[net_names_of $buffer]
    return
  }
  set real {}
  foreach item $loads {
    if {[get_property [get_cells -of_objects [lindex $item 1]] ref_name] ne "sg13g2_antennanp"} {
      lappend real $item
    }
  }
  if {[llength $real] != 1} {
    utl::warn FLW 185 "$name has no larger size and [llength $real] loads; left as it is."
    return
  }
  lassign [pin_location $driver] dx dy
  lassign [pin_location [lindex $real 0 1]] lx ly
  set half [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2.0}]
  set sx [expr {$lx >= $dx ? 1 : -1}]
  set sy [expr {$ly >= $dy ? 1 : -1}]
  # along the driver's row first, then across; and across first, then along
  set first [expr {$half <= abs($lx - $dx) ? [list [expr {$dx + $sx * $half}] $dy]
    : [list $lx [expr {$dy + $sy * ($half - abs($lx - $dx))}]]}]
  set second [expr {$half <= abs($ly - $dy) ? [list $dx [expr {$dy + $sy * $half}]]
    : [list [expr {$dx + $sx * ($half - abs($ly - $dy))}] $ly]}]
  set point $first
  if {![point_is_free {*}$first] && [point_is_free {*}$second]} {
    set point $second
  }
  lassign $point x y
  set repeater [insert_one $::eco_repeater_cell $moved [um [expr {round($x)}]] [um [expr {round($y)}]] \
    eco_repeater eco_repeater_net]
  utl::info FLW 186 [format "Repeater %s halfway along %s (%.0f um), at (%.0f, %.0f)." [$repeater getName] \
    $name [um [expr {2 * $half}]] [um $x] [um $y]]
  lappend changed_insts [$repeater getName]
  lappend changed_nets {*}[net_names_of $repeater]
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
  # A level may hand all loads of a partition's output to a buffer at its pin (eco_buffer_at_block_pin),
  # so that the partition drives only the stub to it: the partition's view drives like a small
  # buffer, and a nearest load 50 to 160 um away in the band left the nineteenth closure run's
  # u_channel1/bist_fail[2] at 1.140 ns of slew.
  set at_pin [expr {$keep && [info exists eco_buffer_at_block_pin] && $eco_buffer_at_block_pin}]
  if {$at_pin} {
    set keep 0
  }
  # A buffer beside a driver moves the long wire to the buffer: a level may buffer only its bank
  # outputs (eco_buffer_beside_driver 0)
  if {!$keep && !$at_pin && [info exists eco_buffer_beside_driver] && !$eco_buffer_beside_driver} {
    if {[info exists eco_repeater_cell]} {
      eco_repeater $name $driver $loads
      continue
    }
    utl::warn FLW 163 "$name has no larger size and is no bank output; left as it is."
    continue
  }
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
  set buffer [insert_one $eco_buffer_cell $moved [um $x] [um $y] eco_buffer eco_net]
  utl::info FLW 137 "Buffered [llength $moved] of [llength $loads] loads of $name with [$buffer getName]."
  lappend changed_insts [$buffer getName]
  lappend changed_nets {*}[net_names_of $buffer]
}

# A level may buffer an input port's net at the port (eco_buffer_at_input_port) where the port's
# driving cell reaches a load near the slew limit: the buffer goes at the pin and takes every load
# but the diodes beside the pin, so that the port drives only the stub to it.
dict for {net_name unused} $input_port_nets {
  if {[dict exists $clock_nets [string map {\\ {}} $net_name]]} {
    utl::warn FLW 223 "The port net $net_name is on the clock network; left as it is."
    continue
  }
  set net [$block findNet $net_name]
  set bterm ""
  foreach item [$net getBTerms] {
    if {[$item getIoType] eq "INPUT"} {
      set bterm $item
    }
  }
  if {$bterm eq ""} {
    utl::error FLW 220 "The net $net_name has no input port."
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok lx ly
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && $ok
        && abs($lx - $px) + abs($ly - $py) <= [dbu $diode_guard]} {
      continue
    }
    lappend moved [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  if {![llength $moved]} {
    utl::warn FLW 221 "The port [$bterm getName] has no load to buffer; left as it is."
    continue
  }
  set buffer [insert_one $eco_buffer_cell $moved [um $px] [um $py] eco_port_buffer eco_port_net]
  utl::info FLW 222 "Buffered [llength $moved] loads of the port [$bterm getName] with [$buffer getName] at its pin."
  lappend changed_insts [$buffer getName]
  lappend changed_nets {*}[net_names_of $buffer]
}

# Setup: a level may size up the cells of the paths that miss setup by the margin on the routed
# extraction (eco_setup_sizing, eco_setup_margin), with sizing as the only move, so that no cell is
# added and only the sized cells' nets are routed again. The repair's own choice of a larger cell
# of the same function takes a delay cell to a buffer where setup binds; the next round's hold lists
# then time the endpoint again. On a copy of the thirty-second closure run's routed database it
# sized 23 cells (seven of them the flow's sg13g2_dlygate4sd3_1 hold cells, taken to sg13g2_buf_1
# and sg13g2_buf_2) and took setup from -0.689 to -0.111 ns, in one second.
proc eco_setup_sizing_pass {} {
  upvar #0 changed_insts changed_insts changed_nets changed_nets block block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  report_worst_slack -max -digits 3
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
  set sized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 195 "The setup sizing added $name; it may only size."
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      utl::info FLW 196 "Sized $name from [dict get $masters $name] to [[$inst getMaster] getName] for setup."
      lappend changed_insts $name
      lappend changed_nets {*}[net_names_of $inst]
      lappend sized $name
    }
  }
  utl::info FLW 197 "[llength $sized] cells sized for setup."
  report_worst_slack -max -digits 3
  return $sized
}
if {[info exists eco_setup_sizing] && $eco_setup_sizing} {
  eco_setup_sizing_pass
}

# the cells of one delay that bring an endpoint's hold slack to the margin, kept in the caller's
# dict DICT_NAME where they are more than another corner's
proc keep_most_cells {dict_name endpoint hold margin delay} {
  upvar 1 $dict_name counts
  set cells [expr {int(ceil(($margin - $hold) / $delay))}]
  if {![dict exists $counts $endpoint] || $cells > [dict get $counts $endpoint]} {
    dict set counts $endpoint $cells
  }
}

# Hold: each endpoint that the sessions of each corner and mode list (eco_hold_list.tcl) gets a
# chain of delay cells at its pin, as long as the worst corner needs and no longer than setup at the
# slow corner, in every mode, allows. The cells' delays are the kit's at a light load, per corner
# (eco_hold_cell_delay).
if {[info exists eco_hold_cell]} {
  set need [dict create]
  set long_need [dict create]
  set room [dict create]
  foreach corner $eco_hold_corners {
    foreach mode $eco_hold_modes {
      set path $build_dir/${eco_tag}_hold_${corner}_$mode.txt
      if {![file exists $path]} {
        utl::error FLW 153 "No hold list $path."
      }
      set file [open $path]
      set text [string trim [read $file]]
      close $file
      if {$text eq ""} {
        continue
      }
      foreach line [split $text \n] {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
            || ![string is double -strict [lindex $line 2]]} {
          utl::error FLW 154 "Unread line in $path: $line"
        }
        lassign $line name hold setup
        keep_most_cells need $name $hold $eco_hold_margin [dict get $eco_hold_cell_delay $corner]
        if {[info exists eco_hold_long_cell]} {
          keep_most_cells long_need $name $hold $eco_hold_margin [dict get $eco_hold_long_delay $corner]
        }
        if {$corner eq "slow" && (![dict exists $room $name] || $setup < [dict get $room $name])} {
          dict set room $name $setup
        }
      }
    }
  }
  set slow_delay [dict get $eco_hold_cell_delay slow]
  dict for {name cells} $need {
    if {[string first / $name] < 0} {
      utl::warn FLW 159 "$name is a port; no hold cell is put at it."
      continue
    }
    # setup in this session (the flow SDC, both corners) bounds the chain too, for an endpoint that
    # misses hold only at the typical or fast corner
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 156 "No pin $name from the hold list."
    }
    set setup_here [get_property $pin slack_max]
    if {![dict exists $room $name] || $setup_here < [dict get $room $name]} {
      dict set room $name $setup_here
    }
    set master $eco_hold_cell
    set allowed [expr {int(floor(([dict get $room $name] - $eco_hold_setup_margin) / $slow_delay))}]
    # A level may name a longer delay cell (eco_hold_long_cell), taken where fewer of it meet the
    # need than of the short one and setup at the slow corner allows them at the delay it gives
    # there on a light load (eco_hold_long_setup_delay).
    if {[info exists eco_hold_long_cell] && [dict exists $long_need $name]} {
      set long_cells [dict get $long_need $name]
      set long_allowed [expr {int(floor(([dict get $room $name] - $eco_hold_setup_margin) \
        / $eco_hold_long_setup_delay))}]
      if {$long_cells < $cells && $long_cells <= $long_allowed} {
        set master $eco_hold_long_cell
        set cells $long_cells
        set allowed $long_allowed
      }
    }
    if {$allowed < $cells} {
      utl::warn FLW 155 "$name needs $cells hold cells; setup at the slow corner allows $allowed."
      set cells [expr {max($allowed, 0)}]
    }
    lassign [pin_location $pin] x y
    for {set index 0} {$index < $cells} {incr index} {
      set cell [insert_one $master [list $pin] [um $x] [um $y] eco_hold eco_hold_net]
      lappend changed_insts [$cell getName]
      lappend changed_nets {*}[net_names_of $cell]
    }
    utl::info FLW 158 "$cells hold cells ($master) at $name."
  }
}

# A clock gate of the kit's one size that drives its net over the slew margin: a level names the
# gate and a chain of cells (eco_gate_chains), whose last cell takes all the gate's loads and whose
# earlier cells, delay cells, stand in for the delay that the gate's slow edge gave the registers
# below it. The chain is put beside the gate, and only when the report names a pin of its net. It
# comes after the hold cells, whose setup room is read in this session, since the gate's net then
# holds parasitics for pins that are no longer on it.
if {[info exists eco_gate_chains]} {
  set named_nets [dict create]
  foreach item [eco_violators] {
    set driver [driver_of [lindex $item 0]]
    if {$driver ne ""} {
      dict set named_nets [get_full_name [get_nets -of_objects $driver]] [lindex $item 2]
    }
  }
  foreach {gate_name masters} $eco_gate_chains {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      utl::error FLW 191 "No clock gate $gate_name for the ECO's gate chain."
    }
    set out ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out $iterm
      }
    }
    if {$out eq ""} {
      utl::error FLW 192 "The clock gate $gate_name drives no net."
    }
    set out_pin [get_pins $gate_name/[[$out getMTerm] getName]]
    set net_name [get_full_name [get_nets -of_objects $out_pin]]
    if {![dict exists $named_nets $net_name]} {
      utl::info FLW 193 "The net of $gate_name is within the margins; no chain."
      continue
    }
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    lassign [pin_location $out_pin] x y
    set stage [llength $masters]
    foreach master [lreverse $masters] {
      incr stage -1
      set cell [insert_one $master $loads [um $x] [um $y] eco_gate_${stage} eco_gate_${stage}_net]
      [[$cell findITerm X] getNet] setSigType CLOCK
      lappend changed_insts [$cell getName]
      lappend changed_nets {*}[net_names_of $cell]
      set loads [get_pins [$cell getName]/A]
    }
    utl::info FLW 194 [format "%s's net read %.3f ns of slew; chain %s put beside the gate." \
      $gate_name [dict get $named_nets $net_name] $masters]
  }
}
set changed_nets [lsort -unique $changed_nets]

# Diodes ahead of the route: a level may put an antenna diode beside each gate pin of a changed net
# that lies farther than eco_diode_reach um from the net's driver (eco_diode_cell), so that the
# changed nets are routed with their diodes in one pass. On the thirty-fifth closure run's routed
# database the first round routed its 90 cells with 113 other nets rerouted (0.85%) and left 11
# nets over the antenna ratio; the diode rounds after it (five, 59 diodes) took the rerouted nets
# to 714 (5.35%), since each round is a detailed route that rips up neighbours. With 92 diodes put
# ahead at 100 um, 9 nets were left over the ratio, three diode rounds (21 diodes) cleared them,
# and 377 other nets (2.83%) were rerouted.
set diode_spots [dict create]
if {[info exists eco_diode_reach] && [llength $changed_insts]} {
  set reach [dbu $eco_diode_reach]
  set added 0
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      continue
    }
    set guarded {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $eco_diode_cell} {
        lappend guarded [lrange [[$iterm getInst] getLocation] 0 1]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
          || [[$inst getMaster] getName] eq $eco_diode_cell} {
        continue
      }
      lassign [$iterm getAvgXY] ok lx ly
      if {!$ok || abs($lx - $dx) + abs($ly - $dy) <= $reach} {
        continue
      }
      set near 0
      foreach spot $guarded {
        if {abs([lindex $spot 0] - $lx) + abs([lindex $spot 1] - $ly) <= [dbu 10.0]} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set diode [put_diode $eco_diode_cell eco_diode_${eco_tag}_[incr added] $net $lx $ly]
      dict set diode_spots [$diode getName] [list $lx $ly]
      lappend guarded [list $lx $ly]
      lappend changed_insts [$diode getName]
    }
  }
  global_connect
  utl::info FLW 198 "$added antenna diodes put beside the changed nets' far gate pins."
}

# Edge diodes (diodes.tcl) on the changed nets only. Put also where legalizing had taken an earlier
# diode away, 47 of them on the channel's routed layout, they rerouted the port nets beside them,
# and the router left tbl_we and test_mode open at their pins.
if {[llength $changed_insts]} {
  foreach name [place_edge_diodes $eco_tag $changed_nets] {
    set diode [$block findInst $name]
    lappend changed_insts $name
    lappend changed_nets [[[$diode findITerm A] getNet] getName]
    dict set diode_spots $name [lrange [$diode getLocation] 0 1]
  }
  set changed_nets [lsort -unique $changed_nets]
}
set unreadable {}

# A level may bound how far legalizing takes a changed cell (eco_move_limit, um). Where the rows are
# full, the legalizer takes a sized cell to the nearest gap wide enough: on the thirty-fifth closure
# run's top the four rounds took 20 sized cells 100 to 735 um away (place7570 618 um, and its
# path from -0.162 to -1.338 ns), and their nets then ran there and back. A sized cell taken
# farther than the limit gets its former cell and place back, a diode put ahead is taken out, and
# the new cells that stand farther than the limit from every cell they connect are counted. Put
# back without legalizing the others again, a sized cell found its place taken by a new cell (the
# thirty-seventh run's first round, wire11179 33 um away).
proc moved_from {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}
proc eco_keep_in_reach {} {
  upvar #0 changed_insts changed_insts block block
  set limit [dbu $::eco_move_limit]
  # A sized cell taken too far gets its former cell and place, held there, and the other changed
  # cells are legalized again around it; they may be pushed in turn, so this repeats.
  set reverted {}
  for {set pass 1} {1} {incr pass} {
    set far {}
    foreach name $changed_insts {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $::before_place $name] || $inst in $reverted} {
        continue
      }
      lassign [dict get $::before_place $name] x y orient
      if {[moved_from $inst $x $y] > $limit} {
        lappend far $inst
      }
    }
    if {[llength $far] == 0} {
      break
    }
    if {$pass > 5} {
      utl::error FLW 202 "Sized cells still beyond $::eco_move_limit um after five passes:\
        [lmap inst $far {$inst getName}]"
    }
    foreach inst $far {
      set name [$inst getName]
      lassign [dict get $::before_place $name] x y orient
      set master [dict get $::before_master $name]
      utl::info FLW 200 [format "%s (%s) kept as %s: legalizing took it %.0f um away." $name \
        [[$inst getMaster] getName] $master [um [moved_from $inst $x $y]]]
      # the orientation first: setting it keeps the origin, not the corner, and a flipped row
      # would put the cell a row off
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend reverted $inst
    }
    detailed_placement -max_displacement $::legalize_displacement
  }
  foreach inst $reverted {
    $inst setPlacementStatus PLACED
  }
  set ::eco_reverted [lmap inst $reverted {$inst getName}]
  set dropped 0
  foreach name $changed_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $::diode_spots $name]
        && [moved_from $inst {*}[dict get $::diode_spots $name]] > $limit} {
      odb::dbInst_destroy $inst
      set changed_insts [lsearch -all -inline -exact -not $changed_insts $name]
      incr dropped
    }
  }
  utl::info FLW 201 "[llength $reverted] sized cells kept at their former size and place, $dropped\
    diodes put ahead taken out, beyond $::eco_move_limit um."

  # new cells far from all they connect
  set far 0
  set worst 0
  foreach name $changed_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $::before_place $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set distance [moved_from [$other getInst] $x $y]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest ne "" && $nearest > $limit} {
      incr far
      set worst [expr {max($worst, $nearest)}]
    }
  }
  utl::info FLW 203 [format "%d new cells stand over %s um from every cell they connect (worst %.0f um)." \
    $far $::eco_move_limit [um $worst]]
}

if {[llength $changed_insts] == 0} {
  utl::info FLW 141 "No change on the routed database."
  global_route -end_incremental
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
  if {[info exists eco_move_limit]} {
    eco_keep_in_reach
    # A cell that the setup sizing sized and legalizing took too far keeps its former size, and its
    # path may still miss where the rows beside it are full. The sizing then runs again with the
    # kept cells held, so that it sizes other cells of the path; only the cells it sizes then move.
    set held {}
    for {set pass 1} {[info exists eco_setup_sizing] && $eco_setup_sizing && [llength $eco_reverted]
        && $pass <= 3} {incr pass} {
      set held [lsort -unique [concat $held $eco_reverted]]
      set_dont_touch [get_cells $held]
      utl::info FLW 217 "Setup sizing again ($pass) with [llength $held] cells held at their size: $held"
      set sized [eco_setup_sizing_pass]
      unset_dont_touch [get_cells $held]
      if {![llength $sized]} {
        break
      }
      foreach name $sized {
        [$block findInst $name] setPlacementStatus PLACED
      }
      set others {}
      foreach inst [$block getInsts] {
        if {[$inst getName] ni $sized && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend others $inst
        }
      }
      detailed_placement -max_displacement $legalize_displacement
      eco_keep_in_reach
      foreach inst $others {
        $inst setPlacementStatus PLACED
      }
    }
  }
  # Edge diodes again, at the places that legalizing gave the changed cells: a diode put ahead that
  # legalizing took beyond the move limit was taken out, and a cell that legalizing took away from
  # its diode left that diode behind. These stay where legalizing puts them; only they move.
  set late [place_edge_diodes ${eco_tag}_late $changed_nets]
  if {[llength $late]} {
    set others {}
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $late && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend others $inst
      }
    }
    detailed_placement -max_displacement $legalize_displacement
    foreach inst $others {
      $inst setPlacementStatus PLACED
    }
    lappend changed_insts {*}$late
    foreach name $late {
      set diode [$block findInst $name]
      lassign [$diode getLocation] x y
      utl::info FLW 218 [format "%s on %s at (%.2f, %.2f)." $name \
        [[[$diode findITerm A] getNet] getName] [um $x] [um $y]]
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the changed nets are routed again, no other
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # a level may leave the changed nets' overflow to the detailed router (eco_route_args)
  if {![info exists eco_route_args]} {
    set eco_route_args {}
  }
  global_route -end_incremental {*}$eco_route_args

  # Wires that an extraction in the same session had rewritten held short diagonal jogs at the
  # bank pins, which the router refuses (DRT-1010). The extraction now runs in a session of its
  # own; should the router still refuse a wire, that net is routed again too.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${eco_tag}_eco_drc.rpt -droute_end_iter 64 \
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
    global_route -end_incremental {*}$eco_route_args
    utl::info FLW 144 "Attempt $attempt: [llength [lsort -unique $nets]] nets with wires the router cannot read are routed again."
  }
  set unreadable [lsort -unique $unreadable]
  # The diodes that antenna repair adds are cells of the ECO, and the nets they join are changed
  # nets: the eighteenth closure run's ECO left 33 out of its report, and the wire check failed it.
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  # Up to six rounds of diodes, as after detailed routing (route.tcl): the fourth round on the
  # recorded top layout left ch_bist_addr[23] at 409 on Metal2 into hold11404/A after its third,
  # with one more diode in each of the second and third.
  # The diodes' incremental route leaves its overflow to the detailed router as the ECO's own route
  # does (eco_route_args): without it the thirty-fourth run's first round put 83 diodes and the
  # router then stopped (DRT-0352, the guides marked congested).
  set antenna_args [expr {"-allow_congestion" in $eco_route_args ? "-allow_congestion" : ""}]
  set rounds 0
  while {[check_antennas] && $rounds < 6} {
    repair_antennas -ratio_margin 30 {*}$antenna_args
    detailed_route -output_drc $report_dir/${eco_tag}_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    incr rounds
  }
  # Port nets that the route left without their port are routed again, whole. On a channel layout
  # the route of two port nets beside tbl_we and test_mode kept only the neighbours' pieces beyond a
  # diode's pin, with no wire at either port.
  set lost [nets_off_their_ports]
  if {[llength $lost]} {
    utl::info FLW 212 "[llength $lost] port nets lost their port in the route, routed again: $lost"
    global_route -start_incremental
    foreach name $lost {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed_nets $name
    }
    global_route -end_incremental {*}$eco_route_args
    detailed_route -output_drc $report_dir/${eco_tag}_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    set lost [nets_off_their_ports]
    if {[llength $lost]} {
      utl::error FLW 213 "Port nets still without their port after a second route: $lost"
    }
  }
  check_antennas -report_file $report_dir/${eco_tag}_eco_antennas.rpt
  set diodes 0
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      lappend changed_insts [$inst getName]
      lappend changed_nets {*}[net_names_of $inst]
      incr diodes
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  utl::info FLW 164 "$diodes antenna diodes added by the ECO's routing."

  # every changed net with more than one pin has a wire again
  set unrouted {}
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 146 "Changed nets left without a wire: $unrouted"
  }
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
# one name a line, as the DEF spells it, for the wire comparison
set report [open $report_dir/${eco_tag}_eco.rpt w]
foreach {title names} [list changed_cells $changed_insts changed_nets $changed_nets \
    moved_cells $moved_cells unreadable_nets_rerouted $unreadable] {
  puts $report "$title [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
utl::info FLW 138 "ECO: [llength $changed_insts] cells and [llength $changed_nets] nets changed,\
  [llength $moved_cells] other cells moved."
if {[llength $moved_cells]} {
  utl::error FLW 139 "Cells outside the ECO moved: [lrange $moved_cells 0 9]"
}

# the figures after the ECO are read from the final extraction (finish.tcl)
set eco_applied 1
