# ECO scripts, applied in order to the routed database
set eco_scripts {flow/lib/eco_repair.tcl}
set eco_hold_margin 0.02
