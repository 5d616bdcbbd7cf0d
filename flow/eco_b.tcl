# ECO B on the routed database of revision A
#
# Adds the five sticky saturation flags and their read at 0x0404 and in
# status bit 7. The patch is eco/eco_b/saturation_flags.sv synthesized alone
# (make eco-b-patch): its ports are nets of the parent, so its cells are
# copied in whole and no cone is cut from revision B's netlist. Each flag
# register becomes a scan flop beside its ALU, on the free clock leaf and in
# the scan chain of its nearest free-running register, and the answer
# registers of the configuration port take their D inputs from the patch.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
load_design $::env(ECO_PARENT).odb $::env(ECO_PARENT).sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Time with the extracted wires of each corner
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(ECO_PARENT).spef
if {![file exists $spef]} {
  utl::error FLW 960 "No $spef: ECO B needs the parent's extracted wires"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "Parent timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell's master and place
remove_fillers
set before [eco_snapshot $block]
set pins_before [net_pins $block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
global_route -start_incremental

# Read the patch, with each flop as its scan twin
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}
set patch {}
set flop_names [dict create]
foreach cell [eco_flat_cells [eco_read_patch $::env(ECO_PATCH)] saturation_flags "" {} 1] {
  lassign $cell master name connections
  if {[[$db findMaster $master] isSequential]} {
    if {![dict exists $scan_map $master]} {
      utl::error FLW 961 "Flop $master of the patch has no scan twin"
    }
    set master [dict get $scan_map $master]
    if {![regexp {^saturation_flags\[(\d)\]} $name match bit]} {
      utl::error FLW 962 "Flop $name of the patch is no saturation flag"
    }
    # Registers keep the names that synthesis of revision B gives them
    dict set flop_names $name "u_config/[string map {[ \\[ ] \\]} $name]"
  }
  lappend patch [list $master $name $connections]
}
utl::info FLW 963 "[llength $patch] patch cells, [dict size $flop_names] flops, from $::env(ECO_PATCH)"

# Map the patch's ports to the parent's nets
proc slice_net {block k name} {
  return [eco_net $block "g_slice\\\[$k\\\].u_slice/u_alu/$name"]
}
set ports [dict create]
set select_bits {}
for {set k 0} {$k < 5} {incr k} {
  dict set ports "saturate\[$k\]" [slice_net $block $k u_narrowing/saturate]
  dict set ports "truncated_msb\[$k\]" [slice_net $block $k "u_narrowing/shifted\\\[16\\\]"]
  dict set ports "rounded_msb\[$k\]" [slice_net $block $k "u_narrowing/rounded\\\[15\\\]"]
  for {set bit 16} {$bit < 40} {incr bit} {
    dict set ports "accumulator_high\[[expr {24 * $k + $bit - 16}]\]" [slice_net $block $k "accumulator\\\[$bit\\\]"]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set ports "shift\[[expr {4 * $k + $bit}]\]" [slice_net $block $k "ex5_shift\\\[$bit\\\]"]
  }
  for {set lane 0} {$lane < 2} {incr lane} {
    dict set ports "overflow\[[expr {2 * $k + $lane}]\]" \
      [slice_net $block $k "u_pack/g_lane\\\[$lane\\\].overflow"]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    dict set ports "code\[[expr {3 * $k + $bit}]\]" [slice_net $block $k "ex5_pack\\\[$bit\\\]"]
  }
  # The pack enable is the enable of the result register's clock gate
  dict set ports "enable\[$k\]" \
    [eco_pin_net $block "g_slice\\\[$k\\\].u_slice/u_alu/u_pack/u_gate/u_cell" ENA]
  if {$k > 0} {
    if {$k == 1} {
      lappend select_bits "u_link/g_alu\\\[1\\\].select\$_DFFE_PP_"
    } else {
      for {set bit 0} {$bit < $k} {incr bit} {
        lappend select_bits "u_link/g_alu\\\[$k\\\].select\\\[$bit\\\]\$_DFFE_PP_"
      }
    }
  }
}
set index 0
foreach flop $select_bits {
  dict set ports "select_n\[$index\]" [eco_pin_net $block $flop QN]
  incr index
}
dict set ports core_reset [eco_net $block core_reset]
dict set ports clear_n [eco_pin_net $block {u_config/clear$_SDFF_PP0_} QN]
dict set ports decide_n [eco_pin_net $block {u_config/state\[2\]$_DFF_P_} QN]
dict set ports write_held_n [eco_pin_net $block {u_config/write_held$_DFFE_PP_} QN]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set ports "address_n\[$bit\]" \
    [eco_pin_net $block "u_config/config_address\\\[$bit\\\]\$_DFFE_PP_" QN]
}

