set block [ord::get_db_block]
set core [$block getCoreArea]

proc blockage_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

# SRAM STRIP GAP
# The write ports of bank A and bank B face each other across the gap between the strips, and their
# wires leave it sideways. Logic placed in the gap blocks those wires and global routing overflows
# at its mouths, so the gap gets a soft blockage from the first SRAM column to the last.
set gap_left [$core xMax]
set gap_right [$core xMin]
set gap_bottom [$core yMin]
set gap_top [$core yMax]
foreach inst [blockage_macros sky130_sram_1kbyte_1rw1r_32x256_8] {
    set box [$inst getBBox]
    if {[regexp {^u_sram_a\d} [$inst getName]]} {
        set gap_left [expr {min($gap_left, [$box xMin])}]
        set gap_right [expr {max($gap_right, [$box xMax])}]
        set gap_bottom [expr {max($gap_bottom, [$box yMax])}]
    } elseif {[regexp {^u_sram_b\d} [$inst getName]]} {
        set gap_top [expr {min($gap_top, [$box yMin])}]
    }
}
if {$gap_top <= $gap_bottom || $gap_right <= $gap_left} { utl::error FLW 954 "No gap found between SRAM banks A and B." }
set blockage [odb::dbBlockage_create $block $gap_left $gap_bottom $gap_right $gap_top]
$blockage setSoft
utl::info FLW 953 [format "SRAM strip gap: soft blockage %.1f x %.1f um" \
    [ord::dbu_to_microns [expr {$gap_right - $gap_left}]] [ord::dbu_to_microns [expr {$gap_top - $gap_bottom}]]]
