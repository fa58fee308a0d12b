# ECO ON THE ROUTED TOP, THIRD STEP: LAST FIXES
# Targeted edits on the repaired top (eco.tcl), judged on its extracted parasitics at the slow,
# typical and fast corners (eco_fix_extract.tcl), for what sign-off found after the repair step in
# run 026:
# - clock-pin buffers of the structure step that hang below a leaf and stand over 0.45 ns behind
#   their clock's mean at ss (clk_corr port registers 0.534 ns from their mean, limit 0.5), moved
#   no further than the paths they launch and capture allow;
# - register clock pins over 135 ps of slew at tt (29 pins over the 150 ps limit);
# - data pins over 1.35 ns of slew at ss (the scan enable of a register that the structure step
#   moved 1.5 mm from its scan-enable net);
# - scan_en at the falling-edge scan flops, which have half a scan clock period for it and took it
#   through seven loaded stages with a 1 mm detour (flat shift setup -0.302 ns at ss);
# - antenna violations, including those that the repair step left (3 nets).
# Only new, moved and resized cells move; only nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_repair.odb eco_repair.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_repair_$corner.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS_DIR)/common/fanout_tree.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/clock_balance.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_clock_pins.tcl
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_access.tcl
sta::worst_slack_cmd max
report_worst_slack -max
report_worst_slack -min

set typical [sta::find_scene typical]
if {$typical eq "NULL" || $typical eq ""} { utl::error FLW 1030 "eco_fix: no typical corner loaded" }

# Worst slew (ns) at a pin in one corner.
proc eco_fix_slew {pin scene} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set text [$vertex slew_scenes_string $rf [list $scene] max 0 4]
            if {![regexp {^\s*([-0-9.eE+]+)} $text -> value]} { utl::error FLW 1031 "eco_fix: unparsed slew '$text'" }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# A point (dbu) outside every macro and partition, 4 um clear of its edge: the legalizer then finds
# a site by it rather than across the block.
proc eco_fix_outside {x y} {
    set margin 4000
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] - 2000 || $x >= [$box xMax] + 2000 || $y <= [$box yMin] - 2000 || $y >= [$box yMax] + 2000} continue
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] cost x y
    }
    list $x $y
}

proc eco_fix_um {point} { lmap value $point { ord::dbu_to_microns [expr {round($value)}] } }

remove_fillers
set access_file $::env(RESULTS_DIR)/eco_fix_access.txt
eco_warm_router $access_file $::env(REPORTS_DIR)/eco_fix_warm_drc.rpt
file delete -force $::env(REPORTS_DIR)/eco_fix_cells.txt
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set rewired {}
global_route -start_incremental

