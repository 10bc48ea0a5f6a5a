# ECO scripts, applied in order to the routed database
# flow/lib/eco_repair.tcl is not applied: its repair on the channel's routed database split nets
# for a fanout limit that counts antenna diodes, and routing the whole channel again after it left
# four bank BIST address pins at up to 1.516 ns (see the second-pass run record).
set eco_scripts {}
set eco_slew_margin 20
set eco_cap_margin 20
