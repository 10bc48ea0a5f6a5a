source flow/lib/common.tcl

set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build_dir/$stage.odb

# supply nets hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# save_image needs an explicit area when the gui has no display
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [um [$die xMax]] [um [$die yMax]]]
set resolution [expr {[um [$die xMax]] / 1000.0}]
save_image -area $area -resolution $resolution $::env(IMAGE)
exit
