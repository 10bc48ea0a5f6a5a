# ECO scripts, applied in order to the routed database
set eco_scripts {flow/lib/eco_repair.tcl}

# Sign-off's extraction at the slow corner reads about 11% more slew and capacitance than the
# flow's, so the ECO takes what is within 20% of its limit.
set eco_slew_margin 20
set eco_cap_margin 20
set eco_buffer_cell sg13g2_buf_4
# The port buffers stand up to 550 um from their pins, by the logic they feed, and the port's driving
# cell drives that wire: an input port's net within the margin gets a buffer at its pin.
set eco_buffer_at_input_port 1

# Setup by sizing alone on the routed extraction (eco_repair.tcl). With the edge diodes, sign-off
# read -0.0009 ns at the slow corner from lane 1's bank output A_DOUT[23] to tbl_rdata[23]; the
# margin covers the slow corner's 1.12 times the nominal capacitance that the ECO times with.
set eco_setup_sizing 1
set eco_setup_margin 0.1
