# bad input of scripts/clock_insertion.tcl: the first SRAM with its clk pin cut from the clock net
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set sram $inst
        break
    }
}
if {$sram eq ""} {
    error "clock_tap_cut: no fakeram_256x64 in $::env(CHECK_DB)"
}
set pin [$sram findITerm clk]
if {[$pin getNet] eq "NULL"} {
    error "clock_tap_cut: [$sram getName]/clk is already unconnected"
}
puts "clock_tap_cut: [$sram getName]/clk cut from [[$pin getNet] getName]"
$pin disconnect
write_db $::env(BAD_DB)