# LATE CLOCK-PIN BUFFERS
# The structure step fed a buffer for far clock pins from the nearest leaf of their clock, which
# put a leaf stage and up to 750 um of wire ahead of it: the clk_corr reset synchronizer and
# u_capture/word_state[0] stood 0.53 ns behind the clock's mean at ss (run 026; limit 0.5). Such a
# buffer, when its registers stand over 0.45 ns behind the mean at ss (late rise, derated as the
# flow times them), is fed anew so that they land between a floor and 0.40 ns after the mean,
# counting 0.2 ns a millimetre of new wire:
# - the floor keeps the paths that the move shortens: hold of the paths that its registers launch
#   to other registers stays at least 0.15 ns at ss and 0.08 ns at ff, and setup of the paths that
#   they capture from others at least 0.10 ns at ss (the shift at ff taken as the ratio of the
#   clock's mean arrivals). Run 027 moved word_state[1] 2.7 ns earlier with no floor and hold
#   missed by 1.63 ns; run 026 shows the reset synchronizer's removal margin at ff at 0.28 ns;
# - the new feed is the nearest net of the same tree, within 300 um or 1.2 times the present feed,
#   that lands them in that window, nets that drive only buffers first;
# - where none does, the latest net that is early (at most 1.5 ns before the floor) feeds it
#   through delay cells beside the buffer, each measured by the timer as it goes in, until they
#   reach 0.25 ns after the mean or the floor;
# - no net whose tree reaches a partition's clock pin: a new load there reroutes the trunk. Run 027
#   hung buffers on clk_corr_trunk_17_net4481, and its new route (0.11 pF of wire against 0.25)
#   brought u_part3/clk 0.10 ns earlier at ff, where the structure step had balanced the old one.
set means [dict create]
set all_pins [all_registers -clock_pins]
foreach clock {clk_corr clk_reg} {
    foreach corner {slow fast} {
        set sum 0.0
        set count 0
        foreach pin $all_pins {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
            set arrival [eco_corner_arrival [get_full_name $pin] $clock $corner 0]
            if {$arrival eq ""} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {!$count} { utl::error FLW 1032 "eco_fix: no register of $clock at $corner" }
        dict set means $clock $corner [expr {$sum / $count}]
    }
    utl::info FLW 1033 [format "Mean arrival of %s: %.3f ns at ss, %.3f ns at ff." $clock [dict get $means $clock slow] [dict get $means $clock fast]]
}
proc eco_fix_feeds_block {net} {
    lassign [balance_walk_all $net] nets
    foreach below $nets {
        foreach iterm [$below getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "lag_partition"} { return 1 }
        }
    }
    return 0
}
# Worst slack (ns) at one corner of the paths that the registers in insts launch (min) or capture
# (max), leaving out paths between two of them, which move together. Empty when there is none.
proc eco_fix_other_slack {insts min_max scene} {
    set names [lmap inst $insts { $inst getName }]
    set worst ""
    foreach inst $insts {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            if {$min_max eq "min" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend pins [get_pins [balance_pin_name $iterm]] }
        }
        if {![llength $pins]} continue
        if {$min_max eq "min"} {
            set ends [find_timing_paths -through $pins -path_delay min -scenes [list $scene] -group_path_count 64 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set ends [find_timing_paths -to $pins -path_delay max -scenes [list $scene] -group_path_count 64 -endpoint_path_count 64]
        }
        foreach end $ends {
            set other [get_property $end [expr {$min_max eq "min" ? "endpoint" : "startpoint"}]]
            set other_inst [$other instance]
            if {$other_inst ne "NULL" && $other_inst ne "" && [get_full_name $other_inst] in $names} continue
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
# The registers' arrival as the timer now gives it, plus 0.2 ns a millimetre for the new wire,
# which has no parasitics yet.
proc eco_fix_landing {registers clock wire_mm mean} {
    sta::worst_slack_cmd max
    set latest ""
    foreach register $registers {
        set clock_pin [$register findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$register findITerm CLK_N] }
        set arrival [eco_corner_arrival [balance_pin_name $clock_pin] $clock slow]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    expr {$latest + 0.2 * $wire_mm - $mean}
}
# A leaf that feeds a buffer over 150 um away takes its wire as load, and its own registers slow
# down: clknet_2_2_0 of the read-data clock reached 268 ps at tt with three buffers 600 to 820 um
# away, against 120 ps or less before (run 035). Such a buffer is fed by a clkbuf_16 beside the
# leaf's driver on the driver's own input net, which leaves the leaf as it was. Not where that net
# reaches a partition's clock pin.
set taps [dict create]
proc eco_fix_tap {net input distance} {
    upvar #0 taps taps rewired rewired
    if {$distance <= 0.150} return
    set driver [balance_driver $net]
    set leaf 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![balance_is_buffer [[$load getInst] getMaster]]} { set leaf 1 }
    }
    if {!$leaf} return
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL" || [eco_fix_feeds_block $above]} return
    insert_buffer -net [$net getName] -load_pins [list [balance_pin_name $input]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [eco_fix_um [eco_fix_outside {*}[balance_location $driver]]] -buffer_name clock_tap -net_name clock_tap_net
    set tap_net [$input getNet]
    $tap_net setSigType CLOCK
    set tap [[balance_driver $tap_net] getInst]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $above
    lappend rewired [$net getName] [$above getName]
    dict incr taps [$net getName]
}
set raised 0
set delays 0
foreach inst [$block getInsts] {
    if {![string match clock_pin_buffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set late ""
    set clock ""
    set registers {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        foreach candidate {clk_corr clk_reg} {
            set arrival [eco_corner_arrival [balance_pin_name $iterm] $candidate slow 0]
            if {$arrival eq ""} continue
            set clock $candidate
            lappend registers [$iterm getInst]
            if {$late eq "" || $arrival > $late} { set late $arrival }
        }
    }
    if {$late eq ""} continue
    set mean [dict get $means $clock slow]
    set behind [expr {$late - $mean}]
    if {$behind <= 0.45} continue
    set ratio [expr {[dict get $means $clock fast] / $mean}]
    set hold_ss [eco_fix_other_slack $registers min slow]
    set hold_ff [eco_fix_other_slack $registers min fast]
    set setup_ss [eco_fix_other_slack $registers max slow]
    set floor 0.10
    if {$hold_ss ne ""} { set floor [expr {max($floor, $behind - ($hold_ss - 0.15))}] }
    if {$hold_ff ne ""} { set floor [expr {max($floor, $behind - ($hold_ff - 0.08) / $ratio)}] }
    if {$setup_ss ne ""} { set floor [expr {max($floor, $behind - ($setup_ss - 0.10))}] }
    set slacks [format "hold %s ss, %s ff, setup %s ss" {*}[lmap value [list $hold_ss $hold_ff $setup_ss] { expr {$value eq "" ? "none" : [format %.3f $value]} }]]
    if {$floor > 0.35} {
        utl::warn FLW 1034 [format "%s: %.3f ns behind the mean; its paths (%s) leave no room to move it." [$inst getName] $behind $slacks]
        continue
    }
    set target [expr {max(0.25, $floor + 0.05)}]
    set at_input [eco_corner_arrival [balance_pin_name $input] $clock slow]
    set stage [expr {$late - $at_input}]
    set source [eco_clock_source [$input getNet]]
    set location [balance_location $inst]
    set reach [expr {max(0.300, 1.2 * [balance_distance [balance_location [balance_driver [$input getNet]]] $location])}]
    lassign [balance_walk_all [[$block findITerm $source] getNet]] nets
    set best ""
    set early ""
    # Nets that drive only buffers first, so that no leaf takes the load; leaves if none will do.
    foreach pass {inner leaf} {
        foreach net $nets {
            if {$net eq [$input getNet] || $net eq [$output getNet]} continue
            set driver [balance_driver $net]
            if {$driver eq "NULL" || ![eco_is_buffer [[$driver getInst] getMaster]]} continue
            set leaf 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![balance_is_buffer [[$load getInst] getMaster]]} { set leaf 1 }
            }
            if {$leaf != ($pass eq "leaf")} continue
            set distance [balance_distance [balance_location $driver] $location]
            if {$distance > $reach} continue
            set arrival [eco_corner_arrival [balance_pin_name $driver] $clock slow 0]
            if {$arrival eq ""} continue
            set expected [expr {$arrival + 0.2 * $distance + $stage - $mean}]
            if {$expected > 0.40 || $expected < $floor - 1.5 || [eco_fix_feeds_block $net]} continue
            if {$expected >= $floor} {
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $expected] }
            } elseif {$early eq "" || $expected > [lindex $early 2]} {
                set early [list $net $distance $expected]
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { set best $early }
    if {$best eq ""} {
        utl::warn FLW 1063 [format "%s: %.3f ns behind the mean, and no net of its tree within %.0f um is early enough." [$inst getName] $behind [expr {$reach * 1000.0}]]
        continue
    }
    lassign $best net distance expected
    lappend rewired [[$input getNet] getName] [$net getName]
    $input disconnect
    $input connect $net
    incr raised
    eco_fix_tap $net $input $distance
    set expected [eco_fix_landing $registers $clock $distance $mean]
    # Delay cells between the new feed and the buffer. Each goes in as a clkbuf_2 and takes, of
    # the cells below, the one that lands the registers nearest the target by the timer.
    set added 0
    while {$expected < $floor} {
        if {$added == 4} {
            utl::warn FLW 1064 [format "%s: four delay cells and still %.3f ns early." [$inst getName] [expr {$floor - $expected}]]
            break
        }
        insert_buffer -net [[$input getNet] getName] -load_pins [list [balance_pin_name $input]] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
            -location [eco_fix_um [eco_fix_outside {*}$location]] -buffer_name late_delay -net_name late_delay_net
        [$input getNet] setSigType CLOCK
        set delay_inst [[balance_driver [$input getNet]] getInst]
        set choice ""
        foreach cell {clkbuf_1 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
            $delay_inst swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
            set landing [eco_fix_landing $registers $clock $distance $mean]
            set miss [expr {$landing > 0.40 ? 10.0 + $landing : abs($landing - $target)}]
            if {$choice eq "" || $miss < [lindex $choice 2]} { set choice [list $cell $landing $miss] }
        }
        lassign $choice cell expected
        $delay_inst swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
        incr added
        incr delays
        utl::info FLW 1065 [format "%s: a delay cell %s lands its registers at %+.3f ns." [$inst getName] $cell $expected]
        if {$expected > 0.40} break
    }
    utl::info FLW 1035 [format "%s: %.3f ns behind the %s mean (%s; floor %+.3f), fed from %s (%.0f um) through %d delay cells, expected at %+.3f ns." \
        [$inst getName] $behind $clock $slacks $floor [$net getName] [expr {$distance * 1000.0}] $added $expected]
}
utl::info FLW 1036 "Late clock-pin buffers fed anew: $raised, with $delays delay cells; [dict size $taps] fed through a tap beside their leaf."

# CLOCK SLEW AT TT
# Leaves that took clock pins in the structure step drove them at up to 247 ps of slew at tt
# against 150 ps (run 026). A leaf with a pin over 135 ps at tt: a smaller clock buffer becomes a
# clkbuf_16; a clkbuf_16 gets a twin on the same input net. Where the leaf drives loads more than
# 150 um from it (clock-pin buffers that the structure step hung on it), the twin stands beside the
# leaf and takes those loads alone; otherwise it takes the farther half of the loads, by them. (A
# twin by the farther half took a clock-pin buffer 500 um away with registers by the leaf, and its
# registers stood at 152 ps at sign-off: run 033.)
set slow_leaves [dict create]
set worst_tt 0.0
foreach pin $all_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [eco_fix_slew $pin $typical]
    set worst_tt [expr {max($worst_tt, $slew)}]
    if {$slew <= 0.135} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_leaves [[$iterm getNet] getName] $iterm
}
utl::info FLW 1037 [format "Clock pins at tt: worst %.3f ns; %d leaves with a pin over 0.135 ns." $worst_tt [dict size $slow_leaves]]
set clock16 [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set upsized 0
set twins 0
dict for {name pins} $slow_leaves {
    set net [$block findNet $name]
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [[$driver getInst] getMaster]]} {
        utl::warn FLW 1038 "Clock net $name has slow pins and no buffer driving it."
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        $inst swapMaster $clock16
        incr upsized
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "DIODE"} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} {
        utl::warn FLW 1039 "Clock net $name: a clkbuf_16 with one load is still slow."
        continue
    }
    set location [balance_location $inst]
    set far_buffers {}
    set far {}
    foreach iterm $loads {
        if {[balance_distance [balance_location $iterm] $location] <= 0.150} continue
        lappend far $iterm
        if {[balance_is_buffer [[$iterm getInst] getMaster]]} { lappend far_buffers $iterm }
    }
    if {[llength $far_buffers] && [llength $far_buffers] < [llength $loads]} {
        set far $far_buffers
        set twin_location $location
    } elseif {[llength $far] && [llength $far] < [llength $loads]} {
        set twin_location $location
    } else {
        set far ""
        set far_distance -1
        foreach half [fanout_split $loads [expr {([llength $loads] + 1) / 2}]] {
            set distance [balance_distance [fanout_center $half] $location]
            if {$distance > $far_distance} {
                set far $half
                set far_distance $distance
            }
        }
        set twin_location [fanout_center $far]
    }
    set input_net [[$inst findITerm A] getNet]
    insert_buffer -net $name -load_pins [lmap iterm $far { balance_pin_name $iterm }] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [eco_fix_um [eco_fix_outside {*}$twin_location]] -buffer_name clock_twin -net_name clock_twin_net
    set twin_net [[lindex $far 0] getNet]
    $twin_net setSigType CLOCK
    set twin [[balance_driver $twin_net] getInst]
    set twin_input [$twin findITerm A]
    $twin_input disconnect
    $twin_input connect $input_net
    lappend rewired $name [$input_net getName]
    utl::info FLW 1076 [format "Clock net %s: a twin at (%.0f, %.0f) takes %d of its %d loads." $name \
        {*}[lmap value $twin_location { expr {$value / 1000.0} }] [llength $far] [llength $loads]]
    incr twins
}
utl::info FLW 1040 "Slow leaves at tt: $upsized clock buffers made clkbuf_16, $twins given a twin."

