source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $flow_build/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
set utilization 0.50
set aspect 1.6
set margin 1.35
set site_width 0.054
set row_height 0.27
set core_area [expr {$macro_area + $cell_area / $utilization}]

# the die height solves (aspect * height - 2 margin) (height - 2 margin) = core area
set height [expr {(2.0 * $margin * ($aspect + 1.0) \
    + sqrt(pow(2.0 * $margin * ($aspect + 1.0), 2) - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) \
    / (2.0 * $aspect)}]
set core_width [snap [expr {$aspect * $height - 2.0 * $margin}] $site_width]
set core_height [snap [expr {$height - 2.0 * $margin}] $row_height]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# bands
set free_area [expr {$core_width * $core_height - $macro_area}]
set strip_height [expr {0.09 * $free_area / $core_width}]
set strip_bottom [expr {$core_top - $strip_height}]
set strip_keepout 15.0
set south_band 14.0
set macro_top_limit [expr {$strip_bottom - $strip_keepout}]
# an SRAM's M4 pins are on track only when its y is a multiple of the M4 pitch; off track, the router
# cannot reach some of them (DRT-0255)
set macro_pitch 0.048
set macro_bottom [snap_up [expr {$core_bottom + $south_band}] $macro_pitch]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, strip %.2f um" \
    $cell_area $macro_area $die_width $die_height $strip_height]

# macros
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set channel 12.0
set weight_channel 10.0

proc put_sram {wrapper x y orientation} {
    global block
    set name $wrapper.u_ram
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no SRAM instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# each source group's pins face its own channel, so its west column is mirrored. Stacked SRAMs stand ten M4
# tracks apart: abutted, the wire from the upper one's lowest pin broke M4 spacing to the lower one (flow12).
set stack_gap 0.48
set upper_y [snap_up [expr {$macro_bottom + $sram_height + $stack_gap}] $macro_pitch]
if {$upper_y + $sram_height <= $macro_top_limit} {
    set groups_top [expr {$upper_y + $sram_height}]
    set a_west $core_left
    set a_east [snap_up [expr {$a_west + $sram_width + $channel}] $site_width]
    set b_east [expr {floor(($core_right - $sram_width) / $site_width) * $site_width}]
    set b_west [expr {floor(($b_east - $channel - $sram_width) / $site_width) * $site_width}]
    foreach {west east west_top east_top west_bottom east_bottom} [list \
        $a_west $a_east u_line_a.u_sram_0 u_line_a.u_sram_1 u_line_a.u_sram_2 u_line_a.u_sram_3 \
        $b_west $b_east u_line_b.u_sram_1 u_line_b.u_sram_0 u_line_b.u_sram_3 u_line_b.u_sram_2] {
        put_sram $west_top $west $upper_y MY
        put_sram $east_top $east $upper_y R0
        put_sram $west_bottom $west $macro_bottom MY
        put_sram $east_bottom $east $macro_bottom R0
        lappend channels [list [expr {$west + $sram_width}] $macro_bottom $east $groups_top]
        lappend group_spans [list $west [expr {$east + $sram_width}]]
    }
} else {
    # a low outline takes each source group as a row of four with two channels
    set groups_top [expr {$macro_bottom + $sram_height}]
    set pair_width [expr {2.0 * $sram_width + $channel}]
    set b_start [expr {floor(($core_right - 2.0 * $pair_width) / $site_width) * $site_width}]
    foreach {start names} [list \
        $core_left {u_line_a.u_sram_0 u_line_a.u_sram_1 u_line_a.u_sram_2 u_line_a.u_sram_3} \
        $b_start {u_line_b.u_sram_1 u_line_b.u_sram_0 u_line_b.u_sram_3 u_line_b.u_sram_2}] {
        set west $start
        foreach {west_name east_name} $names {
            set east [snap_up [expr {$west + $sram_width + $channel}] $site_width]
            put_sram $west_name $west $macro_bottom MY
            put_sram $east_name $east $macro_bottom R0
            lappend channels [list [expr {$west + $sram_width}] $macro_bottom $east $groups_top]
            set west [snap_up [expr {$east + $sram_width}] $site_width]
        }
        lappend group_spans [list $start [expr {$west - $site_width}]]
    }
}

# weight and band SRAMs north of the centre, level with the top of the source groups
set shared_top [expr {min($macro_top_limit, max($groups_top, $core_bottom + $core_height / 2.0 + $sram_height))}]
set shared_y [expr {floor(($shared_top - $sram_height) / $macro_pitch) * $macro_pitch}]
set shared_width [expr {3.0 * $sram_width + $weight_channel + $channel}]
set weight_x [snap [expr {$core_left + ($core_width - $shared_width) / 2.0}] $site_width]
set band_x [snap_up [expr {$weight_x + $sram_width + $weight_channel}] $site_width]
set band_east [snap_up [expr {$band_x + $sram_width + $channel}] $site_width]
put_sram u_weight.u_sram $weight_x $shared_y MY
put_sram u_band.u_sram_0 $band_x $shared_y MY
put_sram u_band.u_sram_1 $band_east $shared_y R0
lappend channels [list [expr {$weight_x + $sram_width}] $shared_y $band_x [expr {$shared_y + $sram_height}]]
lappend channels [list [expr {$band_x + $sram_width}] $shared_y $band_east [expr {$shared_y + $sram_height}]]

# fit of the macro arrangement
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [expr {round($core_left * $dbu)}] || [$box xMax] > [expr {round($core_right * $dbu)}]
        || [um [$box yMax]] > $macro_top_limit + 1e-6} {
        error "floorplan: [$inst getName] does not fit the outline below the strip"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# soft blockages keep cells out of the channel mouths, where the pin wiring enters
set mouth 4.0
foreach channel_box $channels {
    lassign $channel_box x1 y1 x2 y2
    foreach end [list $y1 $y2] {
        set bottom [expr {max($end - $mouth, $core_bottom)}]
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round(($end + $mouth) * $dbu)}]]
        $blockage setSoft
    }
}

