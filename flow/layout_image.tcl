source [file join [file dirname [info script]] settings.tcl]

read_db $flow_build/5_repair.odb
set image [file normalize $flow_build/placed.png]

# the layout view needs the GUI's event loop, which gui::show starts and leaves again
gui::show "gui::fit; gui::set_display_controls {Nets/*} visible false; save_image -resolution 0.2 $image" false
