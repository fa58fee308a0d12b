source $::env(FLOW_SCRIPTS_DIR)/common/tie_padding.tcl

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocked them 1.5 ns ahead of
# the registers that catch their read data. Their clock pins are taken off the tree here and hung
# on a leaf of those registers after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 961 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock tree."
