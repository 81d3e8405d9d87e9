# Memory probe of the detailed route, run by scripts/route_memory.py, which samples the session's resident size and
# stops it at a given point of the route. PROBE_SESSION picks what the session holds before the route:
#   stage  as flow/detail_route.tcl: the slow corner's Liberty, the database, dont_use, wire RC and routing layers
#   bare   the database and the routing layers only (detailed_route reads its layers from them)
# PROBE_DB is the database (the stage's input, 7_global_route.odb, by default) and PROBE_OPTIONS the router's options
# (those of the stage by default). Each step prints a 'probe:' line with the resident size, its peak and the swap.
source [file join [file dirname [info script]] .. flow settings.tcl]

proc probe_mark {step} {
    set file [open /proc/self/status]
    set status [read $file]
    close $file
    foreach key {VmRSS VmHWM VmSwap} {
        if {![regexp -line "^$key:\\s+(\\d+) kB" $status -> kb]} {
            error "route_probe: no $key in /proc/self/status"
        }
        set value($key) [expr {$kb / 1048576.0}]
    }
    puts [format "probe: %-12s rss %6.2f GB  peak %6.2f GB  swap %5.2f GB" $step $value(VmRSS) $value(VmHWM) \
        $value(VmSwap)]
}

set session [expr {[info exists ::env(PROBE_SESSION)] ? $::env(PROBE_SESSION) : "stage"}]
set database [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "$flow_build/7_global_route.odb"}]
probe_mark start
switch $session {
    stage {
        read_libraries slow
        probe_mark liberty
        read_db $database
        probe_mark database
        set_dont_use $dont_use_cells
        source $platform_dir/setRC.tcl
        set_routing_layers -signal $min_routing_layer-$max_routing_layer \
            -clock $min_clock_routing_layer-$max_routing_layer
    }
    bare {
        read_db $database
        probe_mark database
        set_routing_layers -signal $min_routing_layer-$max_routing_layer \
            -clock $min_clock_routing_layer-$max_routing_layer
    }
    default {
        error "route_probe: PROBE_SESSION is stage or bare, not $session"
    }
}
probe_mark layers

# the guides that the router reads: their number, total area and the nets that have them. Counting them makes a Tcl
# object of each, about 1.6 GB at full size, which PROBE_GUIDES=0 leaves out.
if {[info exists ::env(PROBE_GUIDES)] && !$::env(PROBE_GUIDES)} {
    set guides_counted 0
} else {
    set guides_counted 1
}
set guides 0
set guide_area 0.0
set guided_nets 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [expr {$guides_counted ? [[ord::get_db_block] getNets] : {}}] {
    set net_guides [$net getGuides]
    if {[llength $net_guides] > 0} {
        incr guided_nets
    }
    foreach guide $net_guides {
        incr guides
        set box [$guide getBox]
        set guide_area [expr {$guide_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
}
if {$guides_counted} {
    puts [format "probe: guides %d on %d nets, total area %.0f um2" $guides $guided_nets $guide_area]
    probe_mark guides
}

set options [expr {[info exists ::env(PROBE_OPTIONS)] ? $::env(PROBE_OPTIONS) : \
    "-droute_end_iter 64 -verbose 1 -output_drc $flow_build/reports/probe_drc.rpt -drc_report_iter_step 8"}]
file mkdir $flow_build/reports
detailed_route {*}$options
probe_mark routed
