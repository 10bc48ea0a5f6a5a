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
set hold_margin 0.05
set early_registers {}
set repair_hold 1
set cts_padding 1
