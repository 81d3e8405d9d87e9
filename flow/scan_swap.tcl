source [file join [file dirname [info script]] settings.tcl]

read_db $flow_build/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: scan_en drives nothing"
}

# each flop becomes the scan flop of its own drive and Vt, keeping its name and its D, CLK and QN nets
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            error "scan swap: [$inst getName] is a $master_name, which has no scan replacement"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect
write_db $flow_build/3_scan.odb