# REPEATER CHAINS
# A chain of buffers, step_um apart on the straight line from the net's driver to the pins' centre
# and pushed out of blocks, drives pins of net alone. Returns the number of buffers.
proc eco_fix_chain {net pins cell step_um prefix} {
    set driver [balance_driver $net]
    lassign [balance_location $driver] dx dy
    lassign [fanout_center $pins] px py
    set distance [expr {(abs($px - $dx) + abs($py - $dy)) / 1000.0}]
    set count [expr {max(1, int(ceil($distance / $step_um)))}]
    set loads [lmap iterm $pins { balance_pin_name $iterm }]
    for {set k $count} {$k >= 1} {incr k -1} {
        set x [expr {$dx + ($px - $dx) * $k / double($count)}]
        set y [expr {$dy + ($py - $dy) * $k / double($count)}]
        insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $cell \
            -location [eco_fix_um [eco_fix_outside $x $y]] -buffer_name $prefix -net_name ${prefix}_net
        set loads [list "[[[balance_driver [[lindex $pins 0] getNet]] getInst] getName]/A"]
        set pins [list [[[balance_driver [[lindex $pins 0] getNet]] getInst] findITerm A]]
    }
    return $count
}

# SLOW DATA PINS
# The structure step moved read-data registers under their pins at the north edge, and the scan
# enable of reg_rdata[4] stayed on a net by the capture bus, 1.5 mm away: 1.627 ns of slew at ss
# against 1.5 (run 026). Pins over 1.2 ns at ss get a chain of buf_8 repeaters of their own, 500 um
# apart, from their net's driver. (At 1.35 ns the scan enable of reg_rdata[2] and [3] passed at
# 1.32 ns, and sign-off read 1.63 ns there once the antenna rounds had given the net a diode and
# routed it again: run 033.) Slow pins of one net that lie over 300 um apart take chains of their
# own: one chain for 21 pins from the capture bus to reg_rdata[8] ended by the capture bus, and
# left reg_rdata[8]'s scan enable 2.6 mm from it at 1.76 ns (run 035).
proc eco_fix_groups {pins span_um} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [fanout_center [list $iterm]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span_um * 1000.0} { return [list $pins] }
    set groups {}
    foreach half [fanout_split $pins [expr {[llength $pins] / 2}]] {
        lappend groups {*}[eco_fix_groups $half $span_um]
    }
    return $groups
}
set slow_data [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} continue
        set pin [sta::find_pin [balance_pin_name $iterm]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        if {max([$vertex slew rise max], [$vertex slew fall max]) > 1.2e-9} { dict lappend slow_data [$net getName] $iterm }
    }
}
set chained 0
dict for {name pins} $slow_data {
    set net [$block findNet $name]
    if {[balance_driver $net] eq "NULL" || [llength [$net getBTerms]]} {
        utl::warn FLW 1041 "Net $name has slow pins and no cell driving it."
        continue
    }
    set groups [eco_fix_groups $pins 300.0]
    set buffers 0
    foreach group $groups {
        incr buffers [eco_fix_chain $net $group sky130_fd_sc_hd__buf_8 500.0 slow_pin_chain]
    }
    utl::info FLW 1042 "Net $name: [llength $pins] pins over 1.2 ns at ss take [llength $groups] chains of $buffers repeaters."
    incr chained
}
utl::info FLW 1043 "Nets with slow data pins given chains: $chained."

