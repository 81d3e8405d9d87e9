set flow_build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_name anoa_svc

# libraries
set vt_tags {L R SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x64.lef

set lib_files(slow) {}
set lib_files(fast) {}
foreach vt {LVT RVT SLVT} {
    foreach {corner tag} {slow SS fast FF} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend lib_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
        lappend lib_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}
set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib

# the clock gates stay ICGx1, and DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFASR* DFFL* SDFL*}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

proc read_libraries {corners} {
    global lib_files sram_lib
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
            read_liberty -corner $corner $sram_lib
        }
    } else {
        foreach lib $lib_files($corners) { read_liberty $lib }
        read_liberty $sram_lib
    }
}

proc open_stage {odb corners} {
    global platform_dir dont_use_cells min_routing_layer max_routing_layer min_clock_routing_layer
    read_libraries $corners
    read_db $odb
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
}

# a warning while reading the constraints, such as a name that matches nothing, stops the run
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings] > 0} {
        error "constraints: [llength $warnings] warnings in $sdc"
    }
}

# scan_en and test_mode are released in the flow so that they get their buffer trees. scan_en then takes the shift
# mode's minimum input delay on both clocks, so that the hold repairs see its paths to the clock gates and the SE
# pins. It gets no maximum, because its setup is the shift mode's, at 10 ns.
proc release_mode_pins {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
}
