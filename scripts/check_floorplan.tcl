# usage: BLOCK=sfc_channel openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DB names another database, for example a damaged copy.

set results {}
set chain_lengths {}

proc rule {name ok detail} {
  global results
  set word [expr {$ok ? "PASS" : "FAIL"}]
  lappend results $word
  puts [format "%s %-22s %s" $word $name $detail]
}

proc finish {} {
  global results
  if {[llength $results] == 0 || [lsearch $results FAIL] >= 0} {
    exit 1
  }
  exit 0
}

# targets from the specification
set spec(sfc_channel) {
  utilization 53.0
  signal_layer Metal5
  corridor_min 100.0
  chains 4
}
set spec(ramus_sfc) {
  utilization 58.0
  signal_layer TopMetal1
  plain_channel_max 40.0
  bus_clearance 40.0
  chains 16
}
set chain_max 2000

# The floorplan is sized from the synthesized cells, scan twins and tie cells included, so a placed
# design may only add what placement adds (port buffers and electrical repair, 5 to 8% of the cell
# area). The band is therefore 1 point under the target, for the row snapping, to 4 over it.
set utilization_below 1.0
set utilization_above 4.0

set sync_first_stage {*sync*.stage*}
set pass_through {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dllrq_* sg13g2_dlhq_*}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc box_of {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc grow {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc limits_value {file table key} {
  set section ""
  set channel [open $file]
  set found ""
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} {
      continue
    }
    if {$section eq $table && [regexp "^$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      set found $value
    }
  }
  close $channel
  if {$found eq ""} {
    error "no $table.$key in $file"
  }
  return $found
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "unknown layer $name"
  }
  return [$layer getRoutingLevel]
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [box_of $box]]
    }
  }
  return $boxes
}

proc is_flop {master} {
  return [expr {[$master isSequential] && [string match sg13g2_*df* [$master getName]]}]
}

# scan sinks of a net, through buffers, inverters and lockup latches
proc scan_sinks {net} {
  global pass_through
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend sinks [list macro "[$inst getName]/$pin" $iterm]
        }
      } elseif {[is_flop $master]} {
        if {$pin eq "SCD"} {
          lappend sinks [list flop [$inst getName] $inst]
        }
      } else {
        foreach pattern $pass_through {
          if {[string match $pattern [$master getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal]} {
                lappend queue [$out getNet]
              }
            }
          }
        }
      }
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# one chain from a scan input port; returns {flops last_flop end error}
proc trace_chain {start_net onflops_var} {
  upvar $onflops_var on_chain
  set flops 0
  set last ""
  set net $start_net
  for {set step 0} {$step < 200000} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set where [expr {$last eq "" ? "the scan input" : $last}]
      return [list $flops $last "" "[llength $sinks] scan sinks after $where"]
    }
    lassign [lindex $sinks 0] kind name object
    switch $kind {
      port {
        return [list $flops $last $name ""]
      }
      macro {
        set inst [$object getInst]
        set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set out [$inst findITerm $out_pin]
        if {$out eq "NULL"} {
          return [list $flops $last "" "no $out_pin on [$inst getName]"]
        }
        lappend on_chain(macros) $name
        set net [$out getNet]
      }
      flop {
        if {[info exists on_chain($name)]} {
          return [list $flops $last "" "$name is on two chains"]
        }
        set on_chain($name) 1
        incr flops
        set last $name
        set net [output_net $object]
      }
    }
  }
  return [list $flops $last "" "no end after $step steps"]
}

proc check_scan {chains start_format} {
  global chain_max sync_first_stage chain_lengths block
  set db_block [ord::get_db_block]
  array set on_chain {macros {}}
  set worst 0
  set errors {}
  for {set index 0} {$index < $chains} {incr index} {
    set port [format $start_format $index]
    set bterm [$db_block findBTerm $port]
    if {$bterm eq "NULL"} {
      set bterm [$db_block findBTerm [string map {[ \\[ ] \\]} $port]]
    }
    if {$bterm eq "NULL"} {
      lappend errors "no port $port"
      continue
    }
    lassign [trace_chain [$bterm getNet] on_chain] flops last end error
    set total $flops
    if {$error ne ""} {
      lappend errors "chain $index: $error"
      continue
    }
    if {[string map {\\ ""} $end] ne "scan_out\[$index\]"} {
      lappend errors "chain $index ends at $end"
    }
    if {$last ne "" && [string match $sync_first_stage [string map {\\ ""} $last]]} {
      lappend errors "chain $index ends on $last"
    }
    lappend chain_lengths $index $flops
    set worst [expr {max($worst, $flops)}]
  }
  set plain 0
  set off_chain 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
      incr plain
    } elseif {![info exists on_chain([$inst getName])]} {
      incr off_chain
    }
  }
  if {$plain} {
    lappend errors "$plain flip-flops without scan"
  }
  if {$off_chain} {
    lappend errors "$off_chain scan flip-flops on no chain"
  }
  return [list $worst $errors [lsort -unique $on_chain(macros)]]
}

