# Balance a second clock to a first one at their registers. The tree builder balances each clock
# on its own, and the first pass left aclk's registers at about 1.5 ns and clk's at about 5.8 ns
# at the slow corner, since clk's registers are balanced to the partitions' inner registers. A
# chain of buffers at the second clock's root makes up the difference, so that the register
# interface's crossings are timed as the plan has them, between balanced trees.

# clock arrivals at the clock pins of a clock's registers, partitions and early registers aside
proc register_arrivals {clock_name skip_patterns} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set skip 0
    foreach pattern $skip_patterns {
      if {[regexp $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc mean_clock_arrival_at {clock_name skip_patterns} {
  set arrivals [register_arrivals $clock_name $skip_patterns]
  if {[llength $arrivals] == 0} {
    utl::error FLW 120 "No register of clock $clock_name to balance."
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A chain of single-input cells (A to X) from a clock net, placed on one spot for legalizing, as
# PREFIX_0, PREFIX_1 and so on, each driving PREFIX_N_net; the given loads move to the chain's end.
# The tree's delay stages (tree_pad.tcl) are built by it too.
proc clock_chain {net masters x y prefix loads} {
  set block [ord::get_db_block]
  set previous $net
  set stage 0
  foreach master_name $masters {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$stage]
    set out [odb::dbNet_create $block ${prefix}_${stage}_net]
    $out setSigType CLOCK
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $out
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set previous $out
    incr stage
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

# a chain of cells between a clock port and everything its net drove
proc insert_clock_chain {port_name master_name stages prefix} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  clock_chain $port_net [lrepeat $stages $master_name] $x $y $prefix $loads
}

# the chain's cells and nets out again, the loads back on the port's net
proc remove_clock_chain {port_name prefix} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set stage 0
  set last ""
  while {[set cell [$block findInst ${prefix}_$stage]] ne "NULL"} {
    set last $cell
    incr stage
  }
  if {$last eq ""} {
    return
  }
  set out [[$last findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  for {set index 0} {$index < $stage} {incr index} {
    set cell [$block findInst ${prefix}_$index]
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

proc balance_clocks {reference follower skip_patterns master_name} {
  set prefix ${follower}_balance
  set before [expr {[mean_clock_arrival_at $reference $skip_patterns] - [mean_clock_arrival_at $follower $skip_patterns]}]
  utl::info FLW 121 [format "Mean arrival of %s is %.3f ns after %s's." $reference $before $follower]
  if {$before <= 0.05} {
    return
  }
  # a trial chain gives the delay of one stage, then the chain is built to length
  set trial 8
  insert_clock_chain $follower $master_name $trial $prefix
  estimate_parasitics -placement
  set after [expr {[mean_clock_arrival_at $reference $skip_patterns] - [mean_clock_arrival_at $follower $skip_patterns]}]
  set stage_delay [expr {($before - $after) / $trial}]
  remove_clock_chain $follower $prefix
  if {$stage_delay <= 0.0} {
    utl::error FLW 122 "A stage of $master_name on $follower adds no delay."
  }
  set stages [expr {int(round($before / $stage_delay))}]
  # The chain is built on one spot, and legalizing spreads it: the first closure run measured 0.028 ns
  # before legalizing and read aclk's registers about 0.95 ns after clk's once placed. The chain is
  # measured placed, and its length set again until it is within half a stage. A length tried before
  # is not tried again: the eighth closure run went from 33 stages to 34 and back, and its last round
  # took the chain out and left aclk 3.8 ns early.
  # From the second round on, the stage delay is the secant of the last two placed lengths: measured
  # on global routes, the spread chain's stages were about twice the trial's (sixteenth closure run:
  # 56 stages left aclk 3.29 ns late, 11 left it 2.79 ns early, at a trial delay of 0.073 ns a
  # stage). The balance is measured on placement estimates, which read the mean of the top's
  # registers within 0.03 ns of the routed extraction (fifteenth run).
  set tried {}
  set last {}
  for {set round 1} {$round <= 4} {incr round} {
    insert_clock_chain $follower $master_name $stages $prefix
    detailed_placement -max_displacement $::legalize_displacement
    estimate_parasitics -placement
    set left [expr {[mean_clock_arrival_at $reference $skip_patterns] - [mean_clock_arrival_at $follower $skip_patterns]}]
    if {$last ne {} && [lindex $last 0] != $stages} {
      set secant [expr {([lindex $last 1] - $left) / double($stages - [lindex $last 0])}]
      if {$secant > 0.0} {
        set stage_delay $secant
      }
    }
    set last [list $stages $left]
    utl::info FLW 123 [format "%d stages of %s on %s (%.3f ns each); %s now %.3f ns after %s, placed." \
      $stages $master_name $follower $stage_delay $reference $left $follower]
    lappend tried $stages
    set change [expr {int(round($left / $stage_delay))}]
    if {$change == 0 || $stages + $change < 1 || ($stages + $change) in $tried || $round == 4} {
      break
    }
    remove_clock_chain $follower $prefix
    incr stages $change
  }
  if {[[ord::get_db_block] findInst ${prefix}_0] eq "NULL"} {
    utl::error FLW 124 "No balance chain left on $follower."
  }
}
