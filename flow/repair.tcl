source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_build/4_place.odb slow
read_constraints constraints/anoa_svc_func.sdc
set block [ord::get_db_block]

# the resizer leaves a net under case analysis unbuffered, and scan_en reaches every flop, so the mode pins
# are released here to get their buffer trees
release_mode_pins

# one tie cell for each load, and a buffer at every port
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)$} $master -> level]} {
        set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
        repair_tie_fanout -separation 1 $library/$master/[string index $level 0]
    }
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# slews are repaired with a margin, because routed wires come out longer than the placement estimate
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# every cell on its rails
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

# cell count and Vt shares, taps aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
    dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]

write_db $flow_build/5_repair.odb
