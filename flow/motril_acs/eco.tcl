# ECO ON THE ROUTED TOP
# Repairs what routing left: slew and capacitance on nets that detailed routing lengthened or gave
# an antenna diode, and hold at both corners in every mode, from parasitics extracted in a session
# of their own (eco_extract.tcl), which also renames nets. Extraction in this session left
# non-orthogonal wires that stopped the router (DRT-1010, run 022). Cells that the repair does not
# touch stay locked, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_named.odb eco_start.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
read_spef -corner slow $::env(RESULTS_DIR)/eco_start_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_start_fast.spef
set ::clock_tree_built 1
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# STARTING POINT
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# CLOCK PIN SLEW
# The tree builder hung some registers straight on its trunk nets, which reach a millimetre and
# drive up to 16 buffers, so their clock pins saw up to 522 ps of slew at tt (run 021). Each such
# pin moves to the output of the nearest buffer that the same trunk net drives, so it gets a leaf's
# slew and a leaf's latency. A pin whose net drives no buffer gets a clock buffer of its own near
# it, a group of at most 12 to each.
source $::env(FLOW_SCRIPTS_DIR)/common/fanout_tree.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/clock_balance.tcl
# Groups of at most 12 pins within 150 um (half perimeter), so that each buffer sits by its pins:
# split by count alone, one group of the spread capture registers put 409 fF and 1.47 ns of slew on
# its clock pins and clocked a port register 2.1 ns late (run 024).
proc eco_split_near {iterms limit extent_um} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [fanout_center [list $iterm]] x y
        lappend xs $x
        lappend ys $y
    }
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {[llength $iterms] <= $limit && ($extent <= $extent_um || [llength $iterms] == 1)} { return [list $iterms] }
    set groups {}
    foreach half [fanout_split $iterms [expr {max(1, [llength $iterms] / 2)}]] {
        lappend groups {*}[eco_split_near $half $limit $extent_um]
    }
    return $groups
}
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) < 0.25e-9} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
}
set moved 0
set pin_buffers 0
dict for {net_name iterms} $slow_pins {
    set net [$block findNet $net_name]
    set leaves {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![balance_is_buffer [[$load getInst] getMaster]]} continue
        set output [[$load getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend leaves [list [$output getNet] [balance_location $load]] }
    }
    if {[llength $leaves]} {
        foreach iterm $iterms {
            set location [balance_location $iterm]
            set best [lindex [lsort -real -index 1 [lmap leaf $leaves { list [lindex $leaf 0] [balance_distance [lindex $leaf 1] $location] }]] 0 0]
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
        continue
    }
    foreach group [eco_split_near $iterms 12 150.0] {
        lassign [fanout_center $group] x y
        insert_buffer -net $net_name -load_pins [lmap iterm $group { balance_pin_name $iterm }] \
            -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_pin_buffer -net_name clock_pin_net
        incr pin_buffers
    }
}
utl::info FLW 1003 "Clock pins with slow slew: $moved moved to a leaf, $pin_buffers buffers for the rest."

# SCAN CLOCK MEETING POINT
# The trees are measured from scan_clk again on the extracted wires, and the earlier one gets delay
# on its mux's scan input, as in the tree step.
set corr_flops [lmap iterm [balance_free_flops [[[$block findInst u_corr_clock_mux/u_cell] findITerm X] getNet]] { balance_pin_name $iterm }]
set reg_flops [lmap iterm [balance_free_flops [[[$block findInst u_reg_clock_mux/u_cell] findITerm X] getNet]] { balance_pin_name $iterm }]
sta::worst_slack_cmd max
set apart [expr {[balance_mean $corr_flops clk_scan] - [balance_mean $reg_flops clk_scan]}]
utl::info FLW 1004 [format "Test modes: clk_reg tree %+.3f ns from the clk_corr tree" [expr {-$apart}]]
for {set stage 0} {$stage < 4 && abs($apart) > 0.3} {incr stage} {
    set mux [expr {$apart > 0 ? "u_reg_clock_mux/u_cell" : "u_corr_clock_mux/u_cell"}]
    set cell [expr {abs($apart) > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    lassign [balance_location [[$block findInst $mux] findITerm A1]] x y
    insert_buffer -net [[[$block findInst $mux] findITerm A1] getNet] -load_pins [list $mux/A1] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_delay -net_name scan_delay_net
    sta::worst_slack_cmd max
    set apart [expr {[balance_mean $corr_flops clk_scan] - [balance_mean $reg_flops clk_scan]}]
    utl::info FLW 1004 [format "Test modes: clk_reg tree %+.3f ns from the clk_corr tree" [expr {-$apart}]]
}

# LONG ROUTES
# Repair sizes its buffers from the placement, so it missed two nets that detailed routing took on
# a detour: 564 um apart, 0.87 pF and 7 kOhm, 5.6 ns of slew at ss behind a buf_12 (run 023). Each
# net whose slowest load sees over 1.2 ns at ss gets a buffer halfway between its driver and its
# loads, so both halves are routed again. The antenna diodes, which sit by the loads, go with the
# loads; the antenna rounds below add what the driver's half needs. (Destroying the diodes instead
# crashed the antenna repair later in the session.)
set long_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set pin [sta::find_pin [balance_pin_name $iterm]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    if {$worst < 1.2e-9 || $driver eq "" || [llength [$net getBTerms]] || [[[$driver getInst] getMaster] isBlock]} continue
    set gates {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} { lappend gates $iterm }
    }
    if {![llength $gates]} continue
    lassign [balance_location $driver] dx dy
    lassign [fanout_center $gates] lx ly
    insert_buffer -net [$net getName] -load_pins [lmap iterm $loads { balance_pin_name $iterm }] \
        -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [ord::dbu_to_microns [expr {round(($dx + $lx) / 2.0)}]] [ord::dbu_to_microns [expr {round(($dy + $ly) / 2.0)}]]] \
        -buffer_name long_route -net_name long_route_net
    utl::info FLW 1005 [format "Long route %s: %.2f ns at its slowest load, split halfway" [$net getName] [expr {$worst * 1e9}]]
    incr long_nets
}
utl::info FLW 1006 "Long routes split: $long_nets."

# REPAIR
# The margins cover the difference between this extraction and sign-off's. Design repair runs again
# after hold repair, whose delay buffers drove up to 253 fF against 101 fF in shift mode (run 023).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.15 -setup_margin 0.1 -repair_tns 100
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# LEGALIZATION
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REROUTED NETS
# Every net with a pin on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1002 "[dict size $touched] nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ANTENNAS
# The repair adds no diode to a net that has one (GRT-0243), so a gate that still breaks a ratio
# after three rounds gets a buffer beside it, which leaves it only a short wire: run 023 ended with
# one clock pin at a met1 side-area ratio of 1009 against 400 after five rounds of diodes.
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
for {set round 0} {$round < 2} {incr round} {
    if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt] == 0} break
    set net_name ""
    set pin_name ""
    set violating [dict create]
    set handle [open $::env(REPORTS_DIR)/eco_antenna.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
        if {[string match *VIOLATED* $line] && $pin_name ne ""} { dict set violating $pin_name $net_name }
    }
    close $handle
    if {![dict size $violating]} { utl::error FLW 1008 "Antenna report lists no violating pin." }
    set before_patch [dict create]
    foreach inst [$block getInsts] { dict set before_patch [$inst getName] [$inst getLocation] }
    global_route -start_incremental
    dict for {pin_name net_name} $violating {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} { utl::error FLW 1009 "No pin $pin_name from the antenna report." }
        set cell [expr {[[$iterm getNet] getSigType] eq "CLOCK" || [string match *CLK* [[$iterm getMTerm] getName]] ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__buf_4"}]
        lassign [balance_location $iterm] x y
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin_name] -buffer_cell $cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name antenna_buffer -net_name antenna_net
        utl::info FLW 1007 "Antenna: $pin_name on $net_name gets a buffer beside it."
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_patch [$inst getName]] || [$inst getPlacementStatus] ni {PLACED}} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set patched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_patch $name] && [dict get $before_patch $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set patched [$net getName] $net
        }
    }
    dict for {name net} $patched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
set antenna_left [check_antennas]
utl::info FLW 1010 "Antenna violations after the rounds: $antenna_left"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
