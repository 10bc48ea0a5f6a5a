source flow/lib/common.tcl

set view_dir $build_dir
if {[info exists ::env(VIEW_STAGE)]} {
  set abstract_stage $::env(VIEW_STAGE)
  set view_dir $build_dir/$abstract_stage
}
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# A mode's SDC as the tool reads it on the layout, with each port budget counted from a named
# register instead of the sign-off environment's procedures. The register is picked against the
# mean clock arrival at every corner of the flow, so that one file serves all of them.
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
  load_stage $abstract_stage
  foreach corner $corners {
    set spef $build_dir/${abstract_stage}_$corner.spef
    if {![file exists $spef]} {
      utl::error FLW 72 "No $corner extraction of $abstract_stage for the $mode SDC."
    }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
  exit
}

# The SDC without its set_driving_cell: the view counts a port's driving cell into every arc, the
# clock port's too, and the top then times its own drivers on top of it. A set_drive 0 after the
# SDC left the cell in place (the timer takes a driving cell before a drive resistance): the
# twenty-seventh closure run's fast view read 1.34 ns from clk to tbl_rdata[18] at its load, 0.10 ns
# of it the clock port's sg13g2_buf_2, and the top read hold +0.115 ns at the distribution
# register behind it where flat timing read -0.014 ns. The ports are driven ideally instead.
proc read_view_constraints {sdc} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
  set failed [catch {read_constraints $sdc} message]
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  if {$failed} {
    utl::error FLW 190 "The SDC $sdc for the views: $message"
  }
}

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(CORNER)
load_stage $abstract_stage [list $corner]
# the extraction at the view's own corner where there is one, else the nominal one
set spef $build_dir/${abstract_stage}_$corner.spef
if {![file exists $spef]} {
  set spef $build_dir/$abstract_stage.spef
}
if {[file exists $spef]} {
  # the port budgets follow the built tree, so the parasitics come first
  utl::info FLW 71 "Views from $spef."
  read_spef $spef
  set ::clock_tree_built 1
  read_view_constraints $sdc_func
} else {
  read_view_constraints $sdc_func
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {![info exists ::env(WRITE_LEF)]} {
  exit
}
set lef_file $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# rectangles of a rectilinear outline less some boxes, in bands from the bottom, all in dbu
proc outline_rects {points holes} {
  set ys {}
  foreach point $points {
    lappend ys [lindex $point 1]
  }
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set open {}
  for {set index 0} {$index < [llength $ys] - 1} {incr index} {
    set bottom [lindex $ys $index]
    set top [lindex $ys [expr {$index + 1}]]
    set middle [expr {($bottom + $top) / 2.0}]
    set xs {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend xs $x0
      }
    }
    set spans {}
    foreach {left right} [lsort -integer $xs] {
      lappend spans [list $left $right]
    }
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 > $bottom || $hy1 < $top} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span left right
        if {$hx1 <= $left || $hx0 >= $right} {
          lappend cut $span
          continue
        }
        if {$hx0 > $left} {
          lappend cut [list $left $hx0]
        }
        if {$hx1 < $right} {
          lappend cut [list $hx1 $right]
        }
      }
      set spans $cut
    }
    # a band with the spans of the one below extends its rectangles
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $bottom
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $rects
}

# The chip routes the layers above abstract_top_layer over the block, taps the supply pins from
# them and uses the notch of a polygonal die. The obstructions follow the die's outline up to that
# layer, with each supply pin cut out of its own layer by the layer's spacing, and the OVERLAP
# layer gives placement the outline.
if {[info exists abstract_top_layer]} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set top_number [[$tech findLayer $abstract_top_layer] getNumber]
  set points {}
  set polygon [$block getDieAreaPolygon]
  set vertices [$polygon getPoints]
  for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }

  set holes [dict create]
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
          [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      }
    }
  }

  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 74 "No obstructions in $lef_file."
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
      lappend layers [$layer getName]
    }
  }
  foreach {whole name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {
    if {[[$tech findLayer $name] getNumber] <= $top_number} {
      lappend layers $name
    }
  }
  set lines [list "  OBS"]
  foreach name $layers {
    lappend lines "    LAYER $name ;"
    set cut {}
    if {[dict exists $holes $name]} {
      set cut [dict get $holes $name]
    }
    foreach rect [outline_rects $points $cut] {
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {um $value}]]
    }
  }
  set text [string replace $text [expr {$start + 1}] [expr {$end - 1}] [join $lines \n]]
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  exit
}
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
