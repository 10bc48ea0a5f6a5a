set design ramus_sfc
set grid_style top

# the flow sdc leaves test_mode and scan_en free, so that repair sees the scan paths
set sdc_flow constraints/ramus_sfc_flow.sdc
set sdc_func constraints/ramus_sfc_func.sdc

# partition views
set channel_master sfc_channel
lappend extra_lefs build/sfc_channel/sfc_channel.lef
lappend extra_libs(slow) build/sfc_channel/sfc_channel_slow.lib
lappend extra_libs(fast) build/sfc_channel/sfc_channel_fast.lib
lappend extra_libs(typ) build/sfc_channel/sfc_channel_typ.lib

# partitions by cell
set channel_cells {
  u_channel0 {0 north R0}
  u_channel3 {2 north R0}
  u_channel1 {0 south MX}
  u_channel2 {1 south MX}
}

# floorplan
set utilization 0.58

# The top's wires run millimetres from the pins to the fences and the partitions. Their buffers
# and port buffers take the fences too, about a sixth of the logic's area on the first placements, so the
# fences are sized for it.
set repair_allowance 1.15
# Global placement filled the band to 51% and NC to 65% with both fences sized at 58%, and hold
# repair then put 1,795 of its 1,994 cells in NC, which reached 87% and failed legalizing at global
# route. The band is sized for a share of its cells, and NC takes the rest of the fenced area.
set spine_share 0.8
# The band's share came to 8 rows (30.24 um), and the flow's repairs filled them: on the thirty-fifth
# closure run's routed layout the band held 94 to 100% of its rows' width from x = 700 to 2,300 um.
# With no free site there, the routed ECO's legalizing took the cells that it sized to the nearest
# gap 100 to 735 um away (place7570 to 618 um, and the path through it from -0.162 to -1.338 ns),
# and the antenna repair's diodes up to 1.1 mm from their gates. The band may get rows beyond its
# share (spine_extra_rows), taken from the 40 um that the north partitions' halo leaves free above
# it, and the column then gives up as much area, so that the fences keep the top's starting
# utilization. Eight more rows with the column kept (the thirty-seventh run) read setup +0.283 ns
# on the last global route (-0.747 ns on the thirty-fifth run) and routed in 513 s (1,614 s), and
# sign-off passed on its layout, but the fences then held the placed cells at 42.8% against the
# specification's 58% (scripts/check_floorplan.tcl). With four extra rows and the column narrowed to
# 202 um, the placed cells took 50.5% of the band and 65.7% of the column (thirty-eighth run's
# placement, stopped there), against 53.3% and 60.4% with none. With two (the fortieth run), the
# routed layout filled the band's rows to 75 to 100% of their width from x = 700 to 3,100 um, but to
# 30 to 56% west of 600 um and under 62% east of 3,300 um, falling to 1% at its east end; the
# column held 82.6% and the port strip 22%. A band shaped to that (twelve rows between x = 600 and
# 3,300 um and three outside, commit fac5227) with a 300 um strip and the column 232 um wide
# (the forty-third run) changed the tree: the hold repair after it put about 1,000 cells on the
# tracker's scan links at the fast corner (u_tracker.phase[148], on the top gate's branch at
# 1.592 ns, into evt_phase_q[185] on the free branch at 2.198 ns), where the fortieth run's put 11,
# the first global route read 2.58 m of wire (2.22 m), and the routed ECO's first round rerouted
# 872 other nets (6.5%). The fortieth run's fences stand: two extra rows, no shaping.
set spine_extra_rows 2
set plain_channel 36.0
set edge_margin_x 7.68
set edge_margin_y 7.56
set channel_halo 4.8
set root_gate_master sg13g2_slgcp_1
set root_gate_pattern {u_clock_reset.*u_icg}

# North edge, from the die edge inward: outer VDD bus, inner VSS bus, partitions. Each tap feeds
# its bus over W/10 to either side, and at 12 um the buses' spreading took most of the first
# passes' 1.7% drop. The north row moves south by what they grow. The VDD straps cross the VSS bus
# on jumpers, whose length is the VSS bus's height. With 35 um buses the fifteenth closure run read
# 1.488% on VDD and 1.195% on VSS against 1.1%; widening the straps over the south row and the
# jumpers (below) read 1.150% and 1.003% on its layout (sign-off's ir check on a copy with the
# shapes added). The VDD bus, which feeds the jumpers, grew by 10 um for the rest, and the
# sixteenth run read 1.1024% on VDD with it. The seventeenth run, with a 50 um bus and the north
# row 5 um further south, stalled in the antenna repair on a last global route that left 10 edges
# overflowing at the band's east neck above the notch; the buses keep their 80 um together. The
# sixteenth run's VSS read 1.0068% (at u_channel1) against VDD's 1.1024%, and VDD's extra share is
# its jumpers under the VSS bus, whose length is that bus's height: 5.5 um go from the VSS bus to
# the VDD bus, which shortens the jumpers by as much.
set outer_bus_width 50.5
set inner_bus_width 29.5
set bus_edge_gap 2.0
set bus_gap 4.0
set jumper_gap 6.0
set strap_bus_space 1.8
set jumper_rail_space 0.5
set bus_clearance 30.0
# TopMetal1 over 30 um wide needs slits: each bus is two bars with a gap
set bus_bar_max 30.0
set bus_slot 2.0

