# The top's tree to the latency of the tree plan (the specification's clock tree table). The builder
# balances each gated branch on its own, and the second pass left the top's registers from 3.5 to
# 5.4 ns at the slow corner, against 4.6 to 4.8 ns for the partitions' inner registers; the early
# ones fail hold into the partitions and the scan links. Here every subtree of the built tree whose
# registers all arrive early is delayed at its root, as high in the tree as the latest register
# below allows, by a chain of delay cells and one buffer of the driver's size. Partition clock pins
# count at their arrival plus the insertion delay of the partition's view, and the enable registers
# of the root gates, which stay on their early branch, count as late, so that nothing above them is
# delayed.

# clock_chain builds the chains
source flow/lib/balance.tcl

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# the partition view's insertion delay at the slow corner, from its Liberty
proc view_insertion_delay {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach {match value} [regexp -all -inline \
      {timing_type : max_clock_tree_path;[^\}]*?values\("([-\d.]+)"\)} $text] {
    lappend delays $value
  }
  if {[llength $delays] == 0} {
    utl::error FLW 150 "No max_clock_tree_path in $lib_file."
  }
  return [tcl::mathfunc::max {*}$delays]
}

# the loads of a clock net: {sink iterm} for a register or partition, {net child} through a buffer,
# an inverter or a clock gate
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set output ""
    if {[$master isBlock]} {
      lappend loads [list sink $iterm]
      continue
    }
    if {[regexp {^sg13g2_buf_} [$master getName]] && $pin eq "A"} {
      set output X
    } elseif {[regexp {^sg13g2_inv_} [$master getName]] && $pin eq "A"} {
      set output Y
    } elseif {[regexp {lgcp} [$master getName]] && $pin eq "CLK"} {
      set output GCLK
    }
    if {$output ne ""} {
      set child [[$inst findITerm $output] getNet]
      if {$child ne "NULL"} {
        lappend loads [list net $child]
      }
    } elseif {$pin in {CLK GATE_N}} {
      lappend loads [list sink $iterm]
    }
  }
  return $loads
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 157 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# effective arrivals of every register and partition below each net, by net name
proc tree_arrivals {net target tolerance view_delay early_patterns} {
  global tree_sinks tree_children tree_direct
  set name [$net getName]
  if {[info exists tree_sinks($name)]} {
    return $tree_sinks($name)
  }
  set arrivals {}
  set children {}
  set direct {}
  foreach load [tree_loads $net] {
    lassign $load kind item
    if {$kind eq "net"} {
      lappend children $item
      lappend arrivals {*}[tree_arrivals $item $target $tolerance $view_delay $early_patterns]
      continue
    }
    set inst [$item getInst]
    set arrival [pin_arrival $item]
    if {$arrival eq ""} {
      continue
    }
    set movable 1
    if {[[$inst getMaster] isBlock]} {
      set arrival [expr {$arrival + $view_delay}]
      set movable 0
    }
    foreach pattern $early_patterns {
      if {[regexp $pattern [$inst getName]]} {
        set arrival [expr {$target + $tolerance}]
        set movable 0
      }
    }
    lappend arrivals $arrival
    if {$movable} {
      lappend direct [list $item $arrival]
    }
  }
  set tree_sinks($name) $arrivals
  set tree_children($name) $children
  set tree_direct($name) $direct
  return $arrivals
}

# the delay that brings registers of these arrivals, already delayed by shift, towards the target
# without taking the latest past the tolerance
proc pad_delay {arrivals shift target tolerance} {
  if {[llength $arrivals] == 0} {
    return 0.0
  }
  set mean [expr {[mean_of $arrivals] + $shift}]
  set latest [expr {[tcl::mathfunc::max {*}$arrivals] + $shift}]
  return [expr {min($target - $mean, $target + $tolerance - $latest)}]
}

# the delay each net's subtree takes, top down, as {net delay loads} triples; loads is empty for
# all of the net's loads
proc tree_pads {net shift target tolerance} {
  global tree_sinks tree_children tree_direct
  set name [$net getName]
  set pads {}
  set delay [pad_delay $tree_sinks($name) $shift $target $tolerance]
  if {$delay > $tolerance} {
    lappend pads [list $net $delay {}]
    set shift [expr {$shift + $delay}]
  } elseif {[llength $tree_direct($name)] > 0 && [llength $tree_children($name)] > 0} {
    # registers on the net itself, beside later branches, are delayed on their own
    set delay [pad_delay [lmap item $tree_direct($name) {lindex $item 1}] $shift $target $tolerance]
    if {$delay > $tolerance} {
      lappend pads [list $net $delay [lmap item $tree_direct($name) {lindex $item 0}]]
    }
  }
  foreach child $tree_children($name) {
    lappend pads {*}[tree_pads $child $shift $target $tolerance]
  }
  return $pads
}

