# Flow checks that stop a stage

# Check that every supply pin is on its net and each net is one grid
# Pins are counted per master and compared with the supply nets' pins, and
# only a shortfall is searched pin by pin. The grid is traced down to the
# rails and the macros' pins without the standard cells, which sit on the
# rails by construction; tracing them too takes a minute a net.
proc check_supplies {} {
  set block [ord::get_db_block]
  set pins [dict create POWER 0 GROUND 0]
  set per_master [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $per_master $name]} {
      set counts [dict create POWER 0 GROUND 0]
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
          dict incr counts $type
        }
      }
      dict set per_master $name $counts
    }
    dict for {type count} [dict get $per_master $name] {
      dict incr pins $type $count
    }
  }
  set connected [dict create POWER 0 GROUND 0]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      dict incr connected $type [llength [$net getITerms]]
    }
  }
  foreach type {POWER GROUND} {
    set open_pins [expr {[dict get $pins $type] - [dict get $connected $type]}]
    if {$open_pins == 0} {
      continue
    }
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq $type && [$iterm getNet] eq "NULL"} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
          incr open_pins -1
        }
        if {$open_pins <= 0} {
          break
        }
      }
    }
    utl::error FLW 930 "[expr {[dict get $pins $type] - [dict get $connected $type]}] $type pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
  puts "Supply check: every supply pin is on its net, VDD and VSS grids are connected"
}

# Check that each macro is fixed inside the core, on grid and alone
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
      utl::error FLW 931 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 932 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      utl::error FLW 933 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 934 "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 11} {
    utl::error FLW 935 "found [llength $macros] macros, not 11"
  }
  puts "Macro check: 11 macros fixed inside the core, on grid, without overlap"
}

# Check that timing has no unconstrained endpoint, loop or unclocked register
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set findings [string trim [utl::redirectStringEnd]]
  if {$findings ne ""} {
    puts $findings
    utl::error FLW 936 "check_setup reports problems with the constraints"
  }
  puts "Constraint check: check_setup is clean"
}
