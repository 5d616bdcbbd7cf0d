# Placement checks and reports

source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement

# Connect the supplies of cells added since the power grid
global_connect

# Check the placed design
check_macros
check_supplies
check_constraints
set violations [check_placement]
if {$violations > 0} {
  utl::error FLW 940 "$violations placement violations"
}

# Report timing in the flow's mode and with scan_en held low
# Clocks are still ideal. Slack is the worst over the slow and fast corners.
set report_file $::env(REPORTS_DIR)/place_timing.rpt
utl::redirectFileBegin $report_file
foreach mode {flow func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  puts "Placement timing, $mode constraints, ideal clocks"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -format end -group_path_count 10 -digits 1
  report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -digits 1
}
utl::redirectFileEnd
unset_case_analysis [get_ports scan_en]
puts [exec grep -A3 "^Placement timing" $report_file]

# Report cells, area and threshold voltage mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set report [open $::env(REPORTS_DIR)/place_cells.rpt w]
puts $report [format "standard cells %d, area %.1f um2" $cells $area]
dict for {flavour count} $flavours {
  puts $report [format "%-4s %6d cells (%.1f%%)" ${flavour}VT $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/place_cells.rpt]
