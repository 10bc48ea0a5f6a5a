# Antenna diodes at the partitions' edges, before the first global route, where a level asks for
# them (block_diode_cell). The partition's abstract has no antenna values, so the router's antenna
# repair sees neither the gates behind a partition's input pins nor the partition's drivers. Read
# with each diode counted only in the part of a net built up to each layer, the release run's top
# GDS of commit 402261d broke the kit's ratio at 68 gate shapes over 220 (up to 607.4), all of them
# the first cells behind the partitions' input pins or the top's cells that the partitions'
# outputs drive (runs/antenna_strict.rst). A diode goes beside each partition input and beside each
# gate pin that a partition output drives; legalizing takes it to the nearest free site.
proc put_block_diodes {cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 230 "No master $cell_name for the partitions' diodes."
  }
  set spots {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      # the gated clocks come from the tree's buffers beside the pin
      if {[[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend spots [list $net $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend spots [list $net $load]
          }
        }
      }
    }
  }
  set added 0
  foreach spot $spots {
    lassign $spot net iterm
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      utl::error FLW 231 "No location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    set diode [odb::dbInst_create $block $master block_diode_[incr added]]
    if {$diode eq "NULL"} {
      utl::error FLW 232 "No diode instance block_diode_$added."
    }
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
  global_connect
  utl::info FLW 233 "$added antenna diodes put at the partitions' pins and the gates they drive."
  return $added
}