# The answer registers' old D nets feed the patch, whose outputs take their place
set answer_flops {}
foreach bit {0 1 2 3 4} {
  lappend answer_flops "u_config/answer_data\\\[$bit\\\]\$_SDFFCE_PN0P_"
}
lappend answer_flops {u_config/answer_data\[7\]$_SDFFCE_PP0P_}
set index 0
set moved_d {}
foreach flop $answer_flops {
  dict set ports "answer_data_old\[$index\]" [eco_pin_net $block $flop D]
  set net [odb::dbNet_create $block "u_config/eco_b_answer_data_$index"]
  dict set ports "answer_data_new\[$index\]" $net
  lappend moved_d $flop $net
  incr index
}
dict set ports answer_done_old [eco_pin_net $block {u_config/answer_done$_DFFE_PP_} D]
set net [odb::dbNet_create $block u_config/eco_b_answer_done]
dict set ports answer_done_new $net
lappend moved_d {u_config/answer_done$_DFFE_PP_} $net

# Find a free-running clock leaf
# A leaf is free when the walk from it through buffers and inverters reaches
# the clk port without a clock gate.
proc free_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Find the scan flop nearest to a point on a free clock leaf
# Synchronizer stages and flops already chosen are left out.
proc nearest_free_flop {block x y taken} {
  set best ""
  set best_distance 1e30
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $taken [$inst getName]]
        || [string match *sync* [$inst getName]]} {
      continue
    }
    set si [$inst findITerm SI]
    set clock [[$inst findITerm CLK] getNet]
    if {[$si getNet] eq "NULL" || $clock eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set name [$clock getName]
    if {![dict exists $leaves $name]} {
      dict set leaves $name [free_leaf $clock]
    }
    if {[dict get $leaves $name]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "No scan flop on a free clock leaf found"
  }
  return $best
}

