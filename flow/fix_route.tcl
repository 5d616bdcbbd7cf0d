# Routing of the changed nets, with every other routed net held
#
# The session reads the patched DEF. The nets of 7_fix_nets.txt, and those
# that an earlier round listed in 7_fix_release.txt, are routed from their
# global routes; every other routed net is held as special wiring, so that
# the router leaves it as it is. If markers touch the routed nets, the held
# nets of those markers are added to 7_fix_release.txt and 7_fix_again asks
# the make recipe for another round in a fresh session. Otherwise the routed
# wires are written as text for fix_save.tcl.

source $::env(FLOW_DIR)/fix_hold.tcl

# Read the patched database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FIX_RESULTS_DIR)/7_fix_patched.def
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set results $::env(FIX_RESULTS_DIR)

# Read the changed nets and the nets released by earlier rounds
set changed [dict create]
set lists [list $results/7_fix_nets.txt]
if {[file exists $results/7_fix_release.txt]} {
  lappend lists $results/7_fix_release.txt
}
foreach list $lists {
  set file [open $list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [find_net $block $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set changed [$net getName] $net
  }
  close $file
}

# Hold every other routed net as special wires
set held [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold_net $net
    dict set held [$net getName] $net
  }
}
utl::info FLW 971 "[dict size $changed] nets to route, [dict size $held] nets held"

# Route
# A pin without an access point (DRT-1231) is cleared in the next round by
# routing the held nets over its cell as well.
set drc_report $::env(REPORTS_DIR)/7_fix_drc.rpt
set guides $results/7_fix_changed.guide
copy_guides $results/7_fix.guide $guides $changed
read_guides $guides
file delete $drc_report
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(FIX_ROUTE_END_ITERATION) -verbose 1
} message]
set output [utl::teeStringEnd]
set blockers [dict create]
foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL"} {
    foreach name [nets_over [[$iterm getInst] getBBox] $held] {
      dict set blockers $name 1
    }
  }
}
if {$failed && [dict size $blockers] == 0} {
  error $message
}
set markers [changed_markers $drc_report $changed]
foreach names $markers {
  foreach name $names {
    if {[dict exists $held $name]} {
      dict set blockers $name 1
    }
  }
}
utl::info FLW 972 "Round $::env(FIX_ROUND): [llength $markers] markers on routed nets,\
  [dict size $blockers] held nets to route again"

# Ask for another round, or write the routed wires for fix_save.tcl
if {$failed || [llength $markers] > 0} {
  if {[dict size $blockers] == 0} {
    error "[llength $markers] markers on routed nets with no held net to release"
  }
  set file [open $results/7_fix_release.txt a]
  puts $file [join [dict keys $blockers] \n]
  close $file
  close [open $results/7_fix_again w]
  exit
}
set file [open $results/7_fix_wires.txt w]
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    error "routed net $name has no wire"
  }
  puts $file [wire_text $net]
}
close $file
utl::info FLW 977 "[dict size $changed] routed wires written"
