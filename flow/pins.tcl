# Pin placement

# Pins stand on M5, the lowest vertical layer in the M4 to M7 pin range, so
# they leave the short edges along its preferred direction. M7 stays free
# for the clock trunk and the crossbar spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set corner_keepout 2.0

# Spread ports evenly over a span of one edge, on M5 tracks
proc place_row {names edge y x_start x_end} {
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set step [expr {($x_end - $x_start) / max($count, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
  puts [format "Placed %d pins on the %s edge from %.2f to %.2f um" $count $edge $x_start $x_end]
}

# List a bus by bit
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Lane pins on the south edge
# Each link keeps its input and output lanes together: link 0 on the west
# half and link 1 on the east half, both feeding the lane FIFOs below the
# memory columns.
set middle [expr {$die_width / 2}]
foreach link {0 1} x_start [list $corner_keepout $middle] x_end [list $middle [expr {$die_width - $corner_keepout}]] {
  set names [concat [bits lane_in${link}_data 32] lane_in${link}_valid lane_in${link}_ready \
    [bits lane_out${link}_data 32] lane_out${link}_valid lane_out${link}_ready]
  place_row $names south 0.0 $x_start $x_end
}

# Scan pins on the north-west edge
set ring_chain $::env(SCAN_RING_CHAIN)
set names {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain != $ring_chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
lappend names scan_en
place_row $names north $die_height $corner_keepout [expr {$middle - 1.5}]

# Core clock and reset at the head of the channel
place_row {rst_n clk} north $die_height [expr {$middle - 1.5}] [expr {$middle + 1.5}]

# Ring node pins on the north-east edge
set names [concat ring_clk ring_rst_n "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]" \
  ring_in_valid [bits ring_in_data 16] ring_out_valid [bits ring_out_data 16]]
place_row $names north $die_height [expr {$middle + 1.5}] [expr {$die_width - $corner_keepout}]

# Stop on any port left unplaced
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 902 "port [$bterm getName] has no place on the outline"
  }
}
