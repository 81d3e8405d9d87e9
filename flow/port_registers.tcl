# clock pins of the registers on the paths of the stream and scan ports of clk
proc register_clock_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} {
        return ""
    }
    return [get_pins -quiet [get_full_name $inst]/CLK]
}

proc port_register_clock_pins {} {
    set found {}
    set inputs [get_ports {s_axis_* m_axis_tready scan_in*}]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        lappend found {*}[register_clock_pin [$path_end pin]]
    }

    # an output path's pins run from the port back to the launching register and its clock
    set outputs [get_ports {s_axis_*_tready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid scan_out*}]
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 500 \
                           -unique_paths_to_endpoint] {
        foreach pin [[$path_end path] pins] {
            set clock_pin [register_clock_pin $pin]
            if {$clock_pin ne ""} {
                lappend found {*}$clock_pin
                break
            }
        }
    }
    return [lsort -unique $found]
}

# offset in ps of a register's clock from the mean at the corner where it is furthest, early when negative
proc clock_offset {pin mean} {
    set worst 0.0
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} {
        return ""
    }
    dict for {corner time} [dict get $times clk] {
        set offset [expr {($time - [dict get $mean $corner]) * 1e12}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}
