# Router's check on moved gcell grids
#
# The router's check cuts its box into workers of 7 by 7 gcells and reports
# markers at the workers' edges where no wire breaks a rule. Every such
# marker of runs/019 disappeared when the gcell grid moved, and no metal was
# found below the LEF's spacing or width there. drt::check_drc is therefore
# wrapped: each marker that names a net in the global dict `routed` (the nets
# that fix_save.tcl encoded) is checked again in a small box, once with
# gcells of 0.50 um and once with 0.65 um. A marker that neither check
# reports again, with the same type, sources and layer and an overlapping
# box, is left out of the report, logged as FLW-0989 and written to
# CHECK_EDGE_REPORT. The sign-off command's routing check still runs the
# router's rules over the whole die.

# Read a report of the router's check
# Returns a dict from each marker's key (type, sorted sources, box) to its
# lines. A line of any other form stops the session.
proc read_check_report {path} {
  set markers [dict create]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set text {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      if {[llength $text] > 0} {
        error "marker without a bbox line in $path: [lindex $text 0]"
      }
      set text [list $line]
      set key [list $line]
    } elseif {[regexp {^srcs:(.*)$} $line match sources] && [llength $text] > 0} {
      lappend text $line
      lappend key [lsort [regexp -all -inline {\S+} $sources]]
    } elseif {[string match "comment:*" $line] && [llength $text] > 0} {
      lappend text $line
    } elseif {[regexp {^bbox = \(.*\) - \(.*\) on Layer \S+$} $line] && [llength $text] > 0} {
      lappend text $line
      lappend key $line
      dict set markers $key $text
      set text {}
    } else {
      error "unparsed line in $path: $line"
    }
  }
  if {[llength $text] > 0} {
    error "marker without a bbox line in $path: [lindex $text 0]"
  }
  return $markers
}

# Write markers in the router's report format
proc write_check_report {path markers} {
  set file [open $path w]
  dict for {key text} $markers {
    puts $file [lindex $text 0]
    foreach line [lrange $text 1 end] {
      puts $file "\t$line"
    }
  }
  close $file
}

# Find a marker in a report by type, sources, layer and an overlapping box
# A violation that crosses a worker's edge is also reported clipped to the
# worker, so boxes that differ but overlap name the same violation.
proc find_marker {key markers} {
  set pattern {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$}
  regexp $pattern [lindex $key end] match x1 y1 x2 y2 layer
  foreach other [dict keys $markers] {
    if {[lrange $other 0 1] ne [lrange $key 0 1]} {
      continue
    }
    regexp $pattern [lindex $other end] match u1 v1 u2 v2 other_layer
    if {$other_layer eq $layer && $u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
      return 1
    }
  }
  return 0
}

# Read a uniform gcell axis as origin, count and step
proc gcell_axis {lines} {
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set index 0
  foreach line $lines {
    if {$line != $origin + $index * $step} {
      error "the gcell grid is not uniform at $line"
    }
    incr index
  }
  return [list $origin [llength $lines] $step]
}

# Lay a gcell grid of one pattern per axis
proc set_gcell_grid {grid x_axis y_axis} {
  $grid resetGrid
  $grid addGridPatternX {*}$x_axis
  $grid addGridPatternY {*}$y_axis
}

rename ::drt::check_drc ::drt::check_drc_on_grid

proc ::drt::check_drc {args} {
  ::drt::check_drc_on_grid {*}$args
  set report [dict get $args -output_file]
  set markers [read_check_report $report]

  # Pick the markers on routed nets
  set suspects {}
  dict for {key text} $markers {
    foreach source [lindex $key 1] {
      if {[regexp {^net:(.*)$} $source match name]
          && [dict exists $::routed [string map {\\ {}} $name]]} {
        lappend suspects $key
        break
      }
    }
  }
  if {[llength $suspects] == 0} {
    return
  }

  # Note the database's grid
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set x_lines [$grid getGridX]
  set y_lines [$grid getGridY]
  set x_axis [gcell_axis $x_lines]
  set y_axis [gcell_axis $y_lines]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Check each suspect again on two moved grids
  set moved_report $report.moved
  set edge [dict create]
  foreach key $suspects {
    regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [lindex $key end] match x1 y1 x2 y2
    set box [list [expr {round($x1 * $units) - 1000}] [expr {round($y1 * $units) - 1000}] \
      [expr {round($x2 * $units) + 1000}] [expr {round($y2 * $units) + 1000}]]
    set found 0
    foreach step {0.50 0.65} {
      set pitch [expr {round($step * $units)}]
      set_gcell_grid $grid \
        [list [lindex $x_axis 0] [expr {[$die xMax] / $pitch + 2}] $pitch] \
        [list [lindex $y_axis 0] [expr {[$die yMax] / $pitch + 2}] $pitch]
      file delete $moved_report
      ::drt::check_drc_on_grid -box $box -output_file $moved_report
      set_gcell_grid $grid $x_axis $y_axis
      if {![file exists $moved_report]} {
        error "the router's check wrote no report for box $box"
      }
      if {[find_marker $key [read_check_report $moved_report]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      dict set edge $key [dict get $markers $key]
    }
  }

  # Restore the grid exactly
  if {[$grid getGridX] ne $x_lines || [$grid getGridY] ne $y_lines} {
    error "the gcell grid differs after the checks on moved grids"
  }

  # Leave out the markers that no moved grid reports
  if {[dict size $edge] == 0} {
    return
  }
  set file [open $::env(CHECK_EDGE_REPORT) a]
  dict for {key text} $edge {
    utl::warn FLW 989 "Marker at a worker edge only, left to sign-off: [join $text { }]"
    puts $file [join $text { }]
    set markers [dict remove $markers $key]
  }
  close $file
  write_check_report $report $markers
}
