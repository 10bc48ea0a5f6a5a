# ECO scripts, applied in order to the routed database
set eco_scripts {flow/lib/eco_repair.tcl}

# Sign-off's extraction at the slow corner reads about 11% more slew and capacitance than the
# flow's, so the ECO takes what is within 20% of its limit.
set eco_slew_margin 20
set eco_cap_margin 20
set eco_buffer_cell sg13g2_buf_4
