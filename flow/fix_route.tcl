# Routing of the fix's changed nets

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

# Read the changed nets
set file [open $::env(FIX_RESULTS_DIR)/7_fix_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  set net [find_net $block $name]
  dict set changed [$net getName] $net
}
close $file

# Hold every other routed net as special wires
set held [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold_net $net
    dict set held [$net getName] $net
  }
}
utl::info FLW 971 "[dict size $changed] nets to route, [dict size $held] nets held"

# Route, then release the held nets that stand in the way
# A pin without an access point (DRT-1231) or a marker between a changed
# and a held net is cleared by routing the held net again as well.
set drc_report $::env(REPORTS_DIR)/7_fix_drc.rpt
set guides $::env(FIX_RESULTS_DIR)/7_fix_changed.guide
for {set round 1} {$round <= $::env(FIX_ROUTE_ROUNDS)} {incr round} {
  copy_guides $::env(FIX_RESULTS_DIR)/7_fix.guide $guides $changed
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
  foreach {names} $markers {
    foreach name $names {
      if {[dict exists $held $name]} {
        dict set blockers $name 1
      }
    }
  }
  utl::info FLW 972 "Round $round: [llength $markers] markers on changed nets,\
    [dict size $blockers] held nets to route again"
  if {!$failed && [llength $markers] == 0} {
    break
  }
  dict for {name value} $blockers {
    set net [dict get $held $name]
    release_net $net
    dict unset held $name
    dict set changed $name $net
  }
}
if {[llength $markers] > 0} {
  utl::warn FLW 974 "[llength $markers] markers left on changed nets"
}

# Save the routed wires for fix_save.tcl
# fix_save.tcl encodes them again in the patched database, which keeps the
# module hierarchy and the net names that a DEF loses.
set file [open $::env(FIX_RESULTS_DIR)/7_fix_wires.txt w]
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    error "changed net $name has no wire after routing"
  }
  puts $file [wire_text $net]
}
close $file
utl::info FLW 977 "[dict size $changed] routed wires written"
