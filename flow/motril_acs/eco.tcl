# ECO ON THE ROUTED TOP, SECOND STEP: REPAIR
# Repairs what routing and the structure step (eco_structure.tcl) left: slew and capacitance on
# nets that detailed routing lengthened or gave an antenna diode, and hold at both corners in every
# mode, from the parasitics extracted at the end of the structure step. (Extraction in this session
# left non-orthogonal wires that stopped the router: DRT-1010, run 022.) Cells that the repair does
# not touch stay locked, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_structure.odb eco_start.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
read_spef -corner slow $::env(RESULTS_DIR)/eco_structure_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_structure_fast.spef
set ::clock_tree_built 1
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# STARTING POINT
remove_fillers
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_access.tcl
set access_file $::env(RESULTS_DIR)/eco_repair_access.txt
eco_warm_router $access_file $::env(REPORTS_DIR)/eco_warm_drc.rpt
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# CLOCK PINS
# The structure step (eco_structure.tcl) gave slow clock pins a leaf; any pin still slow on the
# new extraction gets the same treatment here, and the nets it leaves and joins are routed again.
source $::env(FLOW_SCRIPTS_DIR)/common/fanout_tree.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/clock_balance.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_clock_pins.tcl
sta::worst_slack_cmd max
set rewired {}
set pins [eco_slow_clock_pins 0.25]
foreach iterm $pins { lappend rewired [[$iterm getNet] getName] }
lassign [eco_clock_pins $pins 200.0] to_leaf to_output pin_buffers
foreach iterm $pins { lappend rewired [[$iterm getNet] getName] }
utl::info FLW 1003 "Clock pins: [llength $pins] slow; $to_leaf to a near leaf, $to_output to a buffer output, $pin_buffers buffers for the rest."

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
# An output port whose only load is the port is split the same way, halfway between its driver and
# the pin: reg_ack's buffer stands 2.25 mm from its pin and gave it 1.66 to 1.87 ns of slew at ss
# (release build of f3f0b8d, probe of run 036), where run 035 had passed.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal] || [[[$driver getInst] getMaster] isBlock]} continue
    set pin [sta::find_pin [$bterm getName]]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 1093 "eco: no timing pin for port [$bterm getName]" }
    set vertex [lindex [$pin vertices] 0]
    set worst [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$worst < 1.2e-9} continue
    lassign [balance_location $driver] dx dy
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] "long_route_port_[incr long_nets]"]
    $buffer setLocation [expr {round(($dx + $px) / 2.0)}] [expr {round(($dy + $py) / 2.0)}]
    $buffer setPlacementStatus PLACED
    # The port keeps its net, which keeps its name; the driver takes a new one.
    set driver_net [odb::dbNet_create $block "long_route_port_net_$long_nets"]
    $driver disconnect
    $driver connect $driver_net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    lappend rewired [$net getName] [$driver_net getName]
    utl::info FLW 1094 [format "Long route to port %s: %.2f ns at the pin, split halfway" [$bterm getName] [expr {$worst * 1e9}]]
}
utl::info FLW 1006 "Long routes split: $long_nets."

# REPAIR
# The margins cover the difference between this extraction and sign-off's. Design repair runs again
# after hold repair, whose delay buffers drove up to 253 fF against 101 fF in shift mode (run 023).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.15 -setup_margin 0.1 -repair_tns 100
# A hold buffer is a delay cell of the weakest drive, placed by its driver, and the repair sees its
# new output net without a wire. Seven of them drove loads up to 480 um away, 129 fF against their
# 101 fF limit and 1.9 ns of slew at ss (run 025). Each new hold buffer with a load more than 80 um
# away now drives a buf_4 beside it, which drives its loads.
set hold_drives 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set location [balance_location $inst]
    set loads {}
    set far 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [balance_pin_name $iterm]
        if {[balance_distance [balance_location $iterm] $location] > 0.080} { set far 1 }
    }
    if {!$far || [llength [[$output getNet] getBTerms]]} continue
    insert_buffer -net [[$output getNet] getName] -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name hold_drive -net_name hold_drive_net
    incr hold_drives
}
utl::info FLW 1016 "Hold buffers with far loads: $hold_drives given a buf_4."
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
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1002 "[dict size $touched] nets to route again."
global_route -end_incremental
eco_access_route $access_file -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64

# ANTENNAS
# Each antenna round routes the whole block again, 20 to 60 minutes apiece: the five rounds here
# took about 200 of this step's 229 minutes in run 026, and the last step (eco_fix.tcl) routes again
# with rounds of its own. The violations left by this routing go to the last step instead, whose
# first routing takes them with its own edits (a diode or two by each gate, or a buffer for a long
# wire) and whose rounds take what remains.
set antenna_left [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]
utl::info FLW 1010 "Antenna violations left to the last step: $antenna_left"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_repair.sdc
