read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_BANK_LIB)

# the channel netlist stands for every copy, so the top links flat through all four
read_verilog $::env(POWER_CHANNEL_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design ramus_sfc
read_sdc $::env(POWER_SDC)

set parasitics none
if {$::env(POWER_TOP_SPEF) ne ""} {
  foreach channel [get_cells u_channel*] {
    read_spef -path [get_full_name $channel] $::env(POWER_CHANNEL_SPEF)
  }
  read_spef $::env(POWER_TOP_SPEF)
  set parasitics extracted
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# clock pins reached from a driver through buffers, inverters and, when asked, clock gates
proc clock_tree {drivers through_gates} {
  set pins {}
  set cells {}
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      lappend pins $driver
      foreach load [get_fanout -from $driver -flat -pin_levels 1] {
        # the fanout starts with the driver, which is a port at the root
        if {[get_property $load is_port] || [get_property $load direction] ne "input"} {
          continue
        }
        lappend pins $load
        set cell [get_cells -of_objects $load]
        set gate [expr {$through_gates && [get_property $cell is_clock_gate]
                        && [get_property $load lib_pin_name] eq "CLK"}]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || $gate} {
          lappend cells $cell
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return [list $pins $cells]
}

# clock gates by kind, checked against the design's count of each
set gates [dict create channel {} top {} lane {} update {} register {}]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  if {[regexp {^u_clock_reset\.g_channel_gate\[\d\]\.u_gate\.u_icg$} $name]} {
    dict lappend gates channel $gate
  } elseif {$name eq "u_clock_reset.u_top_gate.u_icg"} {
    dict lappend gates top $gate
  } elseif {[regexp {/u_ctrl\.g_lane_gate\[\d\]\.u_lane_gate\.u_icg$} $name]} {
    dict lappend gates lane $gate
  } elseif {[regexp {/u_ctrl\.u_update_gate\.u_icg$} $name]} {
    dict lappend gates update $gate
  } else {
    dict lappend gates register $gate
  }
}
foreach {kind count} {channel 4 top 1 lane 16 update 4} {
  if {[llength [dict get $gates $kind]] != $count} {
    error "[llength [dict get $gates $kind]] $kind clock gates, not $count"
  }
}

# One saving is taken out of the activities: the clock below one kind of gate follows the gate's
# own input clock as simulated (all_gates: every gated pin runs on every edge of clk), or the banks'
# port enables are held high. Everything else keeps its simulated activity.
set scenario [expr {[info exists ::env(POWER_SCENARIO)] ? $::env(POWER_SCENARIO) : ""}]
if {$scenario eq "all_gates"} {
  set drivers [get_pins -of_objects [concat {*}[dict values $gates]] -filter "direction == output"]
  set pins [lindex [clock_tree $drivers 1] 0]
  set_power_activity -pins $pins -activity 2 -duty 0.5 -clock [get_clocks clk]
  puts "scenario $scenario: [llength $pins] clock pins below [llength $drivers] gates run on every edge"
} elseif {[string match "*_gates" $scenario]} {
  set kind [string range $scenario 0 end-6]
  if {![dict exists $gates $kind]} {
    error "no clock gates of kind $kind"
  }
  set count 0
  foreach gate [dict get $gates $kind] {
    set density ""
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lassign [get_property $pin activity] density duty
      }
    }
    if {$density eq ""} {
      error "no clock pin on [get_full_name $gate]"
    }
    set pins [lindex [clock_tree [get_pins -of_objects $gate -filter "direction == output"] 0] 0]
    # the density option counts transitions per ns
    set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
    incr count [llength $pins]
  }
  puts "scenario $scenario: $count clock pins below [llength [dict get $gates $kind]] gates follow the gates' inputs"
} elseif {$scenario eq "enables_held"} {
  set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
  set pins {}
  foreach pin [get_pins -of_objects $banks] {
    if {[get_property $pin lib_pin_name] in {A_MEN B_MEN B_REN}} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 3 * [llength $banks] || [llength $banks] != 16} {
    error "[llength $pins] enable pins on [llength $banks] banks"
  }
  set_power_activity -pins $pins -activity 0 -duty 1 -clock [get_clocks clk]
  puts "scenario $scenario: [llength $pins] enable pins held high"
} elseif {$scenario ne ""} {
  error "unknown scenario $scenario"
}

proc capture {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

# pins by origin of their activity
set activity [capture report_activity_annotation]
puts $activity
set pins 0
set annotated 0
foreach line [split $activity "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      incr annotated $count
    }
  }
}

# drivers without parasitics, against every driving pin; the channels' output ports add a few
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
incr drivers [llength [all_inputs]]
set unannotated_drivers $drivers
if {$parasitics ne "none"} {
  set parasitic_text [capture report_parasitic_annotation]
  puts $parasitic_text
  if {![regexp {Found (\d+) unannotated drivers} $parasitic_text -> unannotated_drivers]} {
    error "no count in the parasitic annotation report"
  }
}

set power_text [capture {report_power -digits 6}]
puts $power_text
set groups {}
foreach line [split $power_text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
         $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    error "no $group row in the power report"
  }
}

set out [open $::env(POWER_REPORT) w]
puts $out "workload $::env(POWER_WORKLOAD)"
puts $out "parasitics $parasitics"
puts $out "pins $pins"
puts $out "annotated_pins $annotated"
puts $out "drivers $drivers"
puts $out [format "parasitic_coverage %.6f" [expr {1.0 - double($unannotated_drivers) / $drivers}]]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  lassign [dict get $groups $group] internal switching leakage total
  set name [string tolower $group]
  if {$group eq "Total"} {
    puts $out [format "internal_mw %.6f" [expr {$internal * 1e3}]]
    puts $out [format "switching_mw %.6f" [expr {$switching * 1e3}]]
    puts $out [format "leakage_mw %.6f" [expr {$leakage * 1e3}]]
  }
  puts $out [format "%s_mw %.6f" $name [expr {$total * 1e3}]]
}
close $out

# every leaf cell with its power and whether it is part of the clock network
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set clock_cells [dict create]
  foreach cell [lindex [clock_tree [get_ports {clk aclk}] 1] 1] {
    dict set clock_cells [get_full_name $cell] 1
  }
  set scene [sta::cmd_scene]
  set out [open $::env(POWER_INSTANCES) w]
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
    set name [get_full_name $cell]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $out [format "%s\t%s\t%d\t%.6e\t%.6e\t%.6e" $name [get_property $cell ref_name] \
      [dict exists $clock_cells $name] $internal $switching $leakage]
  }
  close $out
}
