source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "5_repair"}]
read_db $flow_build/$stage.odb
set image [file normalize $flow_build/$stage.png]

# the layout view needs the GUI's event loop, which gui::show starts and leaves again
gui::show "gui::fit; gui::set_display_controls {Nets/*} visible false; save_image -resolution 0.2 $image" false