# SCAN ENABLE OF THE FALLING-EDGE SCAN FLOPS
# Falling-edge scan flops have half a scan clock period for scan_en; the tree gave them seven loaded
# stages and a 1 mm detour (3.4 ns at ss, run 026). They take a chain of buf_16 of their own from
# the port's input buffer, beside the tree's stages on their path: each stage that comes at least
# 250 um nearer to the flops is a waypoint, and the others are left out.
set falling {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK_N] eq "NULL"} continue
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [$sce getNet] eq "NULL"} continue
    lappend falling $sce
}
if {![llength $falling]} { utl::error FLW 1044 "eco_fix: no falling-edge scan flop" }
set path {}
set net [[lindex $falling 0] getNet]
for {set depth 0} {$depth < 32 && ![llength [$net getBTerms]]} {incr depth} {
    set driver [balance_driver $net]
    if {$driver eq "NULL"} break
    set path [linsert $path 0 [$driver getInst]]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
}
if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    utl::error FLW 1045 "eco_fix: the falling-edge flops' scan enable does not come from scan_en"
}
set start [[[lindex $path 0] findITerm X] getNet]
set target [fanout_center $falling]
set waypoints {}
set last [balance_location [lindex $path 0]]
foreach inst [lrange $path 1 end] {
    set here [balance_location $inst]
    if {[balance_distance $here $target] + 0.250 > [balance_distance $last $target]} continue
    lappend waypoints $here
    set last $here
}
foreach iterm $falling {
    lappend rewired [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $start
}
set falling_count [llength $falling]
set loads [lmap iterm $falling { balance_pin_name $iterm }]
foreach point [lreverse $waypoints] {
    insert_buffer -net [$start getName] -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_16 \
        -location [eco_fix_um [eco_fix_outside {*}$point]] -buffer_name scan_en_fall -net_name scan_en_fall_net
    set loads [list "[[[balance_driver [[lindex $falling 0] getNet]] getInst] getName]/A"]
    set falling [list [[[balance_driver [[lindex $falling 0] getNet]] getInst] findITerm A]]
}
utl::info FLW 1046 "scan_en: $falling_count falling-edge flops' pins on a chain of [llength $waypoints] buf_16 from [[lindex $path 0] getName]."

# STALE DIODES
# A diode that stands over 150 um from every gate of its net protects none of them, and its wire
# loads the net and adds to its antenna. Gates leave such diodes behind when the structure step
# moves them or this step feeds them from another net. In run 035 four flow diodes 220 to 310 um
# from the two registers left on clknet_2_1_0 of the read-data clock held one of them at 245 ps at
# tt, and ANTENNA_3153 stayed 1.2 mm from the only gate left on a capture clock leaf, whose met4
# side area then broke the ratio through six rounds of diodes and halfway buffers at that gate.
# Clock nets other than those that reach a partition's clock pin, the nets edited above and, in the
# antenna rounds, every violating net lose such diodes.
proc eco_fix_stale_diodes {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    set gates {}
    set diodes {}
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "DIODE"} {
            lappend diodes $load
        } elseif {[$load isInputSignal]} {
            lappend gates [balance_location $load]
        }
    }
    set stale 0
    foreach diode $diodes {
        set at [balance_location $diode]
        set near 0
        foreach gate $gates {
            if {[balance_distance $gate $at] <= 0.150} { set near 1 }
        }
        if {$near} continue
        odb::dbInst_destroy [$diode getInst]
        incr stale
    }
    return $stale
}
set edited [dict create]
foreach name $rewired { dict set edited $name 1 }
set taken 0
set cleared 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
        if {[eco_fix_feeds_block $net]} continue
    } elseif {![dict exists $edited $name]} {
        continue
    }
    set stale [eco_fix_stale_diodes $net]
    if {!$stale} continue
    lappend rewired $name
    incr taken $stale
    incr cleared
}
utl::info FLW 1078 "Diodes over 150 um from every gate of their net taken off: $taken, on $cleared nets."

