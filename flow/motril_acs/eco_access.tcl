# PINS WITHOUT ACCESS
# The router computes pin access anew in each ECO session, with every wire of the routed top in
# place, and can stop with DRT-1231 on a pin of a net that the step did not touch. The first runs of
# the last step stopped so at a reset pin of the frame control, and run 033's structure step at a
# reset pin of the register file, which a session that only loaded the routed top and routed it
# again met as well. Routing again in the same session began with 41,719 violations and lost only
# about 8% of them an iteration. So the router's pin, which it names only in the log, goes into the
# step's access list and the session stops. The flow runs the step again, and each session starts
# by taking the wires off the nets of every cell within 5 um of a listed pin.

proc eco_nets_near {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { utl::error FLW 1059 "eco: no pin $pin_name" }
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - 5000}]
    set x1 [expr {[$box xMax] + 5000}]
    set y0 [expr {[$box yMin] - 5000}]
    set y1 [expr {[$box yMax] + 5000}]
    set nets {}
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

# Names of the nets by every pin in the access list, which need not exist yet.
proc eco_access_nets {access_file} {
    if {![file exists $access_file]} { return {} }
    set handle [open $access_file]
    set listed [split [string trim [read $handle]] "\n"]
    close $handle
    set names {}
    foreach pin_name $listed {
        set nets [eco_nets_near $pin_name]
        lappend names {*}$nets
        utl::info FLW 1060 "$pin_name had no access point in an earlier session: [llength $nets] nets by it lose their wires."
    }
    return [lsort -unique $names]
}

# detailed_route with the given arguments. On DRT-1231 the pin that the log names joins the access
# list and the step stops with FLW-1062, on which the flow runs it again.
proc eco_access_route {access_file args} {
    if {![catch {detailed_route {*}$args} message]} return
    if {$message ne "DRT-1231"} { error "eco: detailed routing stopped: $message" }
    after 500
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} { utl::error FLW 1057 "eco: DRT-1231 without a pin in $log" }
    set pin_name [lindex $pins end]
    set handle [open $access_file a]
    puts $handle $pin_name
    close $handle
    utl::error FLW 1062 "DRT-1231 at $pin_name, now listed in [file tail $access_file]: run the step again."
}

# WARM START
# The router takes pin access for every cell when it is first called in a session, here with the
# routed wires in place, and its access points then differ from those that the wires were drawn
# to: a session that only loaded the flow's routed top and routed it again had 2,665 violations by
# 30% of its first iteration (run 033). So each step first calls the router with the access points
# stored in the database, before any cell is added, to route the nets around listed pins. Its later
# calls in the session take access anew only for new and moved cells: 60 diodes added to the routed
# top then began their routing with 310 violations. The router keeps the iteration cap of this call
# for the rest of the session (the repair step's routing stopped at its 12th iteration with 21
# violations in a probe of run 033), so each later call names its own.
proc eco_warm_router {access_file drc_report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name [eco_access_nets $access_file] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    eco_access_route $access_file -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter 12
}
