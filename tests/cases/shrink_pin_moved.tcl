# bad input of scripts/check_shrink.tcl: the second revision with s_axis_a_tdata[0] one M5 track east, every
# other standard cell that has an SLVT twin swapped to it (the twins share layout and pins), which puts the SLVT
# share over its 35%, and one leaf clock buffer resized to BUFx2
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm {s_axis_a_tdata[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shape [list [$box getTechLayer] [expr {[$box xMin] + 48}] [$box yMin] [expr {[$box xMax] + 48}] [$box yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin {*}$shape
$bpin setPlacementStatus $status
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [incr index] % 2 == 0} {
        $inst swapMaster $twin
    }
}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]
        && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
        puts "bad input: [$inst getName] resized to BUFx2_ASAP7_75t_$vt"
        break
    }
}

write_db $::env(BAD_DB)
