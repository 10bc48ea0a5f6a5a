# Clock arrival at the slow corner by group of sinks, on a stage of the top: the figures that the
# tree plan of the specification sets targets for. Reads one corner, the func SDC with the tree
# propagated, and the stage's SPEF when there is one (placement estimates otherwise).
#   BLOCK=ramus_sfc STAGE=6_final [CORNER=slow] openroad -exit scripts/clock_groups.tcl
source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
load_stage $stage [list $corner]
set ::clock_tree_built 1
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
  read_constraints $sdc_func
} else {
  read_constraints $sdc_func
  estimate_parasitics -placement
}

# group name, pattern on the instance name; the first that matches takes the register
set groups {
  early     {^u_clock_reset\.g_channel_gate.*\.enable}
  reset     {^u_clock_reset\.}
  tracker   {^u_tracker\.}
  aclk_regs {^(u_axi_slave\.|s_axi_)}
  sample_in {^(u_sample_in\.|ch_smp_)}
  distrib   {^(ch_|g_channel)}
  outputs   {^corr_}
  config    {^(u_regs\.|cfg_|ack_|last_|bist_|req_|u_mbist\.|mbist_)}
  other     {.}
}
set port_regs {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set db_inst [sta::sta_to_db_inst $cell]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  if {[[$db_inst getMaster] isBlock]} {
    dict lappend arrivals "partition [get_name $pin]" $arrival
    continue
  }
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend arrivals $group $arrival
      break
    }
  }
}
# the root gates
foreach pin [get_pins -hierarchical u_clock_reset*u_icg/CLK] {
  dict lappend arrivals "root gates" [get_property $pin arrival_max_rise]
}
puts [format "%-22s %6s %8s %8s %8s" group sinks min mean max]
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "%-22s %6d %8.3f %8.3f %8.3f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
