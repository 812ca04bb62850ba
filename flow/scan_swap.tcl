set input_db pdn.odb
source flow/open.tcl

# SCAN FLOPS
# The router has no scan insertion, so each flop is rebuilt by database calls
# as the scan flop of the same drive and threshold, with the same name and nets.
# SE takes scan_en here, and SI stays open until the chains are stitched after
# the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $old_master -> edge drive vt]} continue
    set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins [dict create]
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swapped "$old_master -> [$new_master getName]"
}
dict for {kind count} $swapped {
    puts "scan swap: $count $kind"
}
global_connect

# Every register must now be a scan flop, clock gates and macros aside.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] registers have no scan twin, [lindex $plain 0] first"
}

# SAVE
write_db $build/scan.odb
write_def $build/scan.def
