# usage: FLAT_MODE=func FLAT_CORNER=slow sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl
# scripts/flat_timing.sh runs every mode and corner, each in a session of its own.

package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out_dir [setting FLAT_OUT build/flat]
set top_netlist [setting FLAT_TOP_NETLIST build/ramus_sfc/6_final.v]
set channel_netlist [setting FLAT_CHANNEL_NETLIST build/sfc_channel/6_final.v]
set top_spef [string map [list "{corner}" $corner] \
  [setting FLAT_TOP_SPEF "build/ramus_sfc/6_final_{corner}.spef"]]
set channel_spef [string map [list "{corner}" $corner] \
  [setting FLAT_CHANNEL_SPEF "build/sfc_channel/6_final_{corner}.spef"]]
set signoff_report [setting FLAT_SIGNOFF_REPORT build/signoff/ramus_sfc/report.json]
set path_count [setting FLAT_PATHS 3]
set with_spef [expr {[setting FLAT_NO_SPEF 0] eq "0"}]

set top ramus_sfc
set channel_master sfc_channel
set channels {u_channel0 u_channel1 u_channel2 u_channel3}
# The block is timed flat against its interface as handed off: the mode's SDC as read on the top's
# final layout (make handoff), whose port delays each count from a named register of the top, as the
# top's sign-off counts them. The mode SDC itself, read flat, counts them from the register nearest
# the mean arrival of every register, the partitions' inner ones included: 3.909 ns at the slow
# corner on the twenty-seventh closure run, where the top's own registers average 4.604 ns, and its
# inputs then read hold -0.187 ns against the top's sign-off's +0.073 ns. The exceptions differ in
# one place: the hand-off SDC names the reset bounds' endpoints by the top's pins, so the partitions'
# inner registers, which the mode SDC's all_registers adds when read flat, are timed from the reset
# ports as ordinary paths. With test_mode low the resets reach only the synchronizers.
set sdc [string map [list "{mode}" $mode] [setting FLAT_SDC "build/handoff/${top}/${top}_{mode}.sdc"]]

set name ${mode}_$corner
set report $out_dir/$name.rpt
set summary $out_dir/$name.summary
file mkdir $out_dir
file delete -force $report $summary

set failed {}
set figures [dict create]

proc say {text} {
  puts $text
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc result {ok name detail} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok && $name ni $::failed} {
    lappend ::failed $name
  }
  say [format "%s %-20s %s" $word $name $detail]
}

proc stop {name detail} {
  result 0 $name $detail
  return -code error -errorcode FLAT_STOP $detail
}

proc ns {seconds} {
  return [format "%.3f" [sta::time_sta_ui $seconds]]
}

# Run a script in the caller's frame with the timer's messages captured. Returns the messages
# that are warnings or errors and match none of the allowed patterns, plus a Tcl error if any.
proc captured {script {allowed {}}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set bad {}
  foreach line [split $text "\n"] {
    if {![regexp {^(Warning|Error)} $line]} continue
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      lappend bad $line
    }
  }
  if {$code == 1} {
    lappend bad [expr {[string match "Error*" $message] ? $message : "Error: $message"}]
  }
  return $bad
}

proc first_lines {lines {count 5}} {
  set shown [join [lrange $lines 0 [expr {$count - 1}]] "; "]
  if {[llength $lines] > $count} {
    append shown "; and [expr {[llength $lines] - $count}] more"
  }
  return $shown
}

# leaf pins beside the channel that drive or load one of its boundary pins
proc outside_connections {pin channel} {
  set drivers 0
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || [string match "$channel/*" [get_full_name $other]]} continue
    if {[$other is_driver]} {
      incr drivers
    }
    if {[$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return [list $drivers $loads]
}

# {worst total count} of the endpoints' worst paths, or {} when nothing is timed
proc slack_of {min_max args} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set worst [[lindex $ends 0] slack]
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0 {*}$args] {
    if {[$end slack] < 0} {
      set total [expr {$total + [$end slack]}]
      incr count
    }
  }
  return [list [ns $worst] [ns $total] $count]
}

proc slack_text {figures} {
  if {![llength $figures]} {
    return [format "%10s %12s %7s" - - -]
  }
  return [format "%10s %12s %7s" {*}$figures]
}

proc signoff_figure {key} {
  if {![file exists $::signoff_report]} {
    return "no sign-off report"
  }
  if {[catch {
    set channel [open $::signoff_report]
    set data [json::json2dict [read $channel]]
    close $channel
  } message]} {
    return "sign-off report unreadable ($message)"
  }
  if {![dict exists $data figures $key]} {
    return "$key not in sign-off report"
  }
  set value [dict get $data figures $key]
  set note ""
  if {[file mtime $::signoff_report] < [file mtime $::top_netlist]} {
    set note " (report older than the netlist)"
  }
  return [format "%.3f ns%s" $value $note]
}

