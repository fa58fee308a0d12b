# SCAN REPLACEMENT
# Every flip-flop becomes its scan twin before the first placement, so placement and repair see the
# scan multiplexers. The twin keeps the register's name and pins, SCE joins the scan enable, and SCD
# stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} { lappend flops $inst }
}

set replaced 0
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {__df} $master_name {__sdf}]]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "[$inst getName]: $master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
}
utl::info FLW 902 "Replaced $replaced flip-flops by scan flip-flops."