proc check_routing_layers {limit_layer supply_limit} {
  set db_block [ord::get_db_block]
  set limit [layer_level $limit_layer]
  set supply [layer_level $supply_limit]
  set high {}
  foreach bterm [$db_block getBTerms] {
    foreach item [pin_boxes $bterm] {
      set level [[[[ord::get_db] getTech] findLayer [lindex $item 0]] getRoutingLevel]
      set sig [string match *SIGNAL* [[$bterm getNet] getSigType]]
      if {($sig && $level > $limit) || $level > $supply} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
  foreach net [$db_block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach layer [$wire getLayers] {
        if {[$layer getRoutingLevel] > $limit} {
          lappend high "net [$net getName]"
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $supply} {
          lappend high "special [$net getName]"
        }
      }
    }
  }
  return [lsort -unique $high]
}

proc check_macros {macros halo_x halo_y} {
  set db_block [ord::get_db_block]
  set core [box_of [$db_block getCoreArea]]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set errors {}
  foreach inst $macros {
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
      lappend errors "[$inst getName] outside the core"
    }
    lassign [$inst getLocation] lx ly
    if {$grid > 0 && ($lx % $grid || $ly % $grid)} {
      lappend errors "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
      if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0
          && [overlaps $box [box_of [$other getBBox]]]} {
        lappend errors "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  set keepout {}
  foreach inst $macros {
    lappend keepout [grow [box_of [$inst getBBox]] [expr {$halo_x - 1e-3}] [expr {$halo_y - 1e-3}]]
  }
  set intruders 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_of [$inst getBBox]]
    foreach zone $keepout {
      if {[overlaps $box $zone]} {
        incr intruders
        break
      }
    }
  }
  return [list $errors $intruders]
}

# rows that no placement blockage covers, merged across rows of equal extent
proc fence_boxes {} {
  set db_block [ord::get_db_block]
  set blockages {}
  foreach blockage [$db_block getBlockages] {
    lappend blockages [box_of [$blockage getBBox]]
  }
  set pieces {}
  foreach row [$db_block getRows] {
    lassign [box_of [$row getBBox]] rx0 ry0 rx1 ry1
    set intervals [list [list $rx0 $rx1]]
    foreach blocked $blockages {
      lassign $blocked bx0 by0 bx1 by1
      if {$by0 >= $ry1 - 1e-3 || $by1 <= $ry0 + 1e-3} {
        continue
      }
      set kept {}
      foreach interval $intervals {
        lassign $interval ix0 ix1
        if {$bx0 > $ix0} {
          lappend kept [list $ix0 [expr {min($ix1, $bx0)}]]
        }
        if {$bx1 < $ix1} {
          lappend kept [list [expr {max($ix0, $bx1)}] $ix1]
        }
      }
      set intervals {}
      foreach interval $kept {
        if {[lindex $interval 1] - [lindex $interval 0] > 1e-3} {
          lappend intervals $interval
        }
      }
    }
    foreach interval $intervals {
      lappend pieces [list [lindex $interval 0] $ry0 [lindex $interval 1] $ry1]
    }
  }
  set merged {}
  foreach piece [lsort -real -index 1 $pieces] {
    lassign $piece x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $merged]} {incr index} {
      lassign [lindex $merged $index] mx0 my0 mx1 my1
      if {abs($mx0 - $x0) < 1e-3 && abs($mx1 - $x1) < 1e-3 && abs($my1 - $y0) < 1e-3} {
        lset merged $index [list $mx0 $my0 $mx1 $y1]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend merged $piece
    }
  }
  return $merged
}