# LONG NEW INPUTS
# Each antenna round routes the whole block again (30 minutes or more in run 026). The input of
# every new buffer, and of every clock-pin buffer fed from a new net, that stands over 300 um from
# its net's driver gets a diode beside it before the first routing.
proc eco_fix_diode {net point name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] $name]
    $inst setLocation {*}[lmap value $point { expr {round($value)} }]
    $inst setPlacementStatus PLACED
    [$inst findITerm DIODE] connect $net
    return $inst
}
set guarded 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && !([string match clock_pin_buffer* $name] && [[$inst findITerm A] getNet] ne "NULL"
            && [[[$inst findITerm A] getNet] getName] in $rewired)} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [balance_driver [$input getNet]]
    if {$driver eq "NULL" || [balance_distance [balance_location $driver] [balance_location $inst]] <= 0.300} continue
    eco_fix_diode [$input getNet] [eco_fix_outside {*}[balance_location $inst]] eco_fix_guard_[incr guarded]
}
utl::info FLW 1061 "Inputs over 300 um from their driver given a diode: $guarded."

# LEGALIZATION AND ROUTING
# Violations in a detailed routing DRC report; the report must exist.
proc eco_fix_drc_count {drc_report} {
    if {![file exists $drc_report]} { utl::error FLW 1068 "eco_fix: no DRC report $drc_report" }
    set handle [open $drc_report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Nets to route again around what a detailed routing call left: the nets that the DRC report
# names and those of every cell within 1 um of a violation's box. Clock nets that reach a
# partition's clock pin are kept (see the late clock-pin buffers above).
proc eco_fix_drc_nets {drc_report} {
    set block [ord::get_db_block]
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set names {}
    set boxes {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
        } elseif {[regexp {^violation type:} $line]} {
        } elseif {[string trim $line] ne ""} {
            utl::warn FLW 1071 "eco_fix: unparsed DRC report line '$line'"
        }
    }
    if {[llength $boxes] != [eco_fix_drc_count $drc_report]} {
        utl::error FLW 1072 "eco_fix: [llength $boxes] boxes for [eco_fix_drc_count $drc_report] violations in $drc_report"
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < $x0 - 1000 || [$other xMin] > $x1 + 1000 || [$other yMax] < $y0 - 1000 || [$other yMin] > $y1 + 1000} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
            }
        }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 1073 "eco_fix: no net $name from $drc_report" }
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" && [eco_fix_feeds_block $net]} {
            utl::warn FLW 1074 "Clock net $name at a routing violation reaches a partition's clock pin: its wires stay."
            continue
        }
        lappend nets $net
    }
    return $nets
}

