source flow/lib/common.tcl
source flow/$block/clock.tcl

set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {![file exists $build_dir/$stage.odb]} {
  puts "FAIL database $build_dir/$stage.odb is missing"
  exit 1
}
load_stage $stage

set verdicts {}
proc verdict {rule ok detail} {
  global verdicts
  set word [expr {$ok ? "PASS" : "FAIL"}]
  lappend verdicts "$word $rule $detail"
  puts "$word $rule $detail"
}

# sdc, with every name that matches nothing caught
utl::teeStringBegin
read_constraints $sdc_func
set sdc_log [utl::teeStringEnd]
set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_log]
verdict sdc_matches [expr {[llength $misses] == 0}] "[llength $misses] names match nothing in [file tail $sdc_func]"
foreach miss $misses {
  puts "  $miss"
}

estimate_parasitics -placement

# constrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
set setup_file [open $report_dir/${stage}_check_setup.rpt w]
puts $setup_file $setup_log
close $setup_file
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> unconstrained
verdict unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained endpoints"
verdict check_setup [expr {$setup_log eq ""}] "see ${stage}_check_setup.rpt"

# legal placement
set placement_ok [expr {![catch {check_placement -verbose -report_file_name $report_dir/${stage}_placement.rpt} message]}]
verdict legal_placement $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

# supply connections
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net -error_file $report_dir/${stage}_grid_$net.rpt} message]}]
  verdict grid_$net $grid_ok [expr {$grid_ok ? "every shape and cell connected" : $message}]
}

# timing at the slow corner, functional mode
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set timing [open $report_dir/${stage}_timing.rpt w]
puts $timing [format "wns_ns %.3f" [sta::time_sta_ui $wns]]
puts $timing [format "tns_ns %.3f" [sta::time_sta_ui $tns]]
close $timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report_dir/${stage}_timing.rpt
report_checks -path_delay max -format end -group_path_count 300 -endpoint_path_count 1 \
  -slack_max 0 > $report_dir/${stage}_violators.rpt

# congestion estimate, with the adjustments that routing will use
route_setup
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/${stage}_congestion.rpt
set route_log [utl::teeStringEnd]
set start [string first "Final congestion report" $route_log]
set end [string first "Total wirelength" $route_log]
set overflow [open $report_dir/${stage}_global_route.rpt w]
puts $overflow [string range $route_log $start [expr {[string first "\n" $route_log $end] - 1}]]
close $overflow

set summary [open $report_dir/${stage}_gate.rpt w]
puts $summary [join $verdicts \n]
close $summary
if {[lsearch -glob $verdicts FAIL*] >= 0} {
  exit 1
}