# Place the patch's logic cells where their nets pull them
# Each unplaced cell goes to the weighted mean of the other pins of its nets,
# in passes in which the places of the other new cells move too, so that a
# chain of new cells lies along its path (the clique model: each of a net's
# n other pins pulls with weight 1/n, so each net pulls once). Nets of more
# than max_pins pins, such as the core reset, the clear and the address bits,
# reach across the tile and are tapped where the cell lies; they pull only a
# cell that has no other net.
proc place_patch {block cells {passes 200} {max_pins 16}} {
  set movable [dict create]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      dict set movable [$inst getName] $inst
    }
  }
  # Each movable cell's pulls: a list of {weight x y} or {weight name}
  set pulls [dict create]
  set place [dict create]
  set only_large 0
  dict for {name inst} $movable {
    set small {}
    set large {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set other_name [$neighbour getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $movable $other_name]} {
          lappend others [list $other_name]
        } else {
          set box [$neighbour getBBox]
          lappend others [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set weight [expr {1.0 / [llength $others]}]
      set pull {}
      foreach other $others {
        lappend pull [list $weight {*}$other]
      }
      if {[llength $others] + 1 > $max_pins} {
        lappend large {*}$pull
      } else {
        lappend small {*}$pull
      }
    }
    if {[llength $small] == 0} {
      set small $large
      incr only_large
    }
    if {[llength $small] == 0} {
      utl::error FLW 937 "$name has no net to place it by"
    }
    dict set pulls $name $small
    # Start at the mean of the placed pins, or at the tile's centre
    set sx 0.0
    set sy 0.0
    set sw 0.0
    foreach pull $small {
      if {[llength $pull] == 3} {
        lassign $pull weight x y
        set sx [expr {$sx + $weight * $x}]
        set sy [expr {$sy + $weight * $y}]
        set sw [expr {$sw + $weight}]
      }
    }
    if {$sw > 0} {
      dict set place $name [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
    } else {
      set core [$block getCoreArea]
      dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2.0}] \
                                 [expr {([$core yMin] + [$core yMax]) / 2.0}]]
    }
  }
  # Move each cell to the weighted mean of its pulls until the places settle
  for {set pass 0} {$pass < $passes} {incr pass} {
    set shift 0.0
    dict for {name pull_list} $pulls {
      set sx 0.0
      set sy 0.0
      set sw 0.0
      foreach pull $pull_list {
        if {[llength $pull] == 3} {
          lassign $pull weight x y
        } else {
          lassign $pull weight other
          lassign [dict get $place $other] x y
        }
        set sx [expr {$sx + $weight * $x}]
        set sy [expr {$sy + $weight * $y}]
        set sw [expr {$sw + $weight}]
      }
      lassign [dict get $place $name] ox oy
      set nx [expr {$sx / $sw}]
      set ny [expr {$sy / $sw}]
      set shift [expr {max($shift, abs($nx - $ox) + abs($ny - $oy))}]
      dict set place $name [list $nx $ny]
    }
    if {$shift < 10} {
      break
    }
  }
  utl::info FLW 938 [format "Patch placed in %d passes, last move %.3f um; %d cells only by nets of over %d pins" \
    [expr {$pass + 1}] [expr {$shift / [$block getDefUnits]}] $only_large $max_pins]
  set core [$block getCoreArea]
  dict for {name inst} $movable {
    lassign [dict get $place $name] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# The nets that the patch creates
proc patch_nets {ports clock_net} {
  set nets {}
  dict for {port net} $ports {
    if {$net ne $clock_net && [string match u_config/eco_b_* [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Give each net without parasitics a wire load of its own
# The session reads the parent's extracted wires, and a net that the patch
# creates has none (EST-0027; the kit has no wire-load model), so its slack
# counts no wire. Each such net gets the capacitance of its pins' half
# perimeter at the platform's signal wire capacitance (set_wire_rc -signal).
# Wire resistance is left out: 20 um of M2 adds some 2 ps. These loads serve
# only this session's report; the fix stages time the routed wires.
proc patch_wire_loads {nets {cap_per_um 0.173323}} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set longest 0.0
  set longest_net ""
  foreach net $nets {
    set x0 1e30
    set y0 1e30
    set x1 -1e30
    set y1 -1e30
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {$x1 < $x0} {
      continue
    }
    set length [expr {($x1 - $x0 + $y1 - $y0) / $units}]
    if {$length > $longest} {
      set longest $length
      set longest_net [$net getName]
    }
    set_load [expr {$length * $cap_per_um}] [get_nets [$net getName]]
  }
  utl::info FLW 939 [format "Wire loads on %d patch nets; longest %s, %.1f um" [llength $nets] $longest_net $longest]
}

# Create the cells and their nets
lassign [eco_create_cells $block $patch u_config/eco_b_ $ports $flop_names] added ports

# Move the answer registers' D pins to the patch outputs
foreach {flop net} $moved_d {
  set iterm [[eco_inst $block $flop] findITerm D]
  $iterm disconnect
  $iterm connect $net
}

# Put each flag beside its ALU, on a free leaf and in a scan chain
# The flag register takes the clock leaf, scan enable and place of the
# nearest free-running scan flop to the ALU's result clock gate, and enters
# that flop's chain just before it.
set taken [dict create]
foreach {name inst_name} $flop_names {
  regexp {^saturation_flags\[(\d)\]} $name match k
  set flop [eco_inst $block $inst_name]
  set anchor [eco_inst $block "g_slice\\\[$k\\\].u_slice/u_alu/u_pack/u_gate/u_cell"]
  lassign [$anchor getLocation] x y
  set next [nearest_free_flop $block $x $y $taken]
  dict set taken [$next getName] 1
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  $flop setLocation {*}[$next getLocation]
  $flop setPlacementStatus PLACED
  # A placed flag is no neighbour for the next one: each flag joins the chain
  # of an existing register (run 016's trial put flag 4 before flag 3)
  dict set taken $inst_name 1
  utl::info FLW 965 "$inst_name on [[[$next findITerm CLK] getNet] getName], before [$next getName] in its chain"
}
# The patch's own clock net has lost every pin
set clock_net [dict get $ports clock]
if {[llength [$clock_net getITerms]] > 0} {
  utl::error FLW 966 "[$clock_net getName] still has pins"
}
set nets {}
dict for {port net} $ports {
  if {$net ne $clock_net} {
    lappend nets $net
  }
}
odb::dbNet_destroy $clock_net
eco_check_nets $nets

# Place the logic where its nets pull it, then legalize the new cells
place_patch $block $added
eco_legalize $block $before

# Give the patch's new nets a wire load of their own
patch_wire_loads [patch_nets $ports $clock_net]

# Report the patch's slack, and leave its repair to the fix stages
# The slack counts the wire loads above, without wire resistance, and no wire
# from a parent's net to its new pins. The fix stages (flow/eco_b_fix.mk)
# repair setup and hold on the routed patch's extracted wires.
eco_slack $added
report_checks -path_delay max -through [get_pins u_config/saturation_flags*/D] -group_path_count 5 -endpoint_path_count 1 -fields {cap slew} -digits 1 -corner slow

# Keep cells with M2 shapes clear of the kept M2 wires
eco_clear_m2 $block $before

# Count added and moved cells
lassign [eco_count $block $before] cells_added cells_moved touched swapped
puts "ECO B cells added: $cells_added"
puts "ECO B cells removed: 0"
puts [format "ECO B cells moved: %d of %d placed cells (%.3f%%)" $cells_moved $placed \
  [expr {100.0 * $cells_moved / $placed}]]

# Route the touched nets globally, fill and write the patched database
eco_write $touched $::env(FIX_RESULTS_DIR) $swapped $pins_before