# Detailed routing in calls: the first of at most 34 iterations, later ones of at most 12, up to
# four calls while the DRC report lists violations. Run 029's first routing held one met1 spacing
# violation (net u_frame_control/_0591_ at a nor2 input) from its 31st iteration on, and its 49th
# iteration ran over 35 minutes; a second call held it too, and run 030's second routing held one
# violation for 16 iterations. Between calls the wires of the nets at each violation are taken off
# and routed anew, which changes their access and paths instead of repairing in the same windows.
proc eco_fix_detailed_route {drc_report} {
    set previous ""
    for {set call 1} {$call <= 4} {incr call} {
        set end_iter [expr {$call == 1 ? 34 : 12}]
        eco_access_route $::access_file -output_drc $drc_report -verbose 1 -droute_end_iter $end_iter
        set left [eco_fix_drc_count $drc_report]
        if {!$left} return
        utl::warn FLW 1067 "Detailed routing call $call ended with $left violations."
        # Run 031 routed the nets at its one violation anew three times in each of its three
        # routings, and every call ended with one violation on the same net whose box gave the
        # same five nets: a call that leaves the report of the call before it ends the routing.
        set handle [open $drc_report]
        set text [read $handle]
        close $handle
        if {$text eq $previous} {
            utl::warn FLW 1075 "Routing the nets at the violations anew left the same $left violations."
            break
        }
        set previous $text
        if {$call == 4} break
        set nets [eco_fix_drc_nets $drc_report]
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        utl::info FLW 1070 "[llength $nets] nets at the violations routed anew: [lmap net $nets { $net getName }]"
    }
    utl::warn FLW 1069 "Detailed routing left [eco_fix_drc_count $drc_report] violations after $call calls."
}

