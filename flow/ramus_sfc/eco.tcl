# ECO scripts, applied in order to the routed database. On the fifteenth closure run the repair
# sized 216 drivers, buffered the rest and put 1,478 hold cells, and the incremental global route
# of the changed nets then ran in maze routing for over ten minutes. On the eighteenth run it routed
# (424 cells and 699 nets changed) and took hold at the slow corner to met and slew misses from 69
# to 25, but the router rerouted 457 other nets (3.4%, over the ECO check's 1%) and the antenna
# diodes it added were not in the ECO's report, so the stage failed the check
# (scripts/eco_wire_check.py). The ECO now takes only what sign-off's figures name: it times at each
# corner's RC, with each mode's SDC for hold, and its slew margin is 5% instead of 20% at the
# nominal RC; the diodes are in its report.
set eco_scripts {flow/lib/eco_repair.tcl}
set eco_corner_parasitics 1

# The slew and capacitance repair of the routed database, at the slow corner's RC (1.12 times the
# rules' capacitance, as sign-off reads it): what is within 5% of its limit. With 10% the
# twenty-seventh run's ECO changed 306 cells and the router rerouted 426 other nets (3.1%), over
# the wire check's limit; with 5%, 260 cells and 322 nets, and its own routing and diodes left
# some pins at 1.005 to 1.009 ns on the nominal extraction.
set eco_slew_margin 5
set eco_cap_margin 5
# Long nets are left at 5% like the others. A wider margin on nets over 2 mm with a repeater halfway
# (eco_long_net_length 2000, eco_long_net_margin 20, eco_repair.tcl) was tried on the twenty-seventh
# run's routed layout: it put 30 repeaters at the bend of the nets between the port strip and the
# spine's east end, which run side by side through the plain channel between SW and SC; their
# routing rerouted 479 other nets (3.5%, over the wire check's 3%), and six of the repeaters' input
# nets read 1.01 to 1.54 ns of slew on the final extraction.
set eco_buffer_cell sg13g2_buf_4
# At the top the drivers without a larger size are buffers of long wires: on a copy of the
# sixteenth run the ECO put a buffer beside wire11632 (sg13g2_buf_16), which then drove the whole
# wire (625 fF), and the scan output path behind it fell from -0.199 ns to -0.826 ns. Only the
# partitions' outputs are buffered, each with all its loads, by a buffer put at the pin and
# legalized to the nearest free site of the fences. The rows between the fences and the partitions
# stay blocked: with the blockages lifted for the ECO's legalization, the new cells stood there
# and the placement check failed on them once the blockages were drawn again (DPL-0004, on a copy
# of the nineteenth closure run's routed layout), and fill would fill those rows.
set eco_buffer_beside_driver 0
set eco_buffer_at_block_pin 1
# a buffer without a larger size and with one load gets a repeater halfway, a logic cell a buffer
# beside it (eco_repair.tcl)
set eco_repeater_cell sg13g2_buf_16

# gates left over the antenna ratio by the router's diode rounds are sized up (eco_repair.tcl)
set eco_antenna_sizing 1

# Hold on the routed layout, one corner and one mode a session (eco_hold_list.tcl), as sign-off
# times it: the flow's hold repair works on global routes, and the nineteenth closure run's
# extraction read hold -0.166 ns at the slow corner, -0.197 ns typical and -0.232 ns fast. Delay
# cells go at the endpoints' pins; their delays are the kit's for a light load (0.001 to 0.0234 pF,
# input slew under 0.1 ns): 0.18 to 0.33 ns at the slow corner, 0.08 to 0.15 ns at the fast one,
# taken at the low end for the count, and at the typical corner between them.
set eco_hold_corners {slow typ fast}
set eco_hold_modes {func shift mbist}
set eco_hold_cell sg13g2_dlygate4sd1_1
set eco_hold_cell_delay {slow 0.22 typ 0.12 fast 0.08}
# Where one or two sg13g2_dlygate4sd3_1 do what the short cells do, they go instead: 16.3 um2
# where three sg13g2_dlygate4sd1_1 take 43.5 um2, and 0.66 ns at the slow corner on a light load
# (0.0234 pF) where three short ones take 0.85 ns. The fortieth run's first round put hold cells
# at 206 endpoints, most of them two or three short ones, and its routing rerouted 397 other nets,
# over the wire check's 3%. Delays as for the short cell: the kit's for the lightest load
# (0.001 pF) at each corner, and the one for 0.0234 pF for the setup room at the slow corner.
set eco_hold_long_cell sg13g2_dlygate4sd3_1
set eco_hold_long_delay {slow 0.54 typ 0.35 fast 0.24}
set eco_hold_long_setup_delay 0.66
set eco_hold_margin 0.05
set eco_hold_setup_margin 0.1

# The incremental global route of the changed nets counts the detailed routes as its usage, which
# exceeds its capacity in places; its rounds to clear that overflow ran past eight minutes in maze
# routing on the fifteenth closure run. The changed nets' overflow is left to the detailed router.
set eco_route_args {-allow_congestion -congestion_iterations 5}

# The top gate (sg13g2_slgcp_1, the kit's one size) drove its tree's first two buffers over 0.174 pF
# on the recorded layout, 1.101 to 1.105 ns of slew at sign-off's slow corner. Its loads go to an
# sg13g2_buf_16 beside it, behind a delay cell that keeps the registers below it where they were.
# Trials of the third round on the recorded layout (nominal extraction, slow corner; 1,217 and 683
# registers below the gate's two loads, at 4.486 and 4.932 ns on average before): the buffer alone
# brought them 0.61 ns earlier, behind sg13g2_dlygate4sd1_1 0.38 ns earlier, and behind
# sg13g2_dlygate4sd3_1 0.03 ns later, with the gate's output at 0.087 ns of slew (eco_repair.tcl).
set eco_gate_chains {u_clock_reset.u_top_gate.u_icg {sg13g2_dlygate4sd3_1 sg13g2_buf_16}}

# Setup on the routed extraction, by sizing alone (eco_repair.tcl). The thirty-second closure run's
# routed database read -0.698 ns at the slow corner, on an event input through two of the flow's
# delay cells driving long wires and on the crossings from aclk through an sg13g2_nand2_1 that
# drove 0.150 pF (1.301 ns); the flow's last global route had read -0.782 ns after its repairs had
# met setup on the route before it. The margin leaves room for the mode SDCs' port budgets, which
# the flow SDC counts from another register.
set eco_setup_sizing 1
set eco_setup_margin 0.1

# Antenna diodes beside the far gate pins of the changed nets, ahead of their route (eco_repair.tcl)
set eco_diode_cell sg13g2_antennanp
set eco_diode_reach 100

# Legalizing keeps a changed cell within reach (eco_repair.tcl): a sized cell that it would take
# farther keeps its former size and place, and a diode put ahead is taken out. 60 um of move adds
# at most about 120 um of wire, 25 fF at the layer values, where the thirty-fifth run's moves of
# 100 to 735 um added up to 0.45 pF to a net; the thirty-seventh run's first round took six long-wire
# buffers (sg13g2_buf_8 to sg13g2_buf_16) 38 to 47 um and a register 94 um.
set eco_move_limit 60
