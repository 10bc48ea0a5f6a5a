set design sfc_channel
set grid_style partition

# the flow sdc leaves test_mode and scan_en free, so that repair sees the scan paths
set sdc_flow constraints/sfc_channel_flow.sdc
set sdc_func constraints/sfc_channel_func.sdc

# floorplan
set utilization 0.53
set corridor_width 100.0
set corridor_density 0.2
set edge_margin_x 7.68
set edge_margin_y 7.56
set bank_halo_x 4.8
set bank_halo_y 7.56
set bank_pattern {g_lane\\?\[(\d+)}

# lane to bank position, pin edges toward the logic band
set bank_position {
  0 {west north R0}
  1 {east north R0}
  2 {west south MX}
  3 {east south MX}
}

# routing; every port net climbs the corridor between the lower banks, where the hold buffers of
# the input ports sit too, and one Metal2 edge there overflowed with 0.65 held back
set metal2_adjustment 0.55
set min_signal_layer Metal2
set max_signal_layer Metal5
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Edge diodes (diodes.tcl): the top's wires reach the gates behind the input ports, and a bank's own
# wire takes up to 41% of the antenna ratio at its inputs. Tied bank inputs keep their tie cell's
# short net.
# A diode at each port pin as well, for the top's wire into it, inputs and outputs alike.
set diode_input_ports 1
set diode_port_pins 1
set diode_block_inputs [list $bank_master]

# grid
set rail_width 0.44
set logic_strap_layer Metal4
set logic_strap_width 2.0
set logic_strap_pitch 40.32
set pin_strap_layer Metal5
set pin_strap_width 2.5
set pin_strap_pitch 40.32
# The first pass stopped the band straps at the 7.56 um halo, short of the rails of the row next to
# the upper banks: that row read 1.10% of drop against 0.5%.
set bank_grid_halo_y 2.0

# placement
set place_density 0.72
set timing_driven 1
set legalize_displacement {500 100}

# views for the top
set abstract_stage 6_final
