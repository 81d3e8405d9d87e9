# Detailed route of a routed block after an ECO, one attempt a session. The router can stop in its first iteration
# with DRT-1231 (a pin without access point) on a net that the ECO did not touch, whose wires it kept; on the second
# revision's first route (flow17's cut) it did so at u_reduce.u_shared_by.tap_q[29]/SE, a pin that had not moved.
# The nets of such pins are listed in a file: each attempt destroys the wires of every net listed so far, so that
# they are routed anew from their guides, and routes. On DRT-1231 it adds that pin's net to the list and ends the
# session with exit code 3, and the stage's make rule starts the next attempt in a new session. A second attempt in
# the same session started from 11.5 GB that the first had not given back, against 2 GB, and the route peaks near
# the machine's memory.
proc route_once {route_options retry_list} {
    set block [ord::get_db_block]
    set listed {}
    if {[file exists $retry_list]} {
        set file [open $retry_list]
        set listed [split [string trim [read $file]] "\n"]
        close $file
    }
    foreach name $listed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "droute: no net $name in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "droute: attempt [expr {[llength $listed] + 1}], wires of [llength $listed] listed nets destroyed"
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
        error "droute: detailed_route stopped: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "droute: no instance for the pin $pin"
    }
    set name [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
    if {$name in $listed} {
        error "droute: $pin has no access point again after its net $name was routed anew"
    }
    set file [open $retry_list a]
    puts $file $name
    close $file
    puts "droute: stopped at $pin without access point; its net $name is listed for the next attempt"
    exit 3
}
