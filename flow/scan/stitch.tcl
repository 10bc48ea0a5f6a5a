# Run after global placement. Chains follow a serpentine through the placed flops. On the top, chain
# 4c+j is a segment of the top's own flops ending at scan_in[j] of u_channel<c>, whose own chain j
# already drives scan_out[4c+j].
set block [ord::get_db_block]
set max_length 2000
set scan_port_buffer sg13g2_buf_2

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [$inst getBlock] [$inst getName]_q]
    }
    return [$iterm getNet]
}

# remove the tie cells and buffers that drove a net which now has no load
proc prune {net} {
    while {$net ne "NULL" && [llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_|tielo|tiehi)} $cell]} {
            return
        }
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

proc location {inst} {
    return [lrange [$inst getLocation] 0 1]
}

# scan flops, with a synchronizer's first stage kept just ahead of its second stage
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set follower [dict create]
foreach inst $flops {
    if {[port_behind [[$inst findITerm D] getNet]] eq ""} {
        continue
    }
    set loads [loads_of [output_net $inst]]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set next [[lindex $loads 0] getInst]
        if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
            dict set follower $inst $next
        }
    }
}
set seconds [dict values $follower]

# serpentine order, the aclk domain after the clk domain
set row [lindex [$block getRows] 0]
set band [expr {8 * [[$row getSite] getHeight]}]
set keyed {}
foreach inst $flops {
    if {$inst in $seconds} {
        continue
    }
    lassign [location $inst] x y
    set stripe [expr {$y / $band}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    set domain [expr {[port_behind [[$inst findITerm CLK] getNet]] eq "aclk"}]
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
        lappend unit [dict get $follower $inst]
    }
    lappend keyed [list $domain $stripe $along $unit]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# one segment of about equal length for each scan_in bit
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set segments {}
set segment {}
set taken 0
foreach entry $keyed {
    set unit [lindex $entry 3]
    lappend segment $unit
    incr taken [llength $unit]
    if {$taken * $chains >= [llength $flops] * ([llength $segments] + 1) && [llength $segments] < $chains - 1} {
        lappend segments $segment
        set segment {}
    }
}
lappend segments $segment

# on the top, each chain ends at a channel's scan input, and takes the nearest free segment
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set channel [$block findInst u_channel[expr {$chain / 4}]]
    if {$channel ne "NULL"} {
        set pin [$channel findITerm "scan_in\[[expr {$chain % 4}]\]"]
        lappend ends [list $pin {*}[lrange [$pin getAvgXY] 1 2]]
    }
}
if {[llength $ends]} {
    set pairs {}
    foreach s [lsearch -all $segments *] {
        set sx 0
        set sy 0
        set count 0
        foreach inst [concat {*}[lindex $segments $s]] {
            lassign [location $inst] x y
            incr sx $x
            incr sy $y
            incr count
        }
        foreach chain [lsearch -all $ends *] {
            lassign [lindex $ends $chain] pin x y
            lappend pairs [list [expr {abs($sx / $count - $x) + abs($sy / $count - $y)}] $s $chain]
        }
    }
    set placed [lrepeat $chains {}]
    set used {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance s chain
        if {$s ni $used && [llength [lindex $placed $chain]] == 0} {
            lset placed $chain [lindex $segments $s]
            lappend used $s
        }
    }
    set segments $placed
}

# a buffer from a net, on a new net, placed at the given point; returns the new net
proc port_buffer {net name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $out
}

# the middle of a port's first pin, moved inside the core
proc port_location {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    return [list $x $y]
}

# every scan flop on exactly one chain, from its scan_in to its end, through the port buffers
proc trace {net tail} {
    set seen {}
    while {1} {
        set next ""
        set through ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            } elseif {[string match scan_*_buffer_* [[$iterm getInst] getName]]} {
                set through [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq "" && $through ne ""} {
            set net $through
            continue
        }
        if {$next eq ""} {
            break
        }
        lappend seen $next
        set net [[$next findITerm Q] getNet]
    }
    if {[$tail getNet] ne $net} {
        error "scan chain from [$net getName] does not reach its end"
    }
    return $seen
}

# A level may name flops clocked early (scan_lockup_patterns, regular expressions on the instance
# name), which then never stand first on a chain: the first flop takes the scan input's budget,
# counted from a register at the mean clock arrival, and sign-off counts it among the port
# registers. The thirty-fifth closure run put u_clock_reset.g_channel_gate[0].u_gate.enable first
# on chain 10, about 3 ns before the other registers at the slow corner: setup from scan_in[10]
# read -0.212 ns on the routed extraction and port skew 2.616 ns at sign-off. The first flop that
# is not early moves to the front; the early flop then takes its scan data from a late one, which
# holds.
proc is_early {unit} {
    if {![info exists ::scan_lockup_patterns]} {
        return 0
    }
    foreach inst $unit {
        foreach pattern $::scan_lockup_patterns {
            if {[regexp $pattern [$inst getName]]} {
                return 1
            }
        }
    }
    return 0
}
# the units of a chain (a flop, or a synchronizer's two stages) with a late one first
proc late_first {units} {
    if {[llength $units] == 0 || ![is_early [lindex $units 0]]} {
        return $units
    }
    for {set index 1} {$index < [llength $units]} {incr index} {
        set unit [lindex $units $index]
        if {![is_early $unit]} {
            puts "scan chain: [[lindex $unit 0] getName] moved ahead of the early [[lindex $units 0 0] getName]"
            return [linsert [lreplace $units $index $index] 0 $unit]
        }
    }
    error "scan chain of early flops only: [lmap unit $units {[lindex $unit 0] getName}]"
}

# stitch
set chain_file ""
if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_file [open $::env(SCAN_CHAINS) w]
}
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
    set units [lindex $segments $chain]

    # a top segment runs towards the channel pin it ends on
    if {[llength $ends]} {
        lassign [lindex $ends $chain] tail x y
        lassign [location [lindex $units 0 0]] fx fy
        lassign [location [lindex $units end 0]] lx ly
        if {abs($fx - $x) + abs($fy - $y) < abs($lx - $x) + abs($ly - $y)} {
            set units [lreverse $units]
        }
    } else {
        set tail [$block findBTerm "scan_out\[$chain\]"]
    }
    set members [concat {*}[late_first $units]]
    if {[llength $members] > $max_length} {
        error "scan chain $chain has [llength $members] flops, over $max_length"
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    # every port that switches meets a buffer first
    set previous [port_buffer $port_net scan_in_buffer_$chain [port_location $port]]
    foreach inst $members {
        foreach {pin net} [list SCD $previous SCE $scan_enable] {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set previous [output_net $inst]
    }

    # the last flop drives the channel pin, or on a leaf the scan output through a buffer, in place
    # of their tie
    set tied [$tail getNet]
    $tail disconnect
    if {[llength $ends] == 0} {
        set previous [port_buffer $previous scan_out_buffer_$chain [port_location $tail]]
    }
    $tail connect $previous
    prune $tied

    if {$chain_file ne ""} {
        puts $chain_file "$chain [join [lmap inst $members {$inst getName}]]"
    }
    puts "scan chain $chain: [llength $members] flops"
}
if {$chain_file ne ""} {
    close $chain_file
}

set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set tail [expr {[llength $ends] ? [lindex $ends $chain 0] : [$block findBTerm "scan_out\[$chain\]"]}]
    incr stitched [llength [trace [[$block findBTerm "scan_in\[$chain\]"] getNet] $tail]]
}
if {$stitched != [llength $flops]} {
    error "$stitched of [llength $flops] scan flops are on a chain"
}
