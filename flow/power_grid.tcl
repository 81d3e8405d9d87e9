add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the lower straps, also over the SRAMs, whose obstructions stop at M4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 only bridges M6 to M8, under the sparse M9 pairs, so it takes few signal tracks
set pair_spacing [expr {3.0 - 1.6}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {3.0 - 0.544}] -pitch 12.0 -offset 2.528

# upper pairs of VDD and VSS 3 um apart, every 6 um over the source groups, which draw most of the current,
# and every 12 um elsewhere; each run of pairs ends one pair spacing before the next begins
proc upper_straps {layer from to pitch} {
    upvar pair_spacing spacing
    set count [expr {int(floor(($to - $from - 6.0) / $pitch)) + 1}]
    if {$count > 0} {
        add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing $spacing -pitch $pitch \
            -offset [expr {$from + 0.2}] -number_of_straps $count
    }
}
set x_edges [list 0.0 [expr {[lindex $group_spans 0 1] - $core_left}] [expr {[lindex $group_spans end 0] - $core_left}] \
    $core_width]
upper_straps M9 [lindex $x_edges 0] [lindex $x_edges 1] 6.0
upper_straps M9 [lindex $x_edges 1] [lindex $x_edges 2] 12.0
upper_straps M9 [lindex $x_edges 2] [lindex $x_edges 3] 6.0
set y_edges [list 0.0 [expr {$macro_bottom - $core_bottom}] [expr {$groups_top - $core_bottom}] $core_height]
upper_straps M8 [lindex $y_edges 0] [lindex $y_edges 1] 12.0
upper_straps M8 [lindex $y_edges 1] [lindex $y_edges 2] 6.0
upper_straps M8 [lindex $y_edges 2] [lindex $y_edges 3] 12.0

# via arrays at the pitches that the DRC deck needs between M6 and M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4 joined to the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} \
    -orient {R0 MY MX R180}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply shape joined, with the SRAMs and taps on it
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