proc eco_fix_legalize_route {before rewired drc_report} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ni {PLACED}} continue
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
    foreach name $rewired {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    dict for {name net} $touched {
        if {[$net getSigType] eq "CLOCK" && [eco_fix_feeds_block $net]} {
            utl::warn FLW 1066 "Clock net $name, which reaches a partition's clock pin, is routed again."
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 1047 "[dict size $touched] nets to route again."
    # Where the new, moved and resized cells landed, for reading a routing violation by them.
    set handle [open $::env(REPORTS_DIR)/eco_fix_cells.txt a]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        set box [$inst getBBox]
        puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
    }
    close $handle
    global_route -end_incremental
    eco_fix_detailed_route $drc_report
}

# ANTENNAS
# Sign-off found three nets over the ratio after the repair step (run 026): two gates of buffers
# that the repair step had put beside a violating gate, which kept the long wire ahead of them
# (ratios 632 and 2872 against 400), and a partition pin whose buffer had been placed at the
# partition's centre instead of its pin (5061). One diode lifts the side-area limit of a gate to
# about 2770 and a second to about 2950 (the kit's PWL on the diode's 0.43 um2), so a violating gate
# takes one diode by it, or two above a ratio of 6 times the limit. Above 7 times the limit, and at
# a partition pin, the wire is shortened instead: a buffer that drives only that pin moves beside it,
# and otherwise a buf_4 halfway along drives it. A gate that still breaks its ratio after a diode
# of an earlier round gets the buf_4 halfway: in run 027 the scan data input of reg_rdata[7] took
# a diode in each of three rounds and stayed over, since the diodes by the read-data registers at
# the north edge landed away from the gate.
proc eco_fix_antenna_report {report} {
    set violating [dict create]
    set net_name ""
    set pin_name ""
    set ratio 0.0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
        if {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} continue
        if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
            if {$pin_name eq "" || $required <= 0} { utl::error FLW 1048 "eco_fix: unparsed antenna report line '$line'" }
            set factor [expr {$ratio / $required}]
            if {![dict exists $violating $pin_name] || [lindex [dict get $violating $pin_name] 1] < $factor} {
                dict set violating $pin_name [list $net_name $factor]
            }
        }
    }
    close $handle
    return $violating
}