# the port strip, in rows below the south partitions and half its width about the SW-SC channel,
# for the port buffers of the south edge only (place.tcl)
set south_strip_rows 12
# 500 um wide, the strip held its cells at 22% of its rows on the fortieth run's routed layout (its
# 151 pins span 72 um); it keeps that width with the fortieth run's fences (spine_extra_rows)
set south_strip_half 250.0
set port_strip_buffers_only 1

# sg13g2_buf_1 stays in repair at the top. On the routed extraction the nets it drove read 1.5 to
# 1.8 times the slew of their global route, where repair_design had judged them (nineteenth closure
# run: fanout10280, eight scan enables over 213 x 226 um, 0.578 ns on the route and 1.054 ns at
# sign-off), and the routed ECO sizes such drivers (eco.tcl). Without it (the twenty-fifth run), the
# fast hold stage after the tree spread the legalized placement by 22.2 um on average, where the
# same flow with it spread 5.5 um (the twenty-sixth run), and the first global route read 2.835 m of
# wire and setup -2.330 ns.

# No buffer at the partitions' outputs at placement: the band's fence stops 50 to 160 um short of
# their pins, so the buffers stood 48 to 246 um away, and
# legalizing them with the repairs failed the twentieth and twenty-second runs (DPL-0036). The
# routed ECO buffers a partition output at its pin.

# routing
set min_signal_layer Metal2
set max_signal_layer TopMetal1
# The SDC is not read again on each fresh route (sdc_on_route, common.tcl): the port budgets count
# from the register picked before it, and the routed ECO, which reads the SDC on the extraction,
# mends what the routed layout then misses behind input ports (the fortieth run: hold at 206
# endpoints at the fast corner, setup +0.607 ns). Read again, the budgets count from the registers'
# mean on the route, as at sign-off, but each corner's hold repair sees setup at its own corner
# only: on the forty-fourth run the fast corner's repair put three sg13g2_dlygate4sd3_1 on event
# inputs (3.15 ns at the slow corner) and eleven of them missed setup after the ECO's rounds, by up
# to 0.931 ns; with the fortieth run's fences (forty-fifth run) the hold repairs filled the fences
# until legalizing an antenna diode failed after detailed routing (DPL-0036). The tracker's event
# registers are clocked about 0.67 ns after the mean at the slow corner (4.897 ns against 4.231 ns
# on the forty-second run's last electrical repair).
set sdc_on_route 0
# The tree is balanced, and setup, hold and the electrical limits repaired, on fresh global routes
# with layer values fitted to the top's own extraction. On placement estimates with the platform's
# values the fifteenth closure run met setup by 0.49 ns and hold after repair, and its routed
# extraction read -2.218 ns and -1.005 ns: the tracker's nets in NC run 2.6 times their bounding
# box on the global route (_1276_: 181 um, 468 um of guides, 473 um routed), the platform reads
# Metal5 at 0.086 fF/um where the extraction gives 0.195, and on estimates the tracker's clock
# arrivals were up to 0.7 ns off their routed ones (0.37 ns standard deviation). On the global route
# with the fitted values that error fell to 0.105 ns, the worst 0.17.
set parasitics_on_route 1
# fitted by scripts/fit_layer_rc.py to the thirty-fourth closure run's routed DEF and nominal
# extraction (9,843 nets; 498.83 pF fitted against 504.87 pF): layer, fF/um, ohm/um (vias lumped
# into the resistance). The fifteenth run's fit (Metal2 0.1504, Metal3 0.1713, Metal5 0.1952 fF/um)
# read the thirty-fourth run's wires 8 to 10% light: the flow's repairs aimed at 80% of the slew
# limit on its global routes, and the routed extraction put 265 pins within 5% of it.
set layer_rc {
  Metal2 0.1635 1.0020
  Metal3 0.1873 0.7639
  Metal4 0.1861 0.8200
  Metal5 0.2154 0.8580
  TopMetal1 0.1129 0.4448
}
# The register-interface and test nets of the south pins reach the spine through the 36 um plain
# channel between SW and SC, the only vertical passage there besides the die's edge margins, or
# over the partitions on TopMetal1. With the stock adjustments (Metal4 and TopMetal1 at 0.15)
# global routing took them round SW's west edge, 4.3 to 4.7 mm for 1.14 mm of height, and needed
# 91 extra iterations and 34 minutes to leave 27 overflowing edges (twelfth closure run; 404 slew
# and 46 capacitance misses). The passages hold no cell pins, so the vertical layers above Metal2
# keep no reserve here: on the thirteenth run's placement the route then converged after 16 extra
# iterations in 99 s, those nets ran 1.2 to 1.7 mm, and 87 slew and capacitance misses were left.
# Metal2 keeps its reserve for the pin escapes in the band: at 0.4 as well, detailed routing of the
# thirteenth run had 889 faults after its fourth pass where the twelfth had 13.
# The strip above the notch, 86 um between the die's edge and u_channel3, is the only way to that
# partition's 210 pins, which stand on every Metal2 track over 92 um of its south edge; its
# horizontal tracks are Metal3's and Metal5's alone. With Metal3 at the common 0.5 and Metal5 at
# 0.15, 232 nets crossed the strip's west end in the sixteenth run, and its last global route sent
# others round the whole partition: net8236 (to u_channel3/tbl_wdata[16]) went up NC, east above
# u_channel3 and down the east margin, 4.48 mm for a span of 1 mm (slew 4.230 ns). Fresh global
# routes of that run's repaired placement (scratch sessions, 4 threads): Metal3 0.5 and Metal5
# 0.15, 25 extra iterations in 100 s, 2.738 m, 71 slew and capacitance misses (worst 4.230 ns),
# setup +0.157 ns; Metal3 0.3, 4 iterations in 11 s, 2.629 m, 23 misses (worst 1.315 ns), setup
# +0.029 ns; Metal3 0.25 and Metal5 0.05, 4 iterations in 11 s, 2.616 m, 23 misses (worst
# 1.154 ns), setup +0.237 ns and no partition's input over 1.13 ns.
set layer_adjustments {Metal3 0.25 Metal4 0.0 Metal5 0.05 TopMetal1 0.0}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# Edge diodes beside the gates that the partitions drive, and beside the gates behind the top's
# input ports, on through the hold repair's delay cells up to the port buffer (diodes.tcl). A
# partition's input gates have theirs inside it; at the top they would stand in the full NC column.
# The delay cells on the event ports sit at the north end of NC, where the rows are full: a port
# buffer can stand 200 um from the delay cell that drives it, and the column's top 400 um hold
# cells over 94% of their rows after the hold repairs, so that legalizing took the diodes up to
# 440 um from their gates and failed on the last route's (runs/closure_fourteenth_steps.rst). The
# diodes get an apron beside the column's top, opened after placement, and a diode within the
# column's half width and the apron guards a gate.
set diode_block_outputs {sfc_channel}
set diode_input_ports 1
set diode_through_cells {^sg13g2_dlygate}
set diode_apron {60.0 420.0}
set diode_guard 170.0

