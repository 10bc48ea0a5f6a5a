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