proc free_area {} {
  set db_block [ord::get_db_block]
  set core [$db_block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {[$db_block getCoreAreaPolygon] ne "NULL"} {
    set area [polygon_area [$db_block getCoreAreaPolygon]]
  }
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area - [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  return $area
}

proc polygon_points {polygon} {
  set points {}
  set list [$polygon getPoints]
  for {set index 0} {$index < [$list size]} {incr index} {
    set point [$list get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc polygon_area {polygon} {
  set points [polygon_points $polygon]
  set sum 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set sum [expr {$sum + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($sum) / 2}]
}

proc cell_area {{fences {}}} {
  set inside_area 0.0
  set outside_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set point [centre [box_of [$inst getBBox]]]
    set fenced [expr {$fences eq {}}]
    foreach fence $fences {
      if {[inside $point $fence]} {
        set fenced 1
        break
      }
    }
    if {$fenced} {
      set inside_area [expr {$inside_area + $area}]
    } else {
      set outside_area [expr {$outside_area + $area}]
    }
  }
  return [list $inside_area $outside_area]
}

proc check_utilization {target used available} {
  global utilization_below utilization_above
  set percent [expr {100.0 * $used / $available}]
  set ok [expr {$percent >= $target - $utilization_below && $percent <= $target + $utilization_above}]
  rule utilization $ok [format "%.1f%% (%.0f of %.0f um2), target %.0f%% -%.0f/+%.0f" \
    $percent $used $available $target $utilization_below $utilization_above]
}

proc check_sfc_channel {} {
  global spec setup bank_master chain_max
  array set target $spec(sfc_channel)
  set db_block [ord::get_db_block]
  set die [box_of [$db_block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1

  # settings of the flow
  set max_layer [$setup eval set max_signal_layer]
  rule layer_setting [expr {$max_layer eq $target(signal_layer)}] "flow routes signals up to $max_layer"
  set setting [expr {100 * [$setup eval set utilization]}]
  rule utilization_setting [expr {abs($setting - $target(utilization)) < 0.01}] "floorplan sized at [format %.0f $setting]%"

  # banks
  set banks {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
    }
  }
  rule banks [expr {[llength $banks] in {3 4}}] "[llength $banks] banks of $bank_master"
  if {[llength $banks] < 3} {
    return
  }
  set middle [expr {($dy0 + $dy1) / 2}]
  set wrong {}
  set columns {}
  foreach inst $banks {
    set box [box_of [$inst getBBox]]
    lassign [centre $box] x y
    set expected [expr {$y > $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set pins_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins_y [lindex [centre [box_of [$iterm getBBox]]] 1]
      }
    }
    set pin_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
    if {($y > $middle) != ($pin_y < $y)} {
      lappend wrong "[$inst getName] pins face away from the band"
    }
    lappend columns [format %.2f [lindex $box 0]]
  }
  rule bank_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "upper banks R0, lower MX, pin edges toward the band"}]
  rule two_banks_wide [expr {[llength [lsort -unique $columns]] == 2}] "[llength [lsort -unique $columns]] bank columns"

  # corridor between the lower banks
  set lower {}
  foreach inst $banks {
    if {[lindex [centre [box_of [$inst getBBox]]] 1] < $middle} {
      lappend lower [box_of [$inst getBBox]]
    }
  }
  set corridor_left $dx0
  set corridor_right $dx1
  if {[llength $lower] == 2} {
    set lower [lsort -real -index 0 $lower]
    set corridor_left [lindex $lower 0 2]
    set corridor_right [lindex $lower 1 0]
  } elseif {[llength $lower] == 1} {
    set box [lindex $lower 0]
    if {[lindex [centre $box] 0] < ($dx0 + $dx1) / 2} {
      set corridor_left [lindex $box 2]
    } else {
      set corridor_right [lindex $box 0]
    }
  }
  set width [expr {$corridor_right - $corridor_left}]
  rule corridor [expr {$width >= $target(corridor_min)}] [format "%.2f um between the lower banks, at least %.0f" $width $target(corridor_min)]

  lassign [check_macros $banks [$setup eval set bank_halo_x] [$setup eval set bank_halo_y]] errors intruders
  rule macro_placement [expr {[llength $errors] == 0}] [expr {[llength $errors] ? [join $errors ", "] : "inside the core, on grid, fixed, apart"}]
  rule keepout [expr {$intruders == 0}] "$intruders cells inside a bank halo"

  lassign [cell_area] used
  check_utilization $target(utilization) $used [free_area]

  # ports leave at the middle of the south edge, through the corridor
  set stray {}
  foreach bterm [$db_block getBTerms] {
    if {![string match *SIGNAL* [[$bterm getNet] getSigType]] && [[$bterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend stray "[$bterm getName] unplaced"
      continue
    }
    lassign [lindex $boxes 0 1] x0 y0 x1 y1
    if {$y0 > $dy0 + 1e-3 || $x0 < $corridor_left || $x1 > $corridor_right} {
      lappend stray [$bterm getName]
    }
  }
  rule pin_sides [expr {[llength $stray] == 0}] \
    [expr {[llength $stray] ? "off the corridor: [lrange $stray 0 5]" : "every port on the south edge inside the corridor"}]

  # supply pins are the pin straps
  set supply_layer [$setup eval set pin_strap_layer]
  set wrong {}
  foreach net {VDD VSS} {
    set bterm [$db_block findBTerm $net]
    if {$bterm eq "NULL"} {
      lappend wrong "no $net pin"
      continue
    }
    foreach item [pin_boxes $bterm] {
      if {[lindex $item 0] ne $supply_layer} {
        lappend wrong "$net on [lindex $item 0]"
      }
    }
  }
  rule supply_pins [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lsort -unique $wrong] ", "] : "VDD and VSS pins on $supply_layer straps"}]

  check_layers $target(signal_layer)

  lassign [check_scan $target(chains) "scan_in\[%d\]"] worst errors
  rule scan_chains [expr {[llength $errors] == 0 && $worst <= $chain_max}] \
    [expr {[llength $errors] ? [join [lrange $errors 0 4] ", "] : "$target(chains) chains, longest $worst flip-flops"}]
}

proc check_layers {signal_layer} {
  global block
  set limits signoff/$block.limits.toml
  set top_layer [limits_value $limits routing top_layer]
  set supply_layer [limits_value $limits routing top_supply_layer]
  set ok [expr {[layer_level $signal_layer] <= [layer_level $top_layer]}]
  set high [check_routing_layers $signal_layer $supply_layer]
  rule routing_layers [expr {$ok && [llength $high] == 0}] \
    [expr {[llength $high] ? "above the limit: [lrange $high 0 5]" : "signals up to $signal_layer, supplies up to $supply_layer"}]
}

proc check_ramus_sfc {} {
  global spec setup chain_max
  array set target $spec(ramus_sfc)
  set db_block [ord::get_db_block]
  lassign [box_of [$db_block getDieArea]] dx0 dy0 dx1 dy1
  set width [expr {$dx1 - $dx0}]
  set height [expr {$dy1 - $dy0}]
  set row 3.78

  # settings of the flow
  set max_layer [$setup eval set max_signal_layer]
  rule layer_setting [expr {$max_layer eq $target(signal_layer)}] "flow routes signals up to $max_layer"
  set setting [expr {100 * [$setup eval set utilization]}]
  rule utilization_setting [expr {abs($setting - $target(utilization)) < 0.01}] "fences sized at [format %.0f $setting]%"

  # L outline in a 2:1 box, the southeast third of the width and half the height left out
  set points [polygon_points [$db_block getDieAreaPolygon]]
  set expected [list [list 0 0] [list [expr {2 * $width / 3}] 0] [list [expr {2 * $width / 3}] [expr {$height / 2}]] \
    [list $width [expr {$height / 2}]] [list $width $height] [list 0 $height]]
  set matched 0
  foreach point $expected {
    foreach found $points {
      if {abs([lindex $found 0] - [lindex $point 0]) < 2 && abs([lindex $found 1] - [lindex $point 1]) < 2} {
        incr matched
        break
      }
    }
  }
  set ratio_ok [expr {abs($height - $width / 2) <= $row}]
  rule outline [expr {$matched == 6 && [llength $points] == 6 && $ratio_ok}] \
    [format "%d corners, W %.2f H %.2f um" [llength $points] $width $height]

  # partitions in their cells
  set cell_w [expr {$width / 3}]
  set cell_h [expr {$height / 2}]
  set cells {
    u_channel0 {0 1 R0}
    u_channel3 {2 1 R0}
    u_channel1 {0 0 MX}
    u_channel2 {1 0 MX}
  }
  set wrong {}
  set channels {}
  foreach {name where} $cells {
    lassign $where column cell_row orient
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "no $name"
      continue
    }
    lappend channels $inst
    set box [box_of [$inst getBBox]]
    set cell_box [list [expr {$column * $cell_w}] [expr {$cell_row * $cell_h}] \
      [expr {($column + 1) * $cell_w}] [expr {($cell_row + 1) * $cell_h}]]
    if {![inside [centre $box] $cell_box] || [$inst getOrient] ne $orient} {
      lappend wrong "$name [$inst getOrient]"
    }
    set placed($name) $box
  }
  rule partitions [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "u_channel0 NW R0, u_channel3 NE R0, u_channel1 SW MX, u_channel2 SC MX"}]
  if {[llength $channels] != 4} {
    return
  }

  set gap [expr {[lindex $placed(u_channel2) 0] - [lindex $placed(u_channel1) 2]}]
  rule plain_channel [expr {$gap > 0 && $gap <= $target(plain_channel_max)}] [format "%.2f um between SW and SC, at most %.0f" $gap $target(plain_channel_max)]
  set spine [expr {[lindex $placed(u_channel0) 1] - [lindex $placed(u_channel1) 3]}]
  rule spine [expr {$spine > 0}] [format "%.2f um between the channel rows" $spine]

  set halo [$setup eval set channel_halo]
  lassign [check_macros $channels $halo $halo] errors intruders
  rule macro_placement [expr {[llength $errors] == 0}] [expr {[llength $errors] ? [join $errors ", "] : "inside the core, on grid, fixed, apart"}]
  rule keepout [expr {$intruders == 0}] "$intruders cells inside a partition halo"

  # supply buses on the north edge, the north partitions below them
  set bus_bottom $dy1
  set taps {VDD {} VSS {}}
  foreach net {VDD VSS} {
    set bterm [$db_block findBTerm $net]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach item [pin_boxes $bterm] {
      lassign $item layer pin_box
      set bus_bottom [expr {min($bus_bottom, [lindex $pin_box 1])}]
      dict lappend taps $net [format %.0f [lindex [centre $pin_box] 0]]
    }
  }
  set wrong {}
  foreach net {VDD VSS} {
    set found [lsort -real [dict get $taps $net]]
    if {[llength $found] != 5} {
      lappend wrong "$net has [llength $found] taps"
      continue
    }
    foreach tap $found fraction {1 3 5 7 9} {
      if {abs($tap - $fraction * $width / 10) > 20} {
        lappend wrong "$net tap at $tap"
      }
    }
  }
  rule supply_taps [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "five taps a rail at W/10 to 9W/10"}]
  set clearance [expr {$bus_bottom - max([lindex $placed(u_channel0) 3], [lindex $placed(u_channel3) 3])}]
  rule bus_clearance [expr {abs($clearance - $target(bus_clearance)) <= 10}] [format "NW and NE %.1f um south of the buses" $clearance]

  # fences at the target utilization: the rows that no blockage covers
  set fences [fence_boxes]
  set nc [list $cell_w $cell_h [expr {2 * $cell_w}] $height]
  set spine_low [lindex $placed(u_channel1) 3]
  set spine_high [lindex $placed(u_channel0) 1]
  set strip_high [expr {min([lindex $placed(u_channel1) 1], [lindex $placed(u_channel2) 1])}]
  set in_nc 0
  set in_spine 0
  set in_strip 0
  set stray 0
  set fence_area 0.0
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    set fence_area [expr {$fence_area + ($x1 - $x0) * ($y1 - $y0)}]
    set inside_nc [expr {$x0 >= $cell_w - 1e-3 && $x1 <= 2 * $cell_w + 1e-3 && $y0 >= $cell_h - 1e-3}]
    set inside_spine [expr {$y0 >= $spine_low && $y1 <= $spine_high}]
    if {$inside_nc} {
      set in_nc 1
    }
    if {$inside_spine && $x0 <= $cell_w / 2} {
      set in_spine 1
    }
    # the port strip under the south row, for the south-edge pins
    set inside_strip [expr {$y1 <= $strip_high + 1e-3 && $x1 <= 2 * $cell_w + 1e-3}]
    if {$inside_strip} {
      set in_strip 1
    }
    if {!$inside_nc && !$inside_spine && !$inside_strip} {
      incr stray
    }
  }
  rule fences [expr {$in_nc && $in_spine && $stray == 0}] \
    "[llength $fences] fence boxes, NC [expr {$in_nc ? "yes" : "no"}], spine [expr {$in_spine ? "yes" : "no"}],\
    south strip [expr {$in_strip ? "yes" : "no"}], $stray elsewhere"
  if {$fence_area > 0} {
    lassign [cell_area $fences] fenced outside
    check_utilization $target(utilization) $fenced $fence_area
    set share [expr {100.0 * $outside / ($fenced + $outside)}]
    rule fenced_cells [expr {$share <= 5.0}] [format "%.1f%% of the cell area outside the fences" $share]
  }

  # ports by interface
  set edges [list \
    north {clk aclk rst_n aresetn evt_*} \
    west {adc_*} \
    south {s_axi_* test_mode scan_en scan_in* scan_out* mbist_*} \
    notch {corr_*}]
  set stray {}
  set event_x {}
  foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
      continue
    }
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend stray "$name unplaced"
      continue
    }
    lassign [centre [lindex $boxes 0 1]] x y
    set side ""
    if {abs($y - $dy1) < 2} {
      set side north
    } elseif {abs($x - $dx0) < 2} {
      set side west
    } elseif {abs($y - $dy0) < 2} {
      set side south
    } elseif {(abs($x - 2 * $width / 3) < 2 && $y <= $height / 2) || (abs($y - $height / 2) < 2 && $x >= 2 * $width / 3)} {
      set side notch
    }
    set wanted ""
    foreach {edge patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern [string map {\\ ""} $name]]} {
          set wanted $edge
        }
      }
    }
    if {$wanted eq "" || $side ne $wanted} {
      lappend stray "$name $side"
    }
    if {[string match evt_* $name]} {
      lappend event_x $x
    }
  }
  rule pin_sides [expr {[llength $stray] == 0}] [expr {[llength $stray] ? "misplaced: [lrange $stray 0 5]" : "events and clocks north, adc west, AXI and test south, corr on the notch"}]
  set above 0
  foreach x $event_x {
    if {$x >= $cell_w && $x <= 2 * $cell_w} {
      incr above
    }
  }
  rule event_pins [expr {[llength $event_x] > 0 && $above == [llength $event_x]}] "$above of [llength $event_x] event pins above NC"

  check_layers $target(signal_layer)

  lassign [check_scan $target(chains) "scan_in\[%d\]"] worst errors macros
  set channel_chains build/sfc_channel/reports/scan_chains.rpt
  set longest 0
  if {[file exists $channel_chains]} {
    set channel [open $channel_chains]
    foreach {index length} [read $channel] {
      set longest [expr {max($longest, $length)}]
    }
    close $channel
  } else {
    lappend errors "no $channel_chains"
  }
  if {[llength $macros] != 16} {
    lappend errors "[llength $macros] partition chains joined"
  }
  set total [expr {$worst + $longest}]
  rule scan_chains [expr {[llength $errors] == 0 && $total <= $chain_max}] \
    [expr {[llength $errors] ? [join [lrange $errors 0 4] ", "] : "16 chains, longest $total flip-flops ($worst top, $longest partition)"}]
}

set code [catch {
  set block $::env(BLOCK)
  if {![info exists spec($block)]} {
    error "no targets for $block"
  }
  set database build/$block/4_place.odb
  if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
  # the setup names the bank by the variable that the flow's common.tcl sets
  set setup [interp create]
  $setup eval [list set bank_master $bank_master]
  $setup eval [list source flow/$block/setup.tcl]
  read_db $database
  rule database 1 $database
  check_$block
  if {$block eq "sfc_channel" && ![info exists ::env(CHECK_DB)]} {
    set channel [open build/sfc_channel/reports/scan_chains.rpt w]
    puts $channel $chain_lengths
    close $channel
  }
} message]
if {$code} {
  rule check 0 "could not run: $message"
}
finish
