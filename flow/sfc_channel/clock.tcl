# tree cells; the kit's fanout limit of 8 binds the tree too
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 100

# The bank clock pins hang on the register tree, not on a macro tree of their own. The capture
# registers take the bank output 6.6 to 6.9 ns after the bank clock, so their clock must not arrive
# before the bank's.
set bank_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set bank_clock_buffer sg13g2_buf_4

# clock nets on the middle layers
set clock_min_layer Metal3
set clock_max_layer Metal5

# repair after the tree; setup is read about 0.6 ns worse at global route than after the tree
set setup_margin 0.05
# Hold after the tree takes 0.05 ns more than the routes need, since the estimates read hold
# about 0.05 ns better than global routing does; 257 buffers added after global routing instead
# left 245 overflowing edges in the port corridor.
set hold_margin_tree 0.1
set hold_margin_route 0.05
set early_registers {}
# hold is repaired one corner a session, after the tree and after global routing (hold.tcl)
set repair_hold 1
# Electrical repair at global route leaves room for the extracted wires: the first pass left bank
# outputs at up to 87 fF against 64 fF after routing, and with margins of 20% and 30% the second
# left 16 pins at 1.091 ns against 1 ns and one bank output at 66.18 fF against 64 fF.
set slew_margin 30
set cap_margin 40
set cts_padding 1

# antenna diodes again after the last electrical repair at global route (electrical.tcl)
set final_antenna_repair 0
