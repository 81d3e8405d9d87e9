source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_insertion: $name is not set"
    }
}
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
if {![file isfile $database]} {
    error "clock_insertion: no database $database"
}
if {![file isfile $spef]} {
    error "clock_insertion: no SPEF $spef"
}

# the parasitics go in ahead of the constraints, as in the finish stage, so that the port budgets count from the
# routed clock arrivals
set corners {slow fast}
open_stage $database $corners
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
sta::find_timing_cmd 0

# sinks
set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 11} {
    error "clock_insertion: [llength $srams] fakeram_256x64 instances in $database, 11 expected"
}
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
    error "clock_insertion: no clock gates in $database"
}
set group_of {}
foreach pin [get_pins -of_objects $srams -filter "lib_pin_name == clk"] {
    dict set group_of $pin sram
}
foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == CLK"] {
    dict set group_of $pin gates
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $group_of $pin]} {
        dict set group_of $pin registers
    }
}

# {clock {corner ps}}: the latest propagated arrival of each clock's rising edge at the pin. The clock and the
# corner are parsed from the path's tag, because the Tcl path object gives neither.
proc rising_arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
            dict set found $clock $corner $time
        }
    }
    $paths finish
    return $found
}

# arrivals by clock, corner and group
set missing {}
dict for {pin group} $group_of {
    set arrivals [rising_arrivals $pin]
    set clocks [expr {$group eq "sram" ? "clk" : [dict keys $arrivals]}]
    set lacking {}
    foreach corner $corners {
        set reached 0
        foreach clock $clocks {
            if {[dict exists $arrivals $clock $corner]} {
                lappend times($clock,$corner,$group) [dict get $arrivals $clock $corner]
                set pin_time([get_full_name $pin],$clock,$corner) [dict get $arrivals $clock $corner]
                lappend times($clock,$corner,all) [dict get $arrivals $clock $corner]
                set reached 1
            }
        }
        if {!$reached} {
            lappend lacking $corner
        }
    }
    if {[llength $lacking]} {
        lappend missing "[get_full_name $pin] ([join $lacking {, }])"
    }
}
if {[llength $missing]} {
    set more [expr {[llength $missing] > 5 ? " and [expr {[llength $missing] - 5}] more sink pins" : ""}]
    error "clock_insertion: no propagated clock arrival at [join [lrange $missing 0 4] {, }]$more"
}

foreach corner $corners {
    if {[llength [array names times *,$corner,all]] == 0} {
        error "clock_insertion: no clock figures at the $corner corner"
    }
}
foreach {clock group} {clk registers ring_clk registers clk sram clk gates} {
    foreach corner $corners {
        if {![info exists times($clock,$corner,$group)]} {
            error "clock_insertion: no $group of $clock at the $corner corner"
        }
    }
}
foreach corner $corners {
    set count [llength $times(clk,$corner,sram)]
    if {$count != 11} {
        error "clock_insertion: $count SRAM clock pins of clk at the $corner corner, 11 expected"
    }
}

# table
set lines [list "clock insertion delay from the clock port, latest rising edge, in ps" "database $database" ""]
lappend lines [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s %15s" clock corner group pins min mean max skew mean-registers]
foreach clock {clk ring_clk} {
    foreach corner $corners {
        set register_mean ""
        foreach group {registers sram gates all} {
            if {![info exists times($clock,$corner,$group)]} {
                lappend lines [format "%-9s %-6s %-10s %6d %8s %8s %8s %8s %15s" $clock $corner $group 0 - - - - -]
                continue
            }
            set values $times($clock,$corner,$group)
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            if {$group eq "registers"} {
                set register_mean $mean
            }
            set offset [expr {$group in {sram gates} ? [format %+.1f [expr {$mean - $register_mean}]] : "-"}]
            lappend lines [format "%-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %15s" \
                $clock $corner $group [llength $values] $low $mean $high [expr {$high - $low}] $offset]
        }
    }
}

# CLOCK_SUBTREES names a file of clock buffers (the second revision's outline lists those that it moved out of the
# strip); for each, the arrival at its input and the insertion delay and skew at the sinks below it, through buffers,
# inverters and clock gates, so that the same list read on the base and on the second revision compares them
proc subtree_sinks {inst} {
    global group_of
    set sinks {}
    set net [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [dict exists $group_of $pin]} {
            lappend sinks [get_full_name $pin]
        }
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
            lappend sinks {*}[subtree_sinks $load]
        }
    }
    return $sinks
}
if {[info exists ::env(CLOCK_SUBTREES)] && $::env(CLOCK_SUBTREES) ne ""} {
    set file [open $::env(CLOCK_SUBTREES)]
    set names [split [string trim [read $file]] "\n"]
    close $file
    lappend lines "" "subtrees of the clock buffers listed in $::env(CLOCK_SUBTREES), clk, in ps"
    lappend lines [format "%-44s %-6s %8s %6s %8s %8s %8s %8s" buffer corner input sinks min mean max skew]
    foreach name $names {
        if {$name eq ""} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "clock_insertion: no instance $name, listed in $::env(CLOCK_SUBTREES)"
        }
        set sinks [subtree_sinks $inst]
        set input [rising_arrivals [get_pins $name/A]]
        foreach corner $corners {
            set values {}
            foreach sink $sinks {
                if {[info exists pin_time($sink,clk,$corner)]} {
                    lappend values $pin_time($sink,clk,$corner)
                }
            }
            if {[llength $values] == 0 || ![dict exists $input clk $corner]} {
                error "clock_insertion: no clk arrivals below $name at the $corner corner"
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend lines [format "%-44s %-6s %8.1f %6d %8.1f %8.1f %8.1f %8.1f" $name $corner \
                [dict get $input clk $corner] [llength $values] $low \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
        }
    }
}

file mkdir $flow_build/reports
set report [open $flow_build/reports/clock_insertion.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
