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
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_parasitics.tcl
eco_write_spef eco_start {slow fast}
