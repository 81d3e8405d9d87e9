# SLVT share of a block's standard cells, macros, taps and fill aside: a list of the SLVT count and the count of
# cells counted, for check_floorplan (base) and check_shrink (second revision)
proc slvt_count {block} {
    set counted 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
        incr counted
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $counted]
}

# the judgement both checks make, at most 35% of the standard cells in SLVT
proc judge_slvt_share {block} {
    lassign [slvt_count $block] slvt counted
    set share [expr {100.0 * $slvt / max($counted, 1)}]
    judge slvt_share [expr {$counted > 0 && $share <= 35.0}] [format "%.1f%% of %d cells are SLVT, 35%% allowed" $share $counted]
}
