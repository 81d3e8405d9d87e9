# Detailed route of a routed block after an ECO. The router can stop in its first iteration with DRT-1231 (a pin
# without access point) on a net that the ECO did not touch, whose wires it kept; on the second revision's first
# route (flow17's cut) it did so at u_reduce.u_shared_by.tap_q[29]/SE, a pin that had not moved. Each time, the
# wires of that pin's net are destroyed too and the route runs again, so that the net is routed anew from its
# guides. The same pin twice, another error, or more than max_attempts stops the stage.
proc route_with_retries {route_options {max_attempts 8}} {
    set block [ord::get_db_block]
    set seen {}
    for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_options} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
            error "droute: detailed_route stopped: $message"
        }
        if {$pin in $seen} {
            error "droute: $pin has no access point again after its net was routed anew"
        }
        lappend seen $pin
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "droute: no instance for the pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "droute: attempt $attempt stopped at $pin without access point; wires of [$net getName] destroyed"
    }
    error "droute: $max_attempts attempts stopped at pins without access point: [join $seen {, }]"
}
