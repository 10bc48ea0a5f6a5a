# ECO scripts, applied in order to the routed database
set eco_scripts {flow/lib/eco_repair.tcl}

# The slew and capacitance repair of the routed database (as at the channel): sign-off's
# extraction reads more slew and capacitance than the flow's, so the ECO takes what is within 20%
# of its limit.
set eco_slew_margin 20
set eco_cap_margin 20
set eco_buffer_cell sg13g2_buf_4
