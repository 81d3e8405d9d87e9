proc footprint {master_name} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name ""]
}

# Sizing and buffering only, so that the netlist stays equivalent to the base's. Slews keep the base's 30% margin,
# and are repaired again after the timing repairs, which can take buffers out. New and resized cells are then
# legalized around every other cell, which stays locked; a swap of Vt keeps the footprint and the pins, so such a
# cell stays locked and keeps its wires. masters holds each instance's master name from before.
# The repairs run with the global router's incremental mode closed, as in the base's global-route stage: on
# global-route parasitics the resizer keeps its own incremental routing, and with the mode also opened around it
# (flow17's trial) a rerouted net was taken off its edges twice, and the router stopped with GRT-0229 on an edge
# usage of 65535. The mode opens for the legalization only, and the caller closes it.
proc repair_in_place {masters} {
    set repair_options {-skip_pin_swap -skip_gate_cloning}
    repair_design -slew_margin 30
    repair_timing -setup -repair_tns 100 -skip_last_gasp {*}$repair_options
    repair_timing -hold -hold_margin 10 -repair_tns 100 {*}$repair_options
    repair_design -slew_margin 30

    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