# grid
set rail_width 0.44
set strap_layer TopMetal1
# The first pass's 10 um straps dropped 2.25% on VDD and 2.13% on VSS against 1.1% at the south arm.
# Over the partitions and up to the buses they are 28 um wide (over the north row they carry both
# channel rows' current); in the gaps between the partitions they are 14 um, for the TopMetal1
# tracks of the top's nets. Widening them over the south row too took the fifteenth run's drop at
# u_channel2 from 17.9 mV to 13.4 mV on VDD (sign-off's ir check on a copy of its layout).
set strap_width 14.0
set strap_wide_width 28.0
set strap_wide_over {u_channel0 u_channel3 u_channel1 u_channel2}
# The top's own nets run north and south on TopMetal1 between x 2,000 and 2,500 um, over SC and up
# NC: 23 of the 30 mm of vertical TopMetal1 wire of the fifteenth run, 171 nets. With every strap
# widened there, the tree's first global route took over 78 extra iterations (the first start of
# the sixteenth run); with the straps of this window left at 14 um, sign-off's ir check on a copy
# of the fifteenth run's layout read 1.158% on VDD and 1.008% on VSS, against 1.150% and 1.003%
# with none left narrow.
set strap_narrow_windows {{1950.0 2550.0}}
set strap_pitch 75.6
set strap_via_columns 8
set tap_width 20.0

# placement
set place_density 0.70
set timing_driven 1
# The placer leaves some cells on the blocked core outside the fences, far from any row, and the
# hold buffers of the event ports fill the top of the NC column, so cells may move far.
set legalize_displacement {4000 1100}

# the root gates' enable registers are clocked on an early branch (clock.tcl): their scan links
# pass a lockup latch (flow/ramus_sfc/stitch.tcl)
set scan_stitch_script flow/ramus_sfc/stitch.tcl
set scan_lockup_patterns {{^u_clock_reset\.g_channel_gate\\\[\d\\\]\.u_gate\.enable}}

# the abstract for the chip, which routes TopMetal2 over the L and taps the supply buses from it
set abstract_top_layer TopMetal1
