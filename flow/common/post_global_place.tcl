source $::env(FLOW_SCRIPTS_DIR)/scan/scan_stitch.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS_DIR)/common/flow_checks.tcl
