# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Read the scan cell map
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}

# Sum cell areas with each flop at its scan size
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
set misfits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_map $name]} {
    set scan_master [$db findMaster [dict get $scan_map $name]]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    set area $scan_area
    incr flops
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    lappend misfits "[$inst getName] ($name)"
  }
  set cell_area [expr {$cell_area + $area}]
}

# Stop on flops without a scan twin
if {[llength $misfits]} {
  puts "Flops that the scan swap cannot take:"
  foreach misfit [lrange $misfits 0 19] {
    puts "  $misfit"
  }
  utl::error FLW 901 "[llength $misfits] flops have no scan twin in SCAN_CELL_MAP"
}

# Size a core of the target utilization
# The die is OUTLINE_ASPECT times as tall as wide. A core width on the
# 0.27 um grid keeps the core height on whole rows and the die exact.
set utilization $::env(TARGET_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN_UM)
set needed [expr {($cell_area + $macro_area) / $utilization}]
set extra [expr {2 * $margin * ($aspect - 1)}]
set ideal_width [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $needed)) / (2 * $aspect)}]
set step 0.27
set best_width 0
set best_error 1.0
foreach candidate [list [expr {floor($ideal_width / $step)}] [expr {ceil($ideal_width / $step)}]] {
  set width [expr {$candidate * $step}]
  set height [expr {$aspect * $width + $extra}]
  set error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $utilization)}]
  if {$error < $best_error} {
    set best_error $error
    set best_width $width
  }
}
set core_width $best_width
set core_height [expr {$aspect * $core_width + $extra}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the derivation
set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {label value} [list \
  "standard cells with scan flops (um2)" [format %.1f $cell_area] \
  "of which scan growth (um2)" [format %.1f $scan_growth] \
  "flops to be scan-replaced" $flops \
  "macros (um2)" [format %.1f $macro_area] \
  "target utilization" $utilization \
  "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
  "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
  "starting utilization" [format %.4f $start_utilization]] {
  puts $report [format "%-38s %s" $label $value]
  puts [format "%-38s %s" $label $value]
}
close $report
