# ECO ON THE ROUTED TOP, FIRST STEP: STRUCTURE
# Changes that move registers or clock pins, judged on the start's extracted parasitics
# (eco_extract.tcl): partition clock pins at the fast corner, the register port's read-data
# registers to their pins, register clock pins to leaves, and the scan clock meeting point. The
# touched nets are routed again, and the result is extracted once more, so that the repair step
# (eco.tcl) sees every moved net with its real wire. (Repair on the start's parasitics saw a moved or
# new net without its wire: seven hold buffers drove up to 129 fF against 101 fF in run 025.)
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_named.odb eco_start.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
read_spef -corner slow $::env(RESULTS_DIR)/eco_start_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_start_fast.spef
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS_DIR)/common/fanout_tree.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/clock_balance.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_clock_pins.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_access.tcl

remove_fillers
set access_file $::env(RESULTS_DIR)/eco_structure_access.txt
eco_warm_router $access_file $::env(REPORTS_DIR)/eco_structure_warm_drc.rpt
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# PARTITION CLOCK PINS AT THE FAST CORNER
# The tree step balances the four partition trunks at the slow corner, where their wire and cell
# delays scale apart from the fast corner's: the pins stood 0.188 ns apart at ff against the 0.1 ns
# that the partition budgets allow (run 025, flat). Each pin more than 0.04 ns ahead of the latest
# at the fast corner gets a clkbuf_1 stage beside its tap, until all are within 0.04 ns.
set partition_pins {u_part0/clk u_part1/clk u_part2/clk u_part3/clk}
for {set round 0} {$round < 8} {incr round} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin $partition_pins { dict set arrivals $pin [eco_corner_arrival $pin clk_corr fast] }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    utl::info FLW 1011 "Partition clock pins at ff, round $round: [join [lmap pin $partition_pins { format {%s %.3f} $pin [dict get $arrivals $pin] }] {, }]"
    set added 0
    foreach pin $partition_pins {
        if {$latest - [dict get $arrivals $pin] <= 0.04} continue
        set tap [[balance_driver [[$block findITerm $pin] getNet]] getInst]
        set input [$tap findITerm A]
        lassign [balance_location $tap] x y
        insert_buffer -net [[$input getNet] getName] -load_pins [list [balance_pin_name $input]] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name partition_delay -net_name partition_delay_net
        incr added
    }
    if {$added == 0} break
}

