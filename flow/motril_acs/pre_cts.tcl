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

# PARTITION CLOCK PINS
# The tree builder clustered the partitions' clock pins with the clock gates as macro sinks, up to
# 1.3 mm apart, and clocked them at the depth of the top's registers, so the partitions' own 1.9 ns
# came on top (6.57 ns of insertion at ss, run 018). They come off the tree here and get tap
# buffers after it, high enough in the tree that their registers meet the top's.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lag_partition"} continue
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}

# TREE ROOTS
# The correlator clock reaches the core through the digitizer, and the tree builder stops at a macro
# pin, so it would find one sink on adc_clk and build nothing. The trees are therefore rooted at the
# clock muxes' outputs by name, and every net that a clock gate drives is listed too, since a listed
# root gets no tree behind its gates otherwise.
set clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(corr|reg)_clock_mux/} [$inst getName]] && [regexp {__mux2} $master]} {
        lappend clock_roots [[$inst findITerm X] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
        lappend clock_roots [[$inst findITerm GCLK] getNet]
    }
}
# The names go to the tree builder as one space-separated word, with their escapes intact.
set root_names [join [lmap net $clock_roots { $net getName }] " "]
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {$root_names}"
utl::info FLW 964 "Clock trees rooted at [llength $clock_roots] nets: the two clock muxes and the clock gates."

# CLOCK MUX DRIVE
# Each clock mux drives the root of its tree. As mux2_1 it carried 0.28 pF against its limit of
# 0.11 pF (run 014), so it becomes the library's strongest mux, which the legalizer then places.
foreach mux {u_corr_clock_mux/u_cell u_reg_clock_mux/u_cell} {
    replace_cell $mux sky130_fd_sc_hd__mux2_8
}

# SCAN CLOCK INPUT
# buffer_ports skips inputs under case analysis, so scan_clk came in unbuffered and its port drove
# the 1.5 mm wire to both clock muxes (456 fF against the port driver's 353 fF, run 016). A strong
# buffer beside the pin now drives that wire.
set scan_clk_pin [[[ord::get_db_block] findBTerm scan_clk] getBBox]
set scan_clk_x [ord::dbu_to_microns [expr {([$scan_clk_pin xMin] + [$scan_clk_pin xMax]) / 2}]]
set scan_clk_y [ord::dbu_to_microns [expr {[$scan_clk_pin yMin] - [ord::microns_to_dbu 20]}]]
insert_buffer -net scan_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $scan_clk_x $scan_clk_y] \
    -buffer_name scan_clk_input -net_name scan_clk_buffered

# REGISTER CLOCK INPUT
# reg_clk is a clock port, which buffer_ports skips, and its port drove 450 fF of wire to the mux
# (run 018). It gets the same buffer beside its pin.
set reg_clk_pin [[[ord::get_db_block] findBTerm reg_clk] getBBox]
set reg_clk_x [ord::dbu_to_microns [expr {([$reg_clk_pin xMin] + [$reg_clk_pin xMax]) / 2}]]
set reg_clk_y [ord::dbu_to_microns [expr {([$reg_clk_pin yMin] + [$reg_clk_pin yMax]) / 2}]]
set core [[ord::get_db_block] getCoreArea]
set reg_clk_x [expr {min(max($reg_clk_x, [ord::dbu_to_microns [$core xMin]] + 20), [ord::dbu_to_microns [$core xMax]] - 20)}]
set reg_clk_y [expr {min(max($reg_clk_y, [ord::dbu_to_microns [$core yMin]] + 20), [ord::dbu_to_microns [$core yMax]] - 20)}]
insert_buffer -net reg_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $reg_clk_x $reg_clk_y] \
    -buffer_name reg_clk_input -net_name reg_clk_buffered
