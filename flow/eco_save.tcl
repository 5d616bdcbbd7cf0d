# ECO wires saved after the router's check on moved gcell grids

file delete $::env(CHECK_EDGE_REPORT)
source $::env(FLOW_DIR)/check_regrid.tcl
source $::env(FLOW_DIR)/fix_save.tcl