# a chain of delay cells and a buffer between a net's driver and all its loads
proc insert_tree_pad {net delay index {moved {}}} {
  global tree_pad_cells tree_pad_stage_delays tree_pad_buffer tree_pad_buffer_delay
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 151 "[$net getName] has no driving cell; not delayed."
    return 0
  }
  set driver_master [[$driver getInst] getMaster]
  set buffer_master $tree_pad_buffer
  if {[regexp {^sg13g2_buf_} [$driver_master getName]]} {
    set buffer_master [$driver_master getName]
  }
  # the largest stages first, after the buffer's own delay
  set left [expr {$delay - $tree_pad_buffer_delay}]
  set stages {}
  foreach cell $tree_pad_cells stage $tree_pad_stage_delays {
    while {$left >= 0.75 * $stage} {
      lappend stages $cell
      set left [expr {$left - $stage}]
    }
  }
  lassign [$driver getAvgXY] ok x y
  if {!$ok} {
    lassign [[$driver getInst] getLocation] x y
  }
  # Registers taken off a net beside its later branches get their chain among them: placed at the
  # driver, tree_pad_9_0 of the nineteenth closure run drove two of g_channel[2]'s sample registers
  # 700 to 800 um away, and their clock slew read 165.5 ps at the typical corner (limit 150).
  if {[llength $moved] > 0} {
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [$iterm getAvgXY] ok load_x load_y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] load_x load_y
      }
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set x [expr {round($sum_x / double([llength $moved]))}]
    set y [expr {round($sum_y / double([llength $moved]))}]
  }
  set loads $moved
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set masters [concat $stages [list $buffer_master]]
  clock_chain $net $masters $x $y tree_pad_$index $loads
  return [llength $masters]
}

proc pad_clock_tree {clock_port target tolerance view_delay early_patterns} {
  global tree_sinks tree_children tree_direct
  array unset tree_sinks
  array unset tree_children
  array unset tree_direct
  set root [[[ord::get_db_block] findBTerm $clock_port] getNet]
  tree_arrivals $root $target $tolerance $view_delay $early_patterns
  set pads [tree_pads $root 0.0 $target $tolerance]
  set cells 0
  set index [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] tree_pad_*_0]]
  foreach pad $pads {
    lassign $pad net delay moved
    set added [insert_tree_pad $net $delay $index $moved]
    set what [expr {[llength $moved] ? "[llength $moved] registers of [$net getName]" : [$net getName]}]
    utl::info FLW 152 [format "%s delayed by %.3f ns with %d cells." $what $delay $added]
    incr cells $added
    incr index
  }
  utl::info FLW 153 "[llength $pads] subtrees of $clock_port delayed towards [format %.3f $target] ns,\
    $cells cells."
  return [llength $pads]
}

# mean, earliest and latest arrival by kind of sink, for the run's record
proc report_tree_arrivals {clock_port view_delay early_patterns} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set group registers
    if {[[$inst getMaster] isBlock]} {
      set group "partition inner registers"
      set arrival [expr {$arrival + $view_delay}]
    }
    foreach pattern $early_patterns {
      if {[regexp $pattern [$inst getName]]} {
        set group "early enable registers"
      }
    }
    dict lappend groups $group $arrival
  }
  dict for {group values} $groups {
    utl::info FLW 154 [format "%s %s: %d sinks, %.3f to %.3f ns, mean %.3f ns." $clock_port $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [mean_of $values]]
  }
}

# the registers later than the target by more than the margin, the latest first
proc report_late_sinks {clock_port target margin} {
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > $target + $margin} {
      lappend late [list $arrival [get_full_name $pin]]
    }
  }
  set late [lsort -real -decreasing -index 0 $late]
  utl::info FLW 158 [format "%d registers of %s later than %.3f ns:%s" [llength $late] $clock_port \
    [expr {$target + $margin}] [join [lmap item [lrange $late 0 9] {format " %s %.3f" [lindex $item 1] [lindex $item 0]}] ,]]
}
