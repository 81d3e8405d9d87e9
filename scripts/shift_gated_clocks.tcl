source [file join [file dirname [info script]] .. flow settings.tcl]

# Shift-mode coverage: under the shift constraints (SHIFT_SDC, by default constraints/anoa_svc_shift.sdc) every
# register clock pin and clock-gate clock pin must be reached by a clock, every scan register's SI and SE pins must
# have a setup and a hold check, and every scan port (scan_in, scan_out, scan_en) must be timed both ways. Any miss
# stops the session with the counts and the first names. A constant on scan_en at a clock gate's SE pin stops the
# clock at that gate in OpenSTA, and a constant at a scan register's SE pin leaves scan_en's switch between shift and
# capture untimed. The session then reports shift setup and hold at SS, TT and FF, over all endpoints, over the SI
# pins and over the SE pins.
foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "shift: $name is not set"
    }
}
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/anoa_svc_shift.sdc"}]
# CHECK_SPEF=estimate estimates the parasitics from the placement, to try the check on a database before routing
foreach file [concat [list $database $sdc] [expr {$spef eq "estimate" ? {} : [list $spef]}]] {
    if {![file isfile $file]} {
        error "shift: no file $file"
    }
}

# the SRAM has only its typical view, at every corner
set lib_files(typical) [string map {_SS_ _TT_} $lib_files(slow)]
set corners {slow typical fast}
open_stage $database $corners
if {$spef eq "estimate"} {
    estimate_parasitics -placement
} else {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
set ::clock_tree_built 1
read_constraints $sdc
puts "shift: constraints $sdc"

proc first_names {pins} {
    return [join [lmap pin [lrange $pins 0 4] {get_full_name $pin}] ", "]
}
# a clock pin that no propagated clock edge reaches has no arrival at all (OpenSTA's clocks property still names the
# clock behind a clock gate whose SE is held, so the arrival is read instead)
proc unclocked {pins} {
    set found {}
    foreach pin $pins {
        set reached 0
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            set reached [expr {$reached || [$paths has_next]}]
            $paths finish
        }
        if {!$reached} {
            lappend found $pin
        }
    }
    return $found
}
# a pin or port that no clocked check reaches has no finite slack
proc untimed {objects} {
    set found {}
    foreach object $objects {
        if {[get_property $object slack_max] > 1e20 || [get_property $object slack_min] > 1e20} {
            lappend found $object
        }
    }
    return $found
}

set scan_registers [get_cells -hierarchical * -filter "ref_name =~ SDFH*"]
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
set clock_pins [concat [all_registers -edge_triggered -clock_pins] \
    [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]]
set si_pins [get_pins -of_objects $scan_registers -filter "lib_pin_name == SI"]
set se_pins [get_pins -of_objects $scan_registers -filter "lib_pin_name == SE"]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
foreach {what objects} [list "register and clock-gate clock pins" $clock_pins "scan registers" $scan_registers \
    "scan inputs" $scan_inputs "scan outputs" $scan_outputs] {
    if {[llength $objects] == 0} {
        error "shift: no $what in $database"
    }
}

sta::find_timing_cmd 0
set misses 0
set no_clock [unclocked $clock_pins]
puts [format "shift: %d of %d register and clock-gate clock pins reached by no clock" [llength $no_clock] \
    [llength $clock_pins]]
set untimed_si [untimed $si_pins]
puts [format "shift: %d of %d scan registers with an SI pin lacking a setup or hold check" [llength $untimed_si] \
    [llength $si_pins]]
set untimed_se [untimed $se_pins]
puts [format "shift: %d of %d scan registers with an SE pin lacking a setup or hold check" [llength $untimed_se] \
    [llength $se_pins]]
set untimed_ports [untimed [concat $scan_inputs $scan_outputs]]
puts [format "shift: %d of %d scan ports untimed" [llength $untimed_ports] \
    [expr {[llength $scan_inputs] + [llength $scan_outputs]}]]
foreach {what found} [list "unclocked clock pins" $no_clock "untimed SI pins" $untimed_si \
    "untimed SE pins" $untimed_se "untimed scan ports" $untimed_ports] {
    if {[llength $found] > 0} {
        puts "shift: FAIL [llength $found] $what, first: [first_names $found]"
        incr misses
    }
}

if {$misses > 0} {
    error "shift: $misses kinds of shift-mode path left unclocked or untimed under $sdc"
}
puts "shift: every clock pin clocked, every SI and SE pin and scan port timed under $sdc"

# setup and hold at each corner in ps (the libraries' time unit), over every endpoint and over the SI and SE pins
proc read_slack {pattern command} {
    utl::teeStringBegin
    uplevel 1 $command
    set text [utl::teeStringEnd]
    set slacks [regexp -all -inline -line -- $pattern $text]
    if {[llength $slacks] == 0} {
        error "shift: no slack read from '$command'"
    }
    return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}
foreach corner $corners {
    set figures {}
    foreach delay {max min} {
        lappend figures [read_slack {^\S+(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} \
            [list report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end -digits 1]]
        lappend figures [read_slack {^\S+(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} \
            [list report_checks -to $si_pins -scenes $corner -path_delay $delay -group_path_count 1 -format end \
                -digits 1]]
        lappend figures [read_slack {^\S+(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} \
            [list report_checks -to $se_pins -scenes $corner -path_delay $delay -group_path_count 1 -format end \
                -digits 1]]
    }
    lassign $figures all_setup si_setup se_setup all_hold si_hold se_hold
    puts [format "shift: %-7s setup %8.1f ps  hold %6.1f ps over all endpoints;  SI pins: setup %8.1f ps  hold %6.1f ps;  SE pins: setup %8.1f ps  hold %6.1f ps" \
        $corner $all_setup $all_hold $si_setup $si_hold $se_setup $se_hold]
}
report_tns
report_checks -to $si_pins -path_delay min -scenes fast -group_path_count 1 -digits 1
report_checks -to $si_pins -path_delay max -scenes slow -group_path_count 1 -digits 1
report_checks -to $se_pins -path_delay min -scenes fast -group_path_count 1 -digits 1
report_checks -to $se_pins -path_delay min -scenes slow -group_path_count 1 -digits 1

