# Diodes at the edges of hardened blocks. The router's antenna repair reads neither the metal nor
# the gates inside a block, and it counts a driver or diode that only a higher metal joins, so a
# gate behind a block's edge can break the kit's ratio in the GDS while check_antennas passes. An
# sg13g2_antennanp beside each such gate joins it on the lowest metals. The level's setup names the
# gates: those behind its own input ports (diode_input_ports), the inputs of the macros it lists
# (diode_block_inputs), and the gates that the macros it lists drive (diode_block_outputs). With
# diode_through_cells, a pattern of cell masters, a port's net goes on through such cells: the hold
# repair's delay cells stand on the port net ahead of the port buffer, and where they are legalized
# far from it the net between them is long too.
set diode_master_name sg13g2_antennanp
# Legalizing took a bank input's diode up to 19.4 um from its pin, past the bank's halo, on the
# channel's placement; a diode that near already guards the pin. A level whose diodes go to an
# apron beside full rows (below) sets a wider guard.
if {![info exists diode_guard]} {
  set diode_guard 25.0
}

# a name taken by an earlier round makes no instance
proc put_diode {master name net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$diode eq "NULL"} {
    utl::error FLW 210 "No diode instance $name."
  }
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

proc diode_guarded {net x y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::diode_master_name} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= [dbu $::diode_guard]} {
      return 1
    }
  }
  return 0
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_cells} {
      return 1
    }
  }
  return 0
}

# input pins that want a diode: a core cell's behind an input port or a listed macro's output, and
# a listed macro's own input
proc edge_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  # nets by name, in the block's order: sorted handles would follow memory addresses
  set nets [dict create]
  if {[info exists ::diode_input_ports] && $::diode_input_ports} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # the nets behind the named cells on a port's net, in the block's order of discovery
  if {[info exists ::diode_through_cells]} {
    set todo [dict values $nets]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp $::diode_through_cells [[$inst getMaster] getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          set next [$out getNet]
          if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $nets [$next getName]]} {
            dict set nets [$next getName] $next
            lappend todo $next
          }
        }
      }
    }
  }
  set outputs [expr {[info exists ::diode_block_outputs] ? $::diode_block_outputs : {}}]
  set inputs [expr {[info exists ::diode_block_inputs] ? $::diode_block_inputs : {}}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $outputs && $master ni $inputs} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$master in $outputs && [$iterm isOutputSignal]} {
        dict set nets [$net getName] $net
      }
      if {$master in $inputs && [$iterm isInputSignal] && ![tie_driven $net]} {
        lappend pins $iterm
      }
    }
  }
  foreach net [dict values $nets] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $::diode_master_name} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# A partition's own port pins (diode_port_pins). The top's wire into a pin reaches the gates behind
# it over whatever metal the partition's route took, and a diode beside such a gate that joins the
# gate's branch only on a higher metal does not count at the layer where the top's wire breaks the
# ratio. A diode at the pin joins the pin's own shape from below, so that each part of the net that
# holds the top's wire holds the diode too; at an output pin it stands in for the driver, which the
# partition may join to the pin only on a higher metal.
proc port_diode_points {} {
  set points {}
  if {![info exists ::diode_port_pins] || !$::diode_port_pins} {
    return $points
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}
        || [$bterm getIoType] ni {INPUT OUTPUT} || [tie_driven $net]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend points [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
      break
    }
  }
  return $points
}

# a diode at each such pin that has none near it on its net, or on the named nets only; legalizing
# puts it beside the pin
proc place_edge_diodes {tag {net_names {}}} {
  set added 0
  set names {}
  set points {}
  foreach iterm [edge_diode_pins] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend points [list [$iterm getNet] $x $y]
    }
  }
  foreach point [concat [port_diode_points] $points] {
    lassign $point net x y
    if {[diode_guarded $net $x $y] || ([llength $net_names] && [$net getName] ni $net_names)} {
      continue
    }
    set diode [put_diode $::diode_master_name edge_diode_${tag}_[incr added] $net $x $y]
    lappend names [$diode getName]
  }
  global_connect
  utl::info FLW 211 "$added edge diodes placed ($tag)."
  return $names
}

# An apron for the diodes: where the placement's free rows end in blocked core, a level may open
# rows beside them for the cells that come after placement, diode_apron {width depth} um: the
# blocked core within width um beside the free rows that reach the core's top edge, over the top
# depth um. The floorplan check reads the placement, so the apron is not counted into the rows that
# hold the placed cells. Legalizing puts diodes and repair cells there once the rows beside their
# pins are full.
proc box_minus {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  set cx0 [expr {max($x0, $cx0)}]
  set cy0 [expr {max($y0, $cy0)}]
  set cx1 [expr {min($x1, $cx1)}]
  set cy1 [expr {min($y1, $cy1)}]
  if {$cx0 >= $cx1 || $cy0 >= $cy1} {
    return [list $box]
  }
  set pieces {}
  foreach piece [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
      [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]] {
    lassign $piece px0 py0 px1 py1
    if {$px0 < $px1 && $py0 < $py1} {
      lappend pieces $piece
    }
  }
  return $pieces
}

proc open_diode_apron {} {
  if {![info exists ::diode_apron]} {
    return
  }
  lassign $::diode_apron width depth
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top [$core yMax]
  set probe [expr {$top - 1}]
  # the blockages along the core's top edge, and the free spans between them
  set edge {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] <= $probe && [$box yMax] > $probe} {
      lappend edge [list [$box xMin] [$box xMax]]
    }
  }
  set edge [lsort -integer -index 0 $edge]
  set cuts {}
  set x [$core xMin]
  foreach span [concat $edge [list [list [$core xMax] [$core xMax]]]] {
    lassign $span b0 b1
    if {$b0 > $x && $x > [$core xMin] && $b0 < [$core xMax]} {
      # free rows from x to b0 with blocked core on both sides
      lappend cuts [list [expr {$x - [dbu $width]}] [expr {$top - [dbu $depth]}] $x $top]
      lappend cuts [list $b0 [expr {$top - [dbu $depth]}] [expr {$b0 + [dbu $width]}] $top]
    }
    set x [expr {max($x, $b1)}]
  }
  if {![llength $cuts]} {
    utl::error FLW 214 "No free rows between blockages at the core's top edge for the diode apron."
  }
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach cut $cuts {
      set next {}
      foreach piece $pieces {
        lappend next {*}[box_minus $piece $cut]
      }
      set pieces $next
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      odb::dbBlockage_create $block {*}$piece
    }
    incr opened
  }
  foreach cut $cuts {
    utl::info FLW 215 [format "Diode apron (%.2f, %.2f) (%.2f, %.2f) opened." {*}[lmap value $cut {um $value}]]
  }
  if {!$opened} {
    utl::error FLW 216 "The diode apron opened no blocked core."
  }
}
