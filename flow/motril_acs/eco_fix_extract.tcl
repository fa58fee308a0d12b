# ECO ON THE ROUTED TOP: PARASITICS OF THE REPAIR STEP
# The last step (eco_fix.tcl) judges clock slew at the typical corner, as sign-off does, and the rest
# at the slow and fast corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_repair.odb eco_repair.sdc
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/eco_parasitics.tcl
eco_write_spef eco_repair {slow typical fast}
