# ECO START: NAMES AND PARASITICS
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

# NET NAMES
# A net that carries the name of a cell stops the netlist readers of sign-off (run 021).
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 1001 "Renamed $renamed nets that shared a cell's name."
write_db $::env(RESULTS_DIR)/eco_named.odb

# PARASITICS
# The kit's extraction rules of each corner and its resistance of each cut, as sign-off extracts.
# The flow's own rules missed a 5.6 ns slew at ss on two long nets of the correction unit (run 022).
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rule} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$rule.calibre
    write_spef $::env(RESULTS_DIR)/eco_start_$corner.spef
}
