# The top's scan stitch: the chains of flow/scan/stitch.tcl, then a lockup latch on every scan link
# out of a flop of the early branch. The channel gates' enable registers are clocked at their gate's
# clock pin, about 3.5 ns before the registers of the top and of the partitions at the slow corner
# (the specification's clock tree plan), so a link from one of them to the next flop on its chain
# failed hold by that much in every mode, shift included. The latch opens while the early clock is
# low and hands the bit on half a cycle after the early flop launched it.
source flow/scan/stitch.tcl

set lockup_cell sg13g2_dllrq_1

# the scan inputs that a net feeds: SCD pins, a partition's scan_in or a scan port buffer
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])
            || [string match scan_*_buffer_* [$inst getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

set lockups 0
foreach inst [$block getInsts] {
    # the early flops as the chains' order names them (is_early, flow/scan/stitch.tcl)
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![is_early [list $inst]]} {
        continue
    }
    set q_net [[$inst findITerm Q] getNet]
    set links [scan_loads $q_net]
    if {[llength $links] != 1} {
        error "[$inst getName] feeds [llength $links] scan inputs, not one"
    }
    set name "[regsub {\$.*$} [$inst getName] {}]_lockup"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    set out [odb::dbNet_create $block ${name}_q]
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$latch findITerm D] connect $q_net
    [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set link [lindex $links 0]
    $link disconnect
    $link connect $out
    lassign [location $inst] x y
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    puts "lockup latch $name after [$inst getName], to [[$link getInst] getName]/[[$link getMTerm] getName]"
    incr lockups
}
if {$lockups == 0} {
    error "no flop matches the early patterns $scan_lockup_patterns"
}
