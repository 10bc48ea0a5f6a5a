# ECO scripts, applied in order to the routed database
# flow/lib/eco_repair.tcl is left out: on the rebuilt channel its three new buffers' output nets
# were left open, and the router wrote back every net without its Metal2 to Metal4 area patches
# (8,550 Min_Area faults in sign-off's routing check), see runs/closure_first_steps.rst.
set eco_scripts {}

# Sign-off's extraction at the slow corner reads about 11% more slew and capacitance than the
# flow's, so the ECO takes what is within 20% of its limit.
set eco_slew_margin 20
set eco_cap_margin 20
set eco_buffer_cell sg13g2_buf_4
