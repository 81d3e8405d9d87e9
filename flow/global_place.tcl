source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_build/3_scan.odb slow
read_constraints constraints/anoa_svc_func.sdc
set block [ord::get_db_block]

# The north strip is placed at 20% density, so that the second revision moves few cells out of it. With the
# whole core at 70% (flow14) the strip held 12,600 cells and the cut moved 8.7% of all cells by 19 um on average;
# the cut, its legalization and sizing and buffering then ended at -188 ps with the rows below too full for the
# added buffers. At 20% it holds 2,300 and the cut moves 1.5% by 9 um. The blockage is taken out before the
# cells are legalized, because the detailed placer treats a partial blockage as a full one.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set core_width [expr {double([$core dx]) / $dbu}]
set free_area [expr {$core_width * [$core dy] / $dbu - $macro_area}]
set core_top [expr {double([$core yMax]) / $dbu}]
set strip_bottom [expr {$core_top - 0.09 * $free_area / $core_width}]
set strip_blockage [odb::dbBlockage_create $block [$core xMin] [expr {round($strip_bottom * $dbu)}] [$core xMax] [$core yMax]]
$strip_blockage setMaxDensity 20
global_placement -timing_driven -routability_driven -density 0.70 -skip_io
odb::dbBlockage_destroy $strip_blockage

# clock domain of each scan flop, traced back through buffers and clock gates to a clock pin
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $source
    return $source
}

set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $x $y $inst]
}

# a chain runs down the west half of its slice and back up the east half, so both of its pins sit on the north edge
proc chain_order {members} {
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $members $half end]]
    set order {}
    foreach member [concat $west $east] {
        lappend order [lindex $member 2]
    }
    return $order
}

# each first synchroniser stage is followed by its own second stage, so no chain can end on it
proc keep_synchronisers {order} {
    set names {}
    foreach inst $order {
        lappend names [$inst getName]
    }
    foreach inst $order {
        set name [$inst getName]
        if {![string match *stage_1* $name]} continue
        set partner [lsearch -exact $names [regsub {stage_1} $name stage_2]]
        if {$partner < 0} continue
        set second [lindex $order $partner]
        set order [lreplace $order $partner $partner]
        set names [lreplace $names $partner $partner]
        set position [expr {[lsearch -exact $names $name] + 1}]
        set order [linsert $order $position $second]
        set names [linsert $names $position [$second getName]]
    }
    if {[string match *stage_1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    return $order
}

proc stitch {chain order} {
    global block
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$block getInstCount]_[llength [$block getNets]]"]
            $output connect $net
        }
    }

    # scan_out is held low outside test mode, as in the RTL, so it never shows an unreset register
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net test_mode]
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $out_net
    $bterm connect $out_net
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    drop_unused $tie_net
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# the tie behind each scan_out in the RTL goes once nothing else uses it
proc drop_unused {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            lappend drivers [$iterm getInst]
        }
        if {[llength $drivers] != 1} return
        set driver [lindex $drivers 0]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {[llength $inputs] != 1} return
        set net [lindex $inputs 0]
    }
}

# fifteen chains of equal length on clk, each over its own slice of the width, and one on ring_clk
set core_chains 15
set members [lsort -integer -index 0 $flops(clk)]
set total [llength $members]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    stitch $chain [keep_synchronisers [chain_order [lrange $members $first $last]]]
    set first [expr {$last + 1}]
}
stitch 15 [keep_synchronisers [chain_order $flops(ring_clk)]]
puts "scan stitch: [llength $flops(clk)] flops on clk in $core_chains chains, [llength $flops(ring_clk)] on ring_clk"

# every cell on its supplies
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# no endpoint without a constraint, except the reset synchronisers' first stages, which only set_max_delay bounds
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
set faults {}
foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
    set pin [get_pins -quiet $line]
    if {$pin ne "" && [llength [find_timing_paths -from [get_ports {rst_n ring_rst_n}] -to $pin]] > 0} continue
    lappend faults $line
}
if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "constraints: check_setup finds [llength $faults] faults"
}
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $flow_build/4_place.odb