proc run {} {
  global mode corner top channel_master channels sdc with_spef figures path_count
  global top_netlist channel_netlist top_spef channel_spef

  say "flat timing of $top, mode $mode, corner $corner"
  say "netlists: $top_netlist $channel_netlist"
  if {$with_spef} {
    say "parasitics: $top_spef, and $channel_spef for each of $channels"
  } else {
    say "parasitics: none, FLAT_NO_SPEF is set, so these figures are not sign-off figures"
  }
  say ""

  # inputs
  foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
      stop inputs "$variable is not set"
    }
  }
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
  set libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
  set libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]
  set libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib]
  if {![info exists libs($corner)]} {
    stop inputs "no Liberty for corner $corner"
  }
  set needed [concat $libs($corner) [list $channel_netlist $top_netlist $sdc]]
  if {$with_spef} {
    lappend needed $top_spef $channel_spef
  }
  set missing [lmap file $needed {expr {[file exists $file] ? [continue] : $file}}]
  if {[llength $missing]} {
    result 0 inputs "missing [join $missing {, }]"
  } else {
    result 1 inputs "[llength $needed] files"
  }
  if {[llength [lsearch -all -inline -not -regexp $missing {\.spef$}]]} {
    return -code error -errorcode FLAT_STOP "missing inputs"
  }

  define_corners $corner
  set bad [captured {
    foreach lib $libs($corner) {
      read_liberty $lib
    }
  }]
  if {[llength $bad]} {
    stop liberty [first_lines $bad]
  }
  result 1 liberty [join [lmap lib $libs($corner) {file tail $lib}] ", "]

  set bad [captured {
    read_verilog $channel_netlist
    read_verilog $top_netlist
    link_design $top
  }]
  if {[catch {current_design}]} {
    lappend bad "no design linked"
  }
  if {[llength $bad]} {
    stop link [first_lines $bad]
  }
  result 1 link "[llength [get_cells -hierarchical *]] leaf and hierarchical instances"

  # channel instances and their boundary pins
  set open_pins {}
  foreach channel $channels {
    set cell [get_cells -quiet $channel]
    if {![llength $cell] || [get_property $cell ref_name] ne $channel_master} {
      lappend open_pins "$channel is no instance of $channel_master"
      continue
    }
    foreach pin [get_pins $channel/*] {
      lassign [outside_connections $pin $channel] drivers loads
      set direction [get_property $pin direction]
      if {($direction eq "input" && $drivers == 0) || ($direction eq "output" && $loads == 0)} {
        lappend open_pins "[get_full_name $pin] ($direction)"
      }
    }
  }
  result [expr {![llength $open_pins]}] channel_pins \
    [expr {[llength $open_pins] ? "unconnected: [first_lines $open_pins 8]" : "$channels connected on every pin"}]

  # constraints, with clocks propagated as after the tree
  set ::clock_tree_built 1
  set channel_names [join $channels |]
  set hierarchy_warning "^Warning 1551: .*'($channel_names)/\[^/'\]+' is not a valid endpoint\\.\$"
  set bad [captured {read_sdc $sdc} [list $hierarchy_warning]]
  if {[llength $bad]} {
    result 0 sdc [first_lines $bad]
  } else {
    result 1 sdc $sdc
  }
  set ideal [lmap clock [all_clocks] {expr {[$clock is_propagated] ? [continue] : [get_name $clock]}}]
  if {![llength [all_clocks]] || [llength $ideal]} {
    result 0 clocks "ideal: $ideal"
  } else {
    result 1 clocks "[lmap clock [all_clocks] {get_name $clock}] propagated"
  }

  # parasitics
  if {$with_spef && (![file exists $top_spef] || ![file exists $channel_spef])} {
    result 0 spef "not read, a file is missing"
  } elseif {$with_spef} {
    set bad [captured {
      read_spef $top_spef
      foreach channel $channels {
        read_spef -path $channel $channel_spef
      }
    }]
    result [expr {![llength $bad]}] spef \
      [expr {[llength $bad] ? [first_lines $bad] : "top once, channel [llength $channels] times"}]

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      result 0 annotation "report_parasitic_annotation gave no counts"
    } else {
      set names [lmap line [split $text "\n"] {
        expr {[regexp {^ (\S+)} $line -> pin] ? $pin : [continue]}
      }]
      # a driver that reaches no load has no wire and no parasitics to annotate (unread input
      # ports, the tree builder's dummy loads)
      set loaded {}
      foreach name $names {
        set objects [get_pins -quiet $name]
        if {[llength $objects] > 0} {
          set nets [get_nets -quiet -of_objects $objects]
        } else {
          set objects [get_ports -quiet $name]
          set nets [get_nets -quiet $name]
        }
        set loads 0
        foreach net $nets {
          incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {[llength $objects] == 0 || $loads > 0} {
          lappend loaded $name
        }
      }
      set open [expr {[llength $names] - [llength $loaded]}]
      result [expr {[llength $loaded] == 0 && $partial == 0}] annotation \
        "[llength $loaded] unannotated drivers with loads ($open without loads left out) and $partial partially annotated [first_lines $loaded 8]"
    }
  }

  # clocking of every register
  sta::redirect_string_begin
  check_setup -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  result [expr {$text eq ""}] clocking [expr {$text eq "" ? "every register clocked, no loops" : [first_lines [split $text "\n"] 8]}]

  # slack by path group
  say ""
  say [format "%-16s %10s %12s %7s %10s %12s %7s" group setup_wns setup_tns failing hold_wns hold_tns failing]
  set worst(max) {}
  set worst(min) {}
  set total(max) 0.0
  set total(min) 0.0
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set line [format "%-16s" $group]
    foreach min_max {max min} {
      set figures_of [slack_of $min_max -path_group [list $group]]
      append line " " [slack_text $figures_of]
      if {[llength $figures_of]} {
        lassign $figures_of wns tns
        if {$worst($min_max) eq "" || $wns < $worst($min_max)} {
          set worst($min_max) $wns
        }
        set total($min_max) [expr {$total($min_max) + $tns}]
      }
    }
    say $line
  }
  dict set figures setup_wns $worst(max)
  dict set figures setup_tns [format "%.3f" $total(max)]
  dict set figures hold_wns $worst(min)
  dict set figures hold_tns [format "%.3f" $total(min)]

  # paths that cross a channel boundary, which the top's own sign-off sees only through the view
  say ""
  say [format "%-16s %10s %12s %7s %10s %12s %7s" boundary setup_wns setup_tns failing hold_wns hold_tns failing]
  set boundary_pins [get_pins [lmap channel $channels {string cat $channel /*}]]
  foreach {label pins} [concat [list all $boundary_pins] \
      [concat {*}[lmap channel $channels {list $channel [get_pins $channel/*]}]]] {
    set line [format "%-16s" $label]
    foreach min_max {max min} {
      set figures_of [slack_of $min_max -through $pins]
      append line " " [slack_text $figures_of]
      if {$label eq "all"} {
        dict set figures boundary_[expr {$min_max eq "max" ? "setup" : "hold"}]_wns \
          [expr {[llength $figures_of] ? [lindex $figures_of 0] : ""}]
      }
    }
    say $line
  }

  # beside the top's own sign-off, which times the channels by their Liberty view
  say ""
  foreach check {setup hold} {
    set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set theirs [signoff_figure ${check}_slack_${mode}_${corner_name}_ns]
    dict set figures signoff_$check [expr {[string is double -strict [lindex $theirs 0]] ? [lindex $theirs 0] : "none"}]
    say [format "%-6s flat %s ns, boundary %s ns, top sign-off %s" $check \
      [dict get $figures ${check}_wns] [dict get $figures boundary_${check}_wns] $theirs]
  }
  foreach {check wns} {setup setup_wns hold hold_wns boundary_setup boundary_setup_wns boundary_hold boundary_hold_wns} {
    set value [dict get $figures $wns]
    if {$value ne "" && $value < 0} {
      result 0 slack "$check [dict get $figures $wns] ns"
    }
  }
  if {"slack" ni $::failed} {
    result 1 slack "no negative setup or hold slack"
  }

  # worst paths
  set fields {slew capacitance fanout input_pin}
  say "\nworst setup paths of each group"
  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields $fields -digits 3 >> $::report
  say "\nworst hold paths of each group"
  report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
    -fields $fields -digits 3 >> $::report
  say "\nworst setup paths across a channel boundary"
  report_checks -path_delay max -through $boundary_pins -group_path_count $path_count \
    -format full_clock_expanded -fields $fields -digits 3 >> $::report
  say "\nworst hold paths across a channel boundary"
  report_checks -path_delay min -through $boundary_pins -group_path_count $path_count \
    -format full_clock_expanded -fields $fields -digits 3 >> $::report
}

set start [clock seconds]
if {[catch {run} message options] && [dict get $options -errorcode] ne "FLAT_STOP"} {
  result 0 session "stopped on an error: $message"
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set line "$mode $corner $verdict"
foreach key {setup_wns setup_tns signoff_setup hold_wns hold_tns signoff_hold boundary_setup_wns boundary_hold_wns} {
  set value -
  if {[dict exists $figures $key] && [dict get $figures $key] ne ""} {
    set value [dict get $figures $key]
  }
  append line " $key=$value"
}
append line " parasitics=[expr {$with_spef ? "spef" : "none"}]"
if {[llength $failed]} {
  append line " failed=[join $failed ,]"
}
append line " seconds=[expr {[clock seconds] - $start}]"
set channel [open $summary w]
puts $channel $line
close $channel
say ""
if {!$with_spef} {
  say "NOTE no parasitics were read, so this is a development result and no sign-off figure"
}
say "$verdict $mode $corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
