# FLOW CHECKS
# Stops the flow on an unconstrained endpoint, an SDC command that matched nothing, an illegal macro or an
# instance whose supply pins are open. The messages name every offender.
proc flow_check_fail {what items} {
    foreach item [lrange $items 0 19] { puts "  $item" }
    if {[llength $items] > 20} { puts "  ... [llength $items] in all" }
    utl::error FLW 921 "Flow check failed: $what."
}

# TIMING SETUP
# Inputs without a delay count only where they leave an endpoint unconstrained, because resets and
# analog inputs carry a maximum delay or nothing.
set timing_errors [sta::check_timing_cmd 0 0 1 1 1 1 1]
if {[llength $timing_errors]} {
    set lines {}
    foreach error $timing_errors {
        lappend lines [lindex $error 0]
        foreach object [lrange $error 1 5] { lappend lines "    $object" }
    }
    flow_check_fail "check_setup reports [llength $timing_errors] problem kinds" $lines
}

# SDC MATCHES
# OpenSTA only warns when a query in the SDC finds nothing, so the warnings are read back from the logs.
set unmatched {}
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/*.log]] {
    set stream [open $log]
    while {[gets $stream line] >= 0} {
        if {[regexp {STA-\d+.*(not found|matched nothing|no (ports|pins|cells|nets|clocks) match)} $line]} {
            lappend unmatched "[file tail $log]: $line"
        }
    }
    close $stream
}
if {[llength $unmatched]} { flow_check_fail "SDC names that match nothing" $unmatched }

# SUPPLY PINS
# Cells added since the grid was built are joined first, so only pins that no rule reaches remain.
global_connect
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} { flow_check_fail "unconnected supply pins" $open_supplies }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
        flow_check_fail "supply net without a pin" [list [$net getName]]
    }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend illegal "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend illegal "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend illegal "$name is rotated ([$inst getOrient])" }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
if {[llength $illegal]} { flow_check_fail "illegal macro placement" $illegal }

utl::info FLW 922 "Flow checks passed: constraints, SDC matches, supplies and [llength $macros] macros."
