# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the nearest register that catches its read data, so the SRAM and
# its catch registers share one arrival. Only a leaf that no clock gate feeds will do, since the SRAM
# must see every edge.
proc free_running {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return 1 }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__s?dlclkp} $master]} { return 0 }
        if {![regexp {__clkbuf|__buf|__clkinv|__inv} $master]} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    return 1
}

# Registers that the SRAM's read data reaches through logic, found by a walk forward from its
# output pins.
proc read_catchers {inst} {
    set catchers {}
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^dout} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
    set seen [dict create]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock]} continue
                dict set seen [$cell getName] 1
                if {[$cell findITerm CLK] ne "NULL"} {
                    lappend catchers $cell
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return $catchers
}

set block [ord::get_db_block]

foreach saved $::sram_clock_pins {
    lassign $saved inst_name pin net_name
    set inst [$block findInst $inst_name]
    set catchers [read_catchers $inst]
    set sram_box [$inst getBBox]
    set best ""
    set best_distance 0
    foreach catcher $catchers {
        set leaf [[$catcher findITerm CLK] getNet]
        if {$leaf eq "NULL" || ![free_running $leaf]} continue
        lassign [$catcher getLocation] x y
        set distance [expr {abs($x - ([$sram_box xMin] + [$sram_box xMax]) / 2) + abs($y - ([$sram_box yMin] + [$sram_box yMax]) / 2)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 962 "No catch register found for $inst_name." }
    [$inst findITerm $pin] connect $best
    utl::info FLW 963 [format "%s/%s on %s, %.0f um away" $inst_name $pin [$best getName] [ord::dbu_to_microns $best_distance]]
}
# Long clock wires are split at the length that the lowest clock layer allows, and the estimate
# then returns to met3. On met2, whose resistance is 5.7 times met3's, the east band's leaf nets
# reached 1.07 ns of slew at tt after routing (run 016).
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
estimate_parasitics -placement
repair_clock_nets
set_wire_rc -clock -layer met3

# CLOCK LATENCY
# The scan clock joins the functional ones for the rest of the flow, so that the trees are measured
# and repaired in every mode. The layout constraints follow once the latencies are set.
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/clock_balance.tcl
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
# The functional bounds on the reset ports would hold the test modes' reset paths to 12.5 ns.
unset_path_exceptions -from [get_ports {corr_rst_n reg_rst_n}]
create_clock -name clk_scan -period 50.0 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group clk_scan -group {clk_corr clk_reg}
set_propagated_clock [all_clocks]

set corr_root [[[$block findInst u_corr_clock_mux/u_cell] findITerm X] getNet]
foreach saved $::partition_clock_pins {
    [[$block findInst [lindex $saved 0]] findITerm clk] connect $corr_root
}
set partition_latency 0.0
foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *lag_partition_slow.lib $file]} continue
    set text [read [set handle [open $file]]]
    close $handle
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> partition_latency
}
utl::info FLW 993 "Partition clock latency at ss: $partition_latency ns"
set corr_target [balance_clock [$corr_root getName] clk_corr $partition_latency]
set reg_root [[[$block findInst u_reg_clock_mux/u_cell] findITerm X] getNet]
set reg_target [balance_clock [$reg_root getName] clk_reg 0.0]

# SCAN CLOCK MEETING POINT
# In the test modes scan_clk drives both trees, which must meet within the port skew limit. The
# earlier one gets delay stages on its mux's scan input only, which leaves the functional clocks
# as they are.
set corr_flops [lmap iterm [balance_free_flops $corr_root] { balance_pin_name $iterm }]
set reg_flops [lmap iterm [balance_free_flops $reg_root] { balance_pin_name $iterm }]
for {set stage 0} {$stage < 8} {incr stage} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set apart [expr {[balance_mean $corr_flops clk_scan] - [balance_mean $reg_flops clk_scan]}]
    utl::info FLW 994 [format "Test modes: clk_reg tree %+.3f ns from the clk_corr tree" [expr {-$apart}]]
    if {abs($apart) < 0.2} break
    # A delay cell takes about 0.9 ns at ss and a clkbuf_2 about 0.25 ns: with the delay cell alone
    # the two trees swung by 0.45 ns either way without meeting.
    balance_scan_delay [expr {$apart > 0 ? "u_reg_clock_mux/u_cell/A1" : "u_corr_clock_mux/u_cell/A1"}] 1 \
        [expr {abs($apart) > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
}

# SCAN ENABLE TREE
# scan_en was held by case analysis through placement and reached its 5,500 loads through a chain
# of repair buffers from the north edge, 7.1 ns at ss (run 018). It gets an input buffer and a
# balanced tree. The resets keep the buffering that placement gave them, which repair then times
# in every mode; a balanced tree made them 2 ns slower to the capture registers (run 021).
source $::env(FLOW_SCRIPTS_DIR)/common/fanout_tree.tcl
set scan_en_pin [[$block findBTerm scan_en] getBBox]
set scan_en_x [ord::dbu_to_microns [expr {([$scan_en_pin xMin] + [$scan_en_pin xMax]) / 2}]]
set scan_en_y [ord::dbu_to_microns [expr {([$scan_en_pin yMin] + [$scan_en_pin yMax]) / 2}]]
set core [$block getCoreArea]
set scan_en_x [expr {min(max($scan_en_x, [ord::dbu_to_microns [$core xMin]] + 20), [ord::dbu_to_microns [$core xMax]] - 20)}]
set scan_en_y [expr {min(max($scan_en_y, [ord::dbu_to_microns [$core yMin]] + 20), [ord::dbu_to_microns [$core yMax]] - 20)}]
set buffers [fanout_buffers [$block findNet scan_en]]
if {[llength $buffers]} { remove_buffers {*}$buffers }
insert_buffer -net scan_en -buffer_cell sky130_fd_sc_hd__buf_16 -location [list $scan_en_x $scan_en_y] \
    -buffer_name scan_en_input -net_name scan_en_buffered
set scan_en_input [[lindex [fanout_loads [[$block findBTerm scan_en] getNet]] 0] getInst]
set scan_en_net [[$scan_en_input findITerm X] getNet]
fanout_tree [$scan_en_net getName] sky130_fd_sc_hd__buf_4 24 sky130_fd_sc_hd__buf_12 8 scan_en_tree

# LAYOUT CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ACS_SDC_FILE)
repair_design_helper

source $::env(FLOW_SCRIPTS_DIR)/common/post_cts.tcl