proc eco_fix_antennas {violating round} {
    set block [ord::get_db_block]
    set diodes 0
    set moved 0
    set splits 0
    dict for {pin_name entry} $violating {
        lassign $entry net_name factor
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} { utl::error FLW 1049 "eco_fix: no pin $pin_name from the antenna report" }
        set net [$iterm getNet]
        set stale [eco_fix_stale_diodes $net]
        if {$stale} { utl::info FLW 1077 "Antenna $pin_name: $stale diodes over 150 um from every gate of its net taken off." }
        set point [eco_fix_outside {*}[fanout_center [list $iterm]]]
        set again [expr {$pin_name in $::eco_fix_diode_pins}]
        if {$factor > 7.0 || $again || [[[$iterm getInst] getMaster] isBlock]} {
            set driver [balance_driver $net]
            set gates 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] ne "DIODE"} { incr gates }
            }
            if {!$again && $driver ne "NULL" && $gates == 1 && [balance_is_buffer [[$driver getInst] getMaster]]} {
                [$driver getInst] setLocation {*}[lmap value $point { expr {round($value)} }]
                incr moved
                utl::info FLW 1050 [format "Antenna %s (%.1f times the limit): its driver %s moves beside it." $pin_name $factor [[$driver getInst] getName]]
                continue
            }
            if {$driver ne "NULL"} {
                lassign [balance_location $driver] dx dy
                set cell [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__buf_4"}]
                insert_buffer -net [$net getName] -load_pins [list $pin_name] -buffer_cell $cell \
                    -location [eco_fix_um [eco_fix_outside [expr {($dx + [lindex $point 0]) / 2.0}] [expr {($dy + [lindex $point 1]) / 2.0}]]] \
                    -buffer_name antenna_split -net_name antenna_split_net
                incr splits
                utl::info FLW 1051 [format "Antenna %s (%.1f times the limit): a buffer halfway drives it." $pin_name $factor]
                continue
            }
        }
        set count [expr {$factor > 6.0 ? 2 : 1}]
        for {set k 0} {$k < $count} {incr k} {
            eco_fix_diode $net $point "eco_fix_diode_${round}_[incr ::eco_fix_diode_count]"
            incr diodes
        }
        lappend ::eco_fix_diode_pins $pin_name
        utl::info FLW 1052 [format "Antenna %s (%.1f times the limit): %d diodes beside it." $pin_name $factor $count]
    }
    list $diodes $moved $splits
}

set ::eco_fix_diode_count 0
set ::eco_fix_diode_pins {}
set report $::env(REPORTS_DIR)/eco_fix_antenna.rpt
set drc $::env(REPORTS_DIR)/eco_fix_drc.rpt
# The repair step's leftovers go with the edits above, into one routing.
set start_count [check_antennas -report_file $report]
utl::info FLW 1053 "Antenna violations before the edits: $start_count"
if {$start_count} {
    set violating [eco_fix_antenna_report $report]
    if {![dict size $violating]} { utl::error FLW 1054 "eco_fix: $start_count antenna violations and none parsed" }
    lassign [eco_fix_antennas $violating 0] diodes moved splits
    utl::info FLW 1055 "Antennas before routing: $diodes diodes, $moved drivers moved, $splits buffers."
}
eco_fix_legalize_route $before $rewired $drc
for {set round 1} {$round <= 6} {incr round} {
    set left [check_antennas -report_file $report]
    utl::info FLW 1056 "Antenna violations after routing $round: $left"
    if {!$left} break
    if {$round == 6} break
    set violating [eco_fix_antenna_report $report]
    if {![dict size $violating]} { utl::error FLW 1054 "eco_fix: $left antenna violations and none parsed" }
    set before_round [dict create]
    foreach inst [$block getInsts] {
        dict set before_round [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    lassign [eco_fix_antennas $violating $round] diodes moved splits
    utl::info FLW 1055 "Antenna round $round: $diodes diodes, $moved drivers moved, $splits buffers."
    eco_fix_legalize_route $before_round {} $drc
}

# FILL, SUPPLY AND RESULT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