# READ-DATA REGISTERS TO THEIR PINS
# The placer spread the register port's read-data registers from their pins on the north edge to
# the south band: reg_rdata[4] drove its pin over 1.7 mm (2.71 ns of slew at ss), and in the test
# modes the registers' clock stood up to 1.77 ns after the mean of the port registers (limit 1.5),
# since their gated tree reached them over the whole east half (run 025). Each register more than
# 150 um from its pin moves to the pins with its output buffer; a buffer between the two is left
# to its other loads, or removed when it has none. Their clock pins then take a leaf of the gated
# tree near the pins (below), and the repair step buffers the longer data and scan nets.
#
# The 80 reg_* pins stand 0.92 um apart over 70 um of the north edge. Registers and buffers put
# straight under them, three heights for all, were legalized into a strip at 80 to 118% of its
# rows (25 x 10 um boxes) where the flow's placement had left 30 to 100%, and the routing of the
# structure step (11,193 violations at its first iteration, 25 still after 19) and of the repair
# step (17,116, then 2,332 after 12 iterations of about 5 minutes on 3 busy threads) spent most of
# its time there (run 033). The cells now fan out from the pins' centre over 3.5 times their span:
# registers in six staggered rows 25 to 60 um below the core's edge, buffers in the top 8 to 19 um.
# With that, the structure step's routing was clean after 7 iterations (9,127 at the first) in a
# probe of run 033.
set core_top [[$block getCoreArea] yMax]
set fan_pins {}
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend fan_pins [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ::fan_centre [expr {([tcl::mathfunc::min {*}$fan_pins] + [tcl::mathfunc::max {*}$fan_pins]) / 2}]
proc fan_x {x} { return [expr {round($::fan_centre + ($x - $::fan_centre) * 3.5)}] }
set fan_index 0
set moved_registers {}
set moved_chain_cells {}
# Nets that lose or gain a pin while none of their cells moves; routed again below.
set rewired {}
foreach bterm [$block getBTerms] {
    if {![string match {reg_rdata\[*\]} [$bterm getName]]} continue
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_driver [balance_driver [$bterm getNet]]
    if {$port_driver eq "NULL"} { utl::error FLW 1012 "No driver on [$bterm getName]." }
    set output_buffer [$port_driver getInst]
    set between {}
    set register $output_buffer
    for {set depth 0} {$depth < 6} {incr depth} {
        if {[[$register getMaster] findMTerm CLK] ne "NULL"} break
        set input [$register findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { utl::error FLW 1013 "[$bterm getName]: no register behind [$register getName]." }
        if {$register ne $output_buffer} { lappend between $register }
        set register [[balance_driver [$input getNet]] getInst]
    }
    if {[[$register getMaster] findMTerm CLK] eq "NULL"} { utl::error FLW 1013 "[$bterm getName]: no register behind its buffers." }
    lassign [balance_location $register] rx ry
    if {(abs($rx - $port_x) + abs($ry - $core_top)) / 1000.0 <= 150.0 && ![llength $between]} continue
    # The output buffer takes the register's output directly.
    set q [$register findITerm Q]
    if {[llength $between]} {
        set buffer_input [$output_buffer findITerm A]
        lappend rewired [[$buffer_input getNet] getName] [[$q getNet] getName]
        $buffer_input disconnect
        $buffer_input connect [$q getNet]
        foreach inst $between {
            set output [$inst findITerm X]
            set net [$output getNet]
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads == 0 && [llength [$net getBTerms]] == 0} {
                foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
    $output_buffer setLocation [fan_x $port_x] [expr {$core_top - 8000 - 2720 * ($fan_index % 3)}]
    lappend moved_chain_cells $output_buffer
    $register setLocation [fan_x $port_x] [expr {$core_top - 25000 - 7000 * ($fan_index % 6)}]
    incr fan_index
    lappend moved_registers $register
    utl::info FLW 1014 [format "%s: register %s moved %.0f um to its pin" [$bterm getName] [$register getName] [expr {(abs($rx - $port_x) + abs($ry - $core_top)) / 1000.0}]]
}
utl::info FLW 1015 "Read-data registers moved to their pins: [llength $moved_registers]."

# HOLDING REGISTERS TO THEIR PINS
# The holding registers of reg_wdata, reg_addr and reg_we stood up to 800 um from the leaves of
# their gated tree, and two of them 6.09 ns into clk_reg at ss behind a clock buffer of their own,
# 0.3 ns over what the test modes' port skew allows (structure step of run 026). Each holding
# register more than 150 um from its pin moves to the pins, with the chain of single-load buffers
# (input, wire and hold buffers) between the pin and its D input. A pin whose net branches before
# the register keeps its place.
set held 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {reg_wdata\[*\]} $name] && ![string match {reg_addr\[*\]} $name] && $name ne "reg_we"} continue
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set net [$bterm getNet]
    set chain {}
    set register ""
    for {set depth 0} {$depth < 12} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
            lappend loads $iterm
        }
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
            if {[[$load getMTerm] getName] eq "D"} { set register $inst }
            break
        }
        if {![eco_is_buffer [$inst getMaster]]} break
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} break
    }
    if {$register eq ""} {
        utl::info FLW 1017 "$name: branches or ends before a holding register; left in place."
        continue
    }
    lassign [balance_location $register] rx ry
    set distance [expr {(abs($rx - $port_x) + abs($ry - $core_top)) / 1000.0}]
    if {$distance <= 150.0} continue
    set step 0
    foreach inst $chain {
        $inst setLocation [fan_x $port_x] [expr {$core_top - 8000 - 2720 * (($step + $fan_index) % 5)}]
        lappend moved_chain_cells $inst
        incr step
    }
    $register setLocation [fan_x $port_x] [expr {$core_top - 25000 - 7000 * ($fan_index % 6)}]
    incr fan_index
    lappend moved_registers $register
    incr held
    utl::info FLW 1018 [format "%s: register %s moved %.0f um to its pin with %d buffers" $name [$register getName] $distance [llength $chain]]
}
utl::info FLW 1019 "Holding registers moved to their pins: $held."

# The antenna diodes of a net whose cells all moved go beside its first gate that is not a diode,
# so that its wire does not reach back to where the cells stood.
set diodes_moved 0
set moved_set [dict create]
foreach inst [concat $moved_registers $moved_chain_cells] { dict set moved_set [$inst getName] 1 }
foreach inst [concat $moved_registers $moved_chain_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set gate ""
        set diodes {}
        set all_moved 1
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[[$other_inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                lappend diodes $other_inst
                continue
            }
            if {![dict exists $moved_set [$other_inst getName]]} { set all_moved 0 }
            if {[$other isInputSignal] && $gate eq ""} { set gate $other }
        }
        if {!$all_moved || $gate eq "" || ![llength $diodes]} continue
        lassign [balance_location $gate] gx gy
        foreach diode $diodes {
            $diode setLocation [expr {$gx}] [expr {$gy}]
            incr diodes_moved
        }
    }
}
utl::info FLW 1022 "Antenna diodes moved beside their gates: $diodes_moved."

