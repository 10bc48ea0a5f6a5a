source flow/lib/common.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(CORNER)
set view_dir $build_dir
if {[info exists ::env(VIEW_STAGE)]} {
  set abstract_stage $::env(VIEW_STAGE)
  set view_dir $build_dir/$abstract_stage
}
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir
load_stage $abstract_stage [list $corner]
if {[file exists $build_dir/$abstract_stage.spef]} {
  # the port budgets follow the built tree, so the parasitics come first
  read_spef $build_dir/$abstract_stage.spef
  set ::clock_tree_built 1
  read_constraints $sdc_func
} else {
  read_constraints $sdc_func
  estimate_parasitics -placement
}

# The ports' driving cells would otherwise count into every arc of the view, the clock port's too
# (about 25 ps on the clock-to-output arcs, which hides as much hold at the top).
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {![info exists ::env(WRITE_LEF)]} {
  exit
}
set lef_file $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file
if {![info exists pin_strap_layer]} {
  exit
}

# The Metal5 obstruction is opened over the pin straps, so that the top can drop its TopVia1
# arrays on them without a supply shape inside an obstruction.
set straps {}
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_strap_layer} {
        lappend straps [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]
set channel [open $lef_file]
set text [read $channel]
close $channel
set obs [string first "\n  OBS" $text]
set pins [string range $text 0 $obs]
set text [string range $text [expr {$obs + 1}] end]
set pattern "(LAYER $pin_strap_layer ;\\s*\\n)\\s*RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
if {![regexp $pattern $text whole head x0 y0 x1 y1]} {
  utl::error FLW 70 "No $pin_strap_layer obstruction in $lef_file."
}
set rects {}
set bottom $y0
foreach strap $straps {
  lassign $strap low high
  if {$low > $bottom && $low < $y1} {
    lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x0 $bottom $x1 $low]
  }
  set bottom [expr {max($bottom, $high)}]
}
if {$bottom < $y1} {
  lappend rects [format "     RECT  %s %.3f %s %s ;" $x0 $bottom $x1 $y1]
}
set text [string map [list $whole "$head[join $rects \n]"] $text]
set channel [open $lef_file w]
puts -nonewline $channel $pins$text
close $channel

