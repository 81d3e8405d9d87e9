source [file join [file dirname [info script]] .. flow settings.tcl]

set shrink_build $flow_build/shrink
open_stage $shrink_build/3_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
file mkdir $shrink_build/reports

# parasitics of the rerouted layout, one model for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $shrink_build/3_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $shrink_build/3_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

proc connections {net} {
    set terms [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [connections $net]
    }
}

source [file join [file dirname [info script]] resize.tcl]
repair_in_place $masters

# wires of every net whose connections or cell footprints changed are routed again
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [connections $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $masters [$inst getName]]
                || [footprint [dict get $masters [$inst getName]]] ne [footprint [[$inst getMaster] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "repair: wires of $changed nets destroyed"
global_route -end_incremental -congestion_report_file $shrink_build/reports/congestion_repair.rpt

set route_options [list -droute_end_iter 64 -verbose 1 -output_drc $shrink_build/reports/repair_drc.rpt]
source [file join [file dirname [info script]] droute.tcl]
route_once $route_options $shrink_build/reports/repair_retry.txt
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_options
}
if {![design_is_routed]} {
    error "repair: nets are left unrouted"
}

global_connect
# under the base's name for its routed stage, which the base's extraction, ECO and finish read
write_db $shrink_build/8_detail_route.odb