# CLOCK PINS
# Registers that the tree builder hung on nets reaching a millimetre saw up to 522 ps of slew at tt
# (run 021). A buffer of their own by each such pin met the slew but put about 0.5 ns on its pins:
# the scan lockup latch then stood 0.65 ns after the correlator clock's port registers (limit 0.5),
# and two access registers set the insertion at 6.02 ns (run 025). Each slow pin, and each moved
# register's, now takes the nearest leaf of its own clock source within 200 um, so that it gets a
# leaf's latency; only the rest get a buffer (eco_clock_pins.tcl).
sta::worst_slack_cmd max
set pins [eco_slow_clock_pins 0.25]
foreach register $moved_registers { lappend pins [$register findITerm CLK] }
foreach iterm $pins { lappend rewired [[$iterm getNet] getName] }
lassign [eco_clock_pins [lsort -unique $pins] 200.0] to_leaf to_output pin_buffers
utl::info FLW 1003 "Clock pins: [llength [lsort -unique $pins]] slow or moved; $to_leaf to a near leaf, $to_output to a buffer output, $pin_buffers buffers for the rest."

# SCAN CLOCK MEETING POINT
# The trees are measured from scan_clk again, and the earlier one gets delay on its mux's scan
# input, as in the tree step.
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

# SCAN OUTPUTS AT 0 IN FUNCTIONAL MODE
# The RTL holds scan_out at 0; the stitch step drives each port from its chain's last flip-flop.
# Chains 4 to 6 end on registers of the correction unit that have no reset and load unknown data
# while the unit is idle, so in functional mode the netlist's scan_out[4] to [6] stayed unknown
# after both resets (four-state simulation on the final netlists, runs 033 and 035). Each port's
# driver, a buffer, now takes its input through an AND with test_mode beside it: scan_out is 0
# while test_mode is 0, as in the RTL, and shows its chain in both test modes. The gate's test_mode
# input joins the net of the test_mode buffer tree with a pin nearest to it, and the repair step
# buffers that branch. (Gates put beside the ports instead, up to 1.4 mm from the drivers, gave the
# drivers' long nets a gate at their far end: the last step's antenna rounds then moved two drivers
# to the gates, which left 1.69 and 1.79 ns of slew at ss on their inputs, and the 16 new cells on
# the north edge beside the register port pins took reg_ack's route to 1.87 ns. Probe of run 036.)
proc eco_test_mode_nets {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm test_mode] getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} { lappend nets $out }
        }
    }
    return $nets
}

# Manhattan distance from a point to the nearest cell pin of a net, in database units.
proc eco_net_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [balance_location $iterm] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

set test_mode_nets [eco_test_mode_nets]
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { utl::error FLW 1090 "eco: no port scan_out\[$chain\]" }
    set port_net [$bterm getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || [llength [$port_net getITerms]] != 1 || ![balance_is_buffer [[$driver getInst] getMaster]]} {
        utl::error FLW 1091 "eco: scan_out\[$chain\] has [llength [$port_net getITerms]] pins and [llength $drivers] drivers, not one buffer"
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set chain_net [$input getNet]
    lassign [balance_location $buffer] x y
    set nearest ""
    set best 1e18
    foreach net $test_mode_nets {
        set distance [eco_net_distance $net $x $y]
        if {$distance < $best} { set best $distance; set nearest $net }
    }
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2] "scan_out_gate_$chain"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $input disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $nearest
    [$gate findITerm X] connect $gated_net
    $input connect $gated_net
    lappend rewired [$chain_net getName] [$nearest getName]
    utl::info FLW 1092 [format "scan_out\[%d\]: %s takes its chain through a gate with test_mode net %s (a pin %.0f um away)" \
        $chain [$buffer getName] [$nearest getName] [ord::dbu_to_microns $best]]
}

# LEGALIZATION AND ROUTING
# Only new and moved cells may move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} continue
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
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
# Nets that lost or gained a pin without a cell of theirs moving: the clock nets that the pins left
# and joined, and the read-data nets whose buffers were bypassed.
foreach iterm $pins { lappend rewired [[$iterm getNet] getName] }
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1002 "[dict size $touched] nets to route again."
global_route -end_incremental
eco_access_route $access_file -output_drc $::env(REPORTS_DIR)/eco_structure_drc.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_structure.odb

# PARASITICS
# As eco_extract.tcl, after the database is written.
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_parasitics.tcl
eco_write_spef eco_structure {slow fast}
