# tree cells; the kit's fanout limit of 8 binds the tree too
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 150

# The five gated roots run from the gates to the partitions' clk pins and to the top's registers.
# clk and aclk are balanced at the crossing registers of the register interface.
set gated_roots {u_clock_reset.u_top_gate.u_icg u_clock_reset.g_channel_gate*.u_gate.u_icg}
# The top gate (sg13g2_slgcp_1, the kit's one size) drives its tree's first buffers over about
# 640 um in the twenty-seventh closure run, 1.117 ns of slew at the slow corner against 1 ns. A
# buffer beside each root gate (twenty-eighth run) and beside the top gate alone (twenty-ninth)
# mended that, and spread the tree: the first started the slow hold repair from -0.835 ns and was
# stopped at its first global route (setup -0.669 ns); the second routed, and sign-off read port
# skew 0.613 ns against 0.5 ns and setup -0.060 ns after the routed ECO (runs/closure_seventh_steps.rst).
# Once the tree is built, each root gate's net is kept within 50 um (cts.tcl): the builder's first
# register buffer of the top gate (clkbuf_regs_1_clk, at 710 um) is brought beside it, ahead of the
# tree pad, which then padded the earlier registers from a delay cell beside the gate (thirtieth
# run). With the partitions' views written without a driving cell (thirty-first run) the tree pad
# put no cell beside the channel gates, which drove 220 to 370 um to their repeaters and one
# partition's clock pin directly (u_channel2/clk, 1.012 ns of slew at the slow corner on the routed
# extraction): their repeaters are brought beside them too, and a partition pin hangs on a new
# buffer beside its gate.
set root_gate_reach {u_clock_reset.u_top_gate.u_icg 50 u_clock_reset.g_channel_gate*.u_gate.u_icg 50}
set balanced_clocks {clk aclk}
# the builder keeps the gated and the free branches at similar depths
set cts_balance_levels 1
# Every incremental global route of the tenth closure run (after electrical, setup and antenna
# repair) stalled in maze routing while taking the non-default rule off the same clock net
# (GRT-0273, clknet_1_1_0__2800_). The tree is built without non-default rules; its long nets
# may use TopMetal1.
set cts_apply_ndr none
# aclk's registers are brought to clk's by a chain of buffers at aclk's root (balance.tcl)
set balance_cell sg13g2_buf_2
set bank_clock_pins {}
set bank_clock_buffer sg13g2_buf_4

# Clock nets on the middle layers and TopMetal1. The branch of aclk to the AXI registers in the
# port strip crosses SW or SC, where only TopMetal1 is free; held to Metal5 it took the plain channel
# on thin metal and read 0.75 pF and 4.2 ns of slew at global route. TopMetal1 has a hundredth of
# Metal5's resistance.
set clock_min_layer Metal3
set clock_max_layer TopMetal1

# repair after the tree
set setup_margin 0.05
set hold_margin_tree 0.05
# The repair on the routes keeps 0.15 ns at both corners, as in the nineteenth closure run, and
# counts the port budgets from the register that the SDC picked before the session's route. With
# the SDC read again on the route and 0.25 ns at the slow corner and 0.12 ns at the fast one,
# the tree's hold stages put about twice the nineteenth run's 1,400 cells, legalizing them moved the
# band's and NC's cells by 10 to 14 um on average, and none of the twentieth to twenty-third runs
# reached detailed routing (runs/closure_sixth_steps.rst). What the routed extraction still reads
# against sign-off's reference is mended on the routed database (eco.tcl), which times from that
# extraction with the SDC read on it.
set hold_margin_route 0.15
# delay cells at the scan data pins that repair_timing leaves (hold.tcl); delays at a light load
# as for the routed ECO (eco.tcl), and the setup a pin keeps in that corner's session
set hold_pin_cell sg13g2_dlygate4sd1_1
set hold_pin_name SCD
set hold_pin_cell_delay {slow 0.22 fast 0.08}
set hold_pin_setup_room 1.0

# enable registers of the channel gates, by name pattern and the format of their gate's name
set early_registers {
  {^u_clock_reset\.g_channel_gate\\\[(\d)\\\]\.u_gate\.enable} {u_clock_reset.g_channel_gate\[%s\].u_gate.u_icg}
}

# Hold repair, one corner a session. In the second pass it added about 2,250 buffers, for the
# early registers of the top's tree, the early-branch scan links and the event ports, and the first
# global route did not converge with them. The tree now meets its plan (tree_pad.tcl) and the
# early-branch links pass lockup latches, so what is left is repaired.
set repair_hold 1
# The routed extraction read the slews of weak drivers 1.5 times their global route's (nineteenth
# closure run: place7769, sg13g2_buf_2 over 1,160 um, 0.764 ns on the route and 1.120 ns at
# sign-off). Aiming at 65% of the limit added buffers that the twentieth to twenty-third runs could
# not legalize; the repair aims at 80%, and the routed ECO takes the nets that the extraction reads
# over it.
set slew_margin 20
set cap_margin 30

# the fixed root gates sit against other cells, so the tree is legalized without padding
set cts_padding 0

# Antenna diodes at the last global route (electrical.tcl). Their incremental reroute ran past
# twenty minutes on the eleventh closure run, while the south nets overflowed; with the vertical
# layers freed (setup.tcl) five rounds took 13 minutes and left none, where the fourteenth run's
# detailed route found 381 nets over the ratio and its first diode round routed again from 19,530
# faults.
set final_antenna_repair 1

# The tree plan (the specification's clock tree table): every register of the top at the mean
# arrival of the partitions' inner registers, within the tolerance, by delay cells at the highest
# net whose subtree is early (tree_pad.tcl). Stage delays are the slow corner's with a light load.
set tree_pad 1
set tree_pad_rounds 2
set tree_pad_tolerance 0.1
# On the seventh closure run the builder's tree spread the top's registers from 4.68 to 5.74 ns
# about a target of 4.95 ns, and hold repair took 603 cells at the slow corner and 1,391 at the fast
# one. The target is raised to the registers' 90% quantile, partitions included.
set tree_target_quantile 0.9
set tree_pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
set tree_pad_stage_delays {0.62 0.26}
set tree_pad_buffer sg13g2_buf_8
set tree_pad_buffer_delay 0.1
set partition_clock_pin clk
