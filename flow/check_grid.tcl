# Floorplan checks after the power grid

source $::env(FLOW_DIR)/flow_checks.tcl
check_macros
check_supplies
