source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "5_repair"}]
read_db $flow_build/$stage.odb
set image [file normalize $flow_build/$stage.png]

# the layout view needs the GUI's event loop, which gui::show starts and leaves again
# before routing the nets are hidden; a routed stage shows its signal and clock wires, without the supply grid
if {$stage eq "final"} {
    set nets "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false"
} else {
    set nets "gui::set_display_controls {Nets/*} visible false"
}
gui::show "gui::fit; $nets; save_image -resolution 0.2 $image" false