# stream pins interleaved along the middle of the south edge
set stream_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend stream_pins "s_axis_a_tdata\[$bit\]"
    if {$bit < 24} {
        lappend stream_pins "s_axis_b_tdata\[$bit\]" "m_axis_tdata\[$bit\]"
    }
}
foreach {a_pin b_pin m_pin} {
    s_axis_a_tuser[0] s_axis_b_tuser[0] m_axis_tuser[0]
    s_axis_a_tuser[1] s_axis_b_tuser[1] m_axis_tuser[1]
    s_axis_a_tlast s_axis_b_tlast m_axis_tlast
    s_axis_a_tvalid s_axis_b_tvalid m_axis_tvalid
    s_axis_a_tready s_axis_b_tready m_axis_tready
} {
    lappend stream_pins $a_pin $b_pin $m_pin
}
set vertical_track 0.048
set vertical_offset 0.012
set stream_pitch [expr {10 * $vertical_track}]
set x [snap [expr {$die_width / 2.0 - ($stream_pitch * ([llength $stream_pins] - 1)) / 2.0}] $vertical_track]
foreach pin $stream_pins {
    place_pin -pin_name $pin -layer M5 -location [list [expr {$x + $vertical_offset}] 0] \
        -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x + $stream_pitch}]
}

# clocks, resets and the ring input on the west edge above the A group, below the strip
set horizontal_track 0.048
set horizontal_offset 0.012
set side_pitch [expr {20 * $horizontal_track}]
set west_pins {clk rst_n ring_clk ring_rst_n ring_in_valid}
set east_pins {ring_out_valid}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend west_pins "ring_in_data\[$bit\]"
    lappend east_pins "ring_out_data\[$bit\]"
}
set side_bottom [expr {$groups_top + ($strip_bottom - $groups_top - $side_pitch * ([llength $west_pins] - 1)) / 2.0}]
set y [snap $side_bottom $horizontal_track]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 [expr {$y + $horizontal_offset}]] \
        -pin_size {0.4 0.024} -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
}
set y [expr {[snap $side_bottom $horizontal_track] + 4 * $side_pitch}]
foreach pin $east_pins {
    place_pin -pin_name $pin -layer M4 -location [list $die_width [expr {$y + $horizontal_offset}]] \
        -pin_size {0.4 0.024} -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
}

# scan pins on the north edge, each core chain's pair over its own fifteenth of the width
set north_pitch [expr {10 * $vertical_track}]
set core_chains 15
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set centre [snap [expr {$core_left + ($chain + 0.5) * $core_width / $core_chains}] $vertical_track]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 \
        -location [list [expr {$centre - $north_pitch + $vertical_offset}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 \
        -location [list [expr {$centre + $north_pitch + $vertical_offset}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
}
set centre [snap [expr {$core_left + 3.0}] $vertical_track]
place_pin -pin_name "scan_in\[15\]" -layer M5 \
    -location [list [expr {$centre + $vertical_offset}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name "scan_out\[15\]" -layer M5 \
    -location [list [expr {$centre + 2 * $north_pitch + $vertical_offset}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
set centre [snap [expr {$die_width / 2.0}] $vertical_track]
place_pin -pin_name scan_en -layer M5 \
    -location [list [expr {$centre - 5 * $north_pitch + $vertical_offset}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name test_mode -layer M5 \
    -location [list [expr {$centre + 5 * $north_pitch + $vertical_offset}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: pin [$bterm getName] has no place"
    }
}

# taps, with rows cut 2 um around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

source [file join [file dirname [info script]] power_grid.tcl]

write_db $flow_build/2_floorplan.odb
