source [file join [file dirname [info script]] .. flow settings.tcl]

set shrink_build $flow_build/shrink
open_stage $shrink_build/2_legalize.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
file mkdir $shrink_build/reports

# Sizing and buffering are judged on global routes, before the detailed route of the whole block. The global
# router takes its routes from the guides in the database: the base's guides for the nets that keep their wires
# and the legalization's for the nets that it routed again.
proc report_state {label} {
    estimate_parasitics -global_routing
    puts "repair: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
report_state "after legalization"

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

report_state "after sizing and buffering"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "repair: $added cells added, $resized resized"
write_db $shrink_build/3_repair.odb
