# Memory columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the memories by master
set data_memories {}
set program_memories {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend data_memories $inst }
    fakeram7_256x34 { lappend program_memories $inst }
  }
}
if {[llength $data_memories] != 10 || [llength $program_memories] != 1} {
  utl::error FLW 903 "expected 10 fakeram7_256x32 and 1 fakeram7_256x34, found [llength $data_memories] and [llength $program_memories]"
}

# Order the data memories by the indices in their paths
# M0 to M9 follow the numbers in each instance path, compared in turn, so
# that g_slice[2].u_mem[1] sorts as memory 5 as well as u_mem[5] does.
set keyed {}
foreach inst $data_memories {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $numbers] == 0} {
    utl::error FLW 904 "no index in the memory path [$inst getName]"
  }
  lappend keyed [list $numbers $inst]
}
set keyed [lsort -command {apply {{a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}}} $keyed]
set data_memories [lmap item $keyed {lindex $item 1}]

# Size the south band
# The lane FIFOs, lane-output selects and freeze logic span the core width
# below the columns at the target utilization. The columns stand centred
# unless the lane logic needs more, so that slice 0 and slice 4 have the
# same room to spill into the bands, and the band never goes below
# SOUTH_BAND_UM.
set lane_area 0.0
foreach inst [$block getInsts] {
  foreach pattern $::env(SOUTH_BAND_MODULES) {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      break
    }
  }
}
set row_height 0.27
set macro_height [expr {double([[[lindex $data_memories 0] getMaster] getHeight]) / $dbu}]
set pitch [expr {ceil($macro_height / $row_height - 1e-6) * $row_height}]
set stack_height [expr {5 * $pitch + $macro_height}]
set core_width [expr {$core_right - $core_left}]
set lane_band [expr {$lane_area / $::env(TARGET_UTILIZATION) / $core_width}]
set centred_band [expr {($core_top - $core_bottom - $stack_height) / 2}]
set south_band [expr {max($::env(SOUTH_BAND_UM), $lane_band, $centred_band)}]
puts [format "South band: lane logic %.1f um2 needs %.2f um, band %.2f um high" $lane_area $lane_band $south_band]

# Stack both columns above the south band
# Macros start on whole rows, one row pitch above the next, so that their
# keep-outs cut whole rows.
set first_row [expr {$core_bottom + floor($south_band / $row_height) * $row_height}]
set stack_top [expr {$first_row + $stack_height}]
if {$stack_top > $core_top} {
  utl::error FLW 905 [format "the west column ends at %.2f um, above the core top %.2f um" $stack_top $core_top]
}

# Place M0 to M9 and P
# West memories are mirrored about the vertical axis so that their pins,
# all on the master's left edge, face the channel. East memories stay
# upright, so their pins face west as well.
set placements {}
for {set k 0} {$k < 10} {incr k} {
  set inst [lindex $data_memories $k]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set y [expr {$first_row + ($k / 2) * $pitch}]
  if {$k % 2 == 0} {
    lappend placements M$k $inst $core_left $y MY
  } else {
    lappend placements M$k $inst [expr {$core_right - $width}] $y R0
  }
}
lappend placements P [lindex $program_memories 0] $core_left [expr {$first_row + 5 * $pitch}] MY

foreach {label inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-3s %-40s %-3s at %8.3f %8.3f" $label [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
