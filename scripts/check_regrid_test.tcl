# Router's check on moved gcell grids, on a routed database

read_db $::env(REGRID_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set box {}
foreach value $::env(REGRID_BOX) {
  lappend box [expr {round($value * $units)}]
}
lassign $box x1 y1 x2 y2
set folder $::env(REGRID_FOLDER)
file mkdir $folder
set ::env(CHECK_EDGE_REPORT) $folder/edge.rpt
file delete $::env(CHECK_EDGE_REPORT)

# Treat every signal net as routed, so that every marker is checked again
set routed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed [string map {\\ {}} [$net getName]] 1
  }
}

# Add an M2 wire across the box to the wire of a routed net
# Every wire that it crosses makes a short, which no grid can hide. The
# router's check reads no net without pins, so the wire joins a routed one.
set short [expr {$::env(REGRID_SHORT) eq "1"}]
if {$short} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
      break
    }
  }
  set short_net [$net getName]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[$block getTech] findLayer M2] ROUTED
  set y [expr {($y1 + $y2) / 2}]
  $encoder addPoint [expr {$x1 + 500}] $y
  $encoder addPoint [expr {$x2 - 500}] $y
  $encoder end
  puts "check_regrid_test: M2 wire added to $short_net at y = [expr {double($y) / $units}] um"
}

# Check the box on the database's grid, then with the wrapper
source $::env(FLOW_DIR)/check_regrid.tcl
set start [clock seconds]
drt::check_drc_on_grid -box $box -output_file $folder/plain.rpt
set plain [read_check_report $folder/plain.rpt]
drt::check_drc -box $box -output_file $folder/kept.rpt
set kept [read_check_report $folder/kept.rpt]
set edges [expr {[dict size $plain] - [dict size $kept]}]
puts "check_regrid_test: [dict size $plain] markers on the database's grid,\
  [dict size $kept] kept, $edges at worker edges only, in [expr {[clock seconds] - $start}] s"
dict for {key text} $plain {
  set verdict [expr {[dict exists $kept $key] ? "kept" : "edge"}]
  puts "check_regrid_test: $verdict [join $text { }]"
}
dict for {key text} $kept {
  if {![dict exists $plain $key]} {
    error "check_regrid_test: FAIL, a kept marker that the plain check did not report"
  }
}

# Judge the run
if {$short} {
  set shorts 0
  dict for {key text} $kept {
    if {[string match "*Short*" [lindex $key 0]] && "net:$short_net" in [lindex $key 1]} {
      incr shorts
    }
  }
  if {$shorts == 0} {
    error "check_regrid_test: FAIL, no short of $short_net is kept"
  }
  puts "check_regrid_test: PASS, $shorts shorts of $short_net kept"
} else {
  if {[dict size $plain] == 0} {
    error "check_regrid_test: FAIL, the box holds no marker to check"
  }
  puts "check_regrid_test: PASS"
}
