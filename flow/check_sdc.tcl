# Constraint check on the placed database

# The flow's own stages only see the SDC that OpenSTA writes back, which
# drops a query that matched nothing, so the committed file is read again
# here, in a fresh session for each mode, and any warning stops the flow.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(SIGNOFF_MODE)
puts "Reading $::env(SDC_FILE) in mode $mode"

# Read the constraints and keep every message
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set messages [string trim [utl::redirectStringEnd]]
if {$failed} {
  utl::error FLW 950 "mode $mode: the SDC does not read: $message"
}
if {$messages ne ""} {
  puts $messages
  utl::error FLW 951 "mode $mode: reading the SDC gave messages, such as a query that matches nothing"
}

# Check for unconstrained endpoints, loops and unclocked registers
# Only the flow's own mode is held to a bare check_setup here. It counts
# the scan ports' false paths in func as unconstrained, and in shift it sees
# no clock behind a clock gate whose test input is held at 1. The early
# sign-off run judges both modes without those artefacts.
source $::env(FLOW_DIR)/flow_checks.tcl
if {$mode eq "flow"} {
  check_constraints
}
puts "Mode $mode: constraints read cleanly"
