source [file join [file dirname [info script]] .. flow settings.tcl]

# Shift mode as signoff times it holds scan_en at 1 by case analysis. The clock gates' SE pins are on scan_en, and
# with that constant OpenSTA no longer carries the clock through ICGx1 (CLK to GCLK) as a clock, so every register
# behind a clock gate is unclocked in shift, its SI hop included. This session counts the untimed SI pins
# with the mode's constraints as they are, then frees scan_en and times the scan hops at both corners. A count of
# zero untimed SI pins with scan_en held, or any SI pin still untimed with it free, stops the session, since
# either means the cause named here is not the one measured.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_build/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow_build/final.spef"}]
open_stage $database {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_shift.sdc

set registers [get_cells -hierarchical -filter "ref_name=~SDFH*"]
proc untimed_si {registers} {
    set count 0
    foreach reg $registers {
        set si [get_pins -of_objects $reg -filter "name==SI"]
        # an SI pin that no clocked check reaches has no finite slack
        if {[get_property $si slack_max] > 1e20} {
            incr count
        }
    }
    return $count
}
set held [untimed_si $registers]
puts [format "shift: scan_en held at 1: %d of %d scan registers with an untimed SI pin" $held [llength $registers]]
if {$held == 0} {
    error "shift: no untimed SI pin with scan_en held, so the gap described above is not there"
}
report_worst_slack -max
report_worst_slack -min

unset_case_analysis [get_ports scan_en]
set free [untimed_si $registers]
puts [format "shift: scan_en free: %d of %d scan registers with an untimed SI pin" $free [llength $registers]]
if {$free > 0} {
    error "shift: $free SI pins stay untimed with scan_en free, so scan_en is not the only cause"
}
puts "shift, scan_en free:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
