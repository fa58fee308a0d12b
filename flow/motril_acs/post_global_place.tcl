source $::env(FLOW_SCRIPTS_DIR)/motril_acs/placement_plan.tcl
blockage_restore
guide_remove
fence_create
source $::env(FLOW_SCRIPTS_DIR)/common/post_global_place.tcl
