# rails, band straps, and the pin straps that cross the banks
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $logic_strap_layer -width $logic_strap_width \
  -pitch $logic_strap_pitch -offset [expr {$logic_strap_pitch / 4}]
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width \
  -pitch $pin_strap_pitch -offset [expr {$pin_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $logic_strap_layer]
add_pdn_connect -grid core -layers [list $logic_strap_layer $pin_strap_layer]

# Bank supply pins on Metal4 meet the pin straps. The core grid stops closer to a bank than the
# placement halo, so that the band straps reach the rails of the row next to the bank.
define_pdn_grid -name bank -macro -cells $bank_master -grid_over_boundary \
  -halo [list $bank_halo_x $bank_grid_halo_y $bank_halo_x $bank_grid_halo_y]
add_pdn_connect -grid bank -layers [list Metal4 $pin_strap_layer]

pdngen
