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

# REGISTER PORT CLOCK
# The register clock's mux, its reset synchronizer and the port's handshake registers belong by the
# reg_* pins on the north edge. The placer drew them along the top's scan chains to the west corner,
# so the clk_reg tree ran 2.2 mm west to the mux and 3 mm back east to its gates, and reg_rdata
# missed the port skew and clock slew limits (runs 021 to 023). They move to a box under the pins,
# spread at a fifth of its area, and are legalized there. The holding and read data registers stay
# by their data: moved too, their 73 nets from the east band overflowed global routing under the
# pins (run 024, 248 overflows). The mux itself did not stay: clock_tree_synthesis moved it to
# (1174, 1810), 1 mm west of the box (a probe on run 024's placement read its place just before
# and just after the call).
set block [ord::get_db_block]
set port_x {}
foreach bterm [$block getBTerms] {
    if {![regexp {^reg_} [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend port_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set port_insts {}
set port_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_reg_(clock_mux|reset_sync)/|^u_reg_port/(reg_ack|request|released_q|u_ack_sync|u_corr_reset_sync)} [$inst getName]]} continue
    lappend port_insts $inst
    set master [$inst getMaster]
    set port_area [expr {$port_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_rows 4
set port_width [expr {int($port_area * 5.0 / ($port_rows * $row_height))}]
set port_center [expr {([tcl::mathfunc::min {*}$port_x] + [tcl::mathfunc::max {*}$port_x]) / 2}]
set port_left [expr {max([$core xMin], min([$core xMax] - $port_width, $port_center - $port_width / 2))}]
set port_top [expr {[$core yMax] - 4 * $row_height}]
set columns [expr {int(ceil(double([llength $port_insts]) / $port_rows))}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $port_insts] {
    set x [expr {$port_left + ($index / $port_rows) * $port_width / $columns}]
    set y [expr {$port_top - ($index % $port_rows) * $row_height}]
    $inst setLocation $x $y
    incr index
}
detailed_placement
utl::info FLW 965 [format "Register port clock: %d cells moved to %.0f x %.0f um at (%.0f, %.0f)" [llength $port_insts] \
    [ord::dbu_to_microns $port_width] [ord::dbu_to_microns [expr {$port_rows * $row_height}]] \
    [ord::dbu_to_microns $port_left] [ord::dbu_to_microns [expr {$port_top - ($port_rows - 1) * $row_height}]]]

# CORRELATOR CLOCK MUX
# The trunks of 21 groups left the mux's spot in the 60 um gap between two SRAM columns, where the
# SRAMs block met3, and global routing ended with 148 to 204 overflows on met3 and met4 (run 024).
# The mux is set into the integrator row above, which runs open across the die. As with the
# register clock's mux, it did not stay: clock_tree_synthesis moved it back into the gap, to
# (1657, 1064), as the same probe showed. Global routing converged once the trunks to the groups south of the SRAM rows ran down the
# gap first and each group's first stage stood 120 um out on its own path (clock_balance.tcl).
set bank_a_top 0
set bank_b_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
    if {[string match u_sram_a* [$inst getName]]} { set bank_a_top [expr {max($bank_a_top, [[$inst getBBox] yMax])}] }
    if {[string match u_sram_b* [$inst getName]]} { set bank_b_bottom [expr {min($bank_b_bottom, [[$inst getBBox] yMin])}] }
}
set corr_mux [$block findInst u_corr_clock_mux/u_cell]
lassign [$corr_mux getLocation] mux_x mux_y
set mux_y [expr {($bank_a_top + $bank_b_bottom) / 2}]
$corr_mux setLocation $mux_x $mux_y
utl::info FLW 967 [format "Correlator clock mux moved to (%.0f, %.0f), in the integrator row." \
    [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]

# FREE-RUNNING REGISTER GROUPS
# One tree over the correlator clock's 1,082 free-running registers, from the integrators to the
# capture bus and the frame control, spread 1.3 ns at ss after routing (run 023), and its port
# registers missed the port skew limit by 0.38 ns. Each module's registers now get a group buffer
# at their centre, whose net the tree builder takes as a root of its own, and the tree step gives
# each group buffer a trunk and delay stages like a clock gate's. An integrator goes with its bank
# select, the capture bus by stage, and groups of fewer than 16 registers join one group. The group
# buffer is a buf_16: the tree builder skips a net that a cell of its own buffer list drives or
# loads (CTS-0105), and with clkbuf_16 it left each group on one net of up to 225 registers.
proc group_key {name} {
    if {[regexp {^u_(integ|bank_select)(\d+)/} $name -> kind index]} { return integ$index }
    if {[regexp {^u_capture_bus/cap_stage1} $name]} { return capture_stage1 }
    if {[regexp {^u_capture_bus/} $name]} { return capture_stage2 }
    regsub {/.*} $name {} key
    regsub {^u_} $key {} key
    return $key
}
set corr_net [[[$block findInst u_corr_clock_mux/u_cell] findITerm X] getNet]
set free_groups [dict create]
foreach iterm [$corr_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {__s?dlclkp} [[$inst getMaster] getName]]} continue
    dict lappend free_groups [group_key [$inst getName]] $iterm
}
set small {}
dict for {key iterms} $free_groups {
    if {[llength $iterms] < 16} {
        lappend small {*}$iterms
        dict unset free_groups $key
    }
}
if {[llength $small]} { dict set free_groups other $small }
dict for {key iterms} $free_groups {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
    }
    set names [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    insert_buffer -net [$corr_net getName] -load_pins $names -buffer_cell sky130_fd_sc_hd__buf_16 \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name clk_corr_group_$key -net_name clk_corr_group_${key}_net
    utl::info FLW 966 [format "clk_corr group %s: %d registers at (%.0f, %.0f)" $key [llength $iterms] \
        [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}
detailed_placement

# TREE ROOTS
# The correlator clock reaches the core through the digitizer, and the tree builder stops at a macro
# pin, so it would find one sink on adc_clk and build nothing. The trees are therefore rooted at the
# clock muxes' outputs by name, and every net that a clock gate or a group buffer drives is listed
# too, since a listed root gets no tree behind its gates otherwise.
set clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(corr|reg)_clock_mux/} [$inst getName]] && [regexp {__mux2} $master]} {
        lappend clock_roots [[$inst findITerm X] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
        lappend clock_roots [[$inst findITerm GCLK] getNet]
    } elseif {[string match clk_corr_group_* [$inst getName]]} {
        lappend clock_roots [[$inst findITerm X] getNet]
    }
}
# The names go to the tree builder as one space-separated word, with their escapes intact.
set root_names [join [lmap net $clock_roots { $net getName }] " "]
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {$root_names}"
utl::info FLW 964 "Clock trees rooted at [llength $clock_roots] nets: the two clock muxes, the clock gates and the group buffers."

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
