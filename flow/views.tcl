# hand-off views, one a session: VIEW is lef, a corner (slow, fast, typical) for the func Liberty view, shift_ and a
# corner for the shift Liberty view, or a mode (func, shift) for its SDC
source [file join [file dirname [info script]] settings.tcl]

proc from_env {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set view [from_env VIEW ""]
set database [from_env VIEWS_DB $flow_build/final.odb]
set spef [from_env VIEWS_SPEF $flow_build/final.spef]
set views_dir [from_env VIEWS_DIR $flow_build/views]
file mkdir $views_dir

# the SRAM has only its typical view, at every corner
set lib_files(typical) [string map {_SS_ _TT_} $lib_files(slow)]

# an empty VIEWS_SPEF estimates from the global routes, for a database that is not routed yet. The parasitics are
# loaded ahead of the constraints, so that the port budgets count from the routed mean clock arrival.
proc load_parasitics {corners} {
    global spef
    if {$spef eq ""} {
        puts "views: no SPEF, parasitics estimated from the global routes"
        estimate_parasitics -global_routing
    } elseif {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# write_timing_model counts the clock port's driving cell into every arc, so the Liberty views are written with
# set_driving_cell disabled while the constraints are read
proc read_constraints_without_drivers {sdc} {
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {
        incr ::views_drivers_left_out
    }
    set ::views_drivers_left_out 0
    try {
        read_constraints $sdc
    } finally {
        rename ::set_driving_cell {}
        rename ::views_set_driving_cell ::set_driving_cell
    }
    puts "views: $::views_drivers_left_out set_driving_cell commands left out of $sdc"
    if {$::views_drivers_left_out == 0} {
        error "views: no set_driving_cell met in $sdc, so none was left out"
    }
}

switch $view {
    lef {
        read_db $database
        write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    }
    slow - fast - typical - shift_slow - shift_fast - shift_typical {
        # with several corners loaded, the fast view gets the slow clock-to-output, so each corner has its session.
        # The func views leave scan_out without arcs, since it is held low while test_mode is 0; the shift views
        # give the scan ports' arcs for chip-level test timing.
        set corner [lindex [split $view _] end]
        set mode [expr {[string match shift_* $view] ? "shift" : "func"}]
        open_stage $database $corner
        load_parasitics $corner
        set ::clock_tree_built 1
        read_constraints_without_drivers constraints/anoa_svc_$mode.sdc
        # the shift constraints leave scan_en free, so the shift views time every scan hop and carry scan_en's setup
        # and hold to the clock gates and scan registers
        report_worst_slack -max
        report_worst_slack -min
        set liberty $views_dir/${design_name}_$view.lib
        write_timing_model -library_name ${design_name}_$view -cell_name $design_name $liberty

        # write_timing_model ends the cell's area without a semicolon, which strict Liberty readers refuse
        set file [open $liberty]
        set text [read $file]
        close $file
        regsub -line {^([ \t]*area : [0-9.]+)[ \t]*$} $text {\1;} text
        set file [open $liberty w]
        puts -nonewline $file $text
        close $file
    }
    func - shift {
        open_stage $database {slow fast}
        load_parasitics {slow fast}
        set ::clock_tree_built 1
        read_constraints constraints/anoa_svc_$view.sdc
        set sdc $views_dir/${design_name}_$view.sdc
        write_sdc -no_timestamp $sdc

        # the budgets' reference registers and their clock arrivals head the file, which names nothing outside it
        set lines {}
        sta::worst_slack_cmd max
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            lassign [split $key ,] clock label
            set pin $::clock_arrival::chosen($key)
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            set arrivals [lmap {corner time} [dict get $times $clock] {format "%.1f ps at %s" [expr {$time * 1e12}] $corner}]
            lappend lines "# $clock: port budgets count from the clock arrival at $label, [join $arrivals {, }]"
        }
        if {[llength $lines] == 0} {
            error "views: no reference register was chosen for the port budgets"
        }
        set file [open $sdc]
        set text [read $file]
        close $file

        # scan_en must reach every SE pin in both views, timed in shift and held at 0 through the port in func
        if {[regexp -line {^set_case_analysis .*/SE\}?\]$} $text line]} {
            error "views: an SE pin is held in the $view SDC: $line"
        }

        set file [open $sdc w]
        puts $file [join $lines "\n"]
        puts -nonewline $file $text
        close $file
    }
    default {
        error "views: VIEW is lef, slow, fast, typical, shift_slow, shift_fast, shift_typical, func or shift, not '$view'"
    }
}
