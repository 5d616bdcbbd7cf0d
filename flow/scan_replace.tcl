# Scan flop replacement

# Each DFFHQN becomes the SDFH of the same drive and keeps its name, D, CLK
# and QN nets. SE goes to scan_en, and SI stays open until the chains are
# stitched after global placement. Flops that match SCAN_EXCLUDE keep their
# master.
set block [ord::get_db_block]
set db [ord::get_db]

# Read the scan cell map
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  set scan_master [$db findMaster $scan]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "scan master $scan is not in the libraries"
  }
  dict set scan_map $plain $scan_master
}
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap every mapped flop
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $scan_map $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan replacement: $swapped flops swapped, $kept kept by SCAN_EXCLUDE"
if {$swapped == 0} {
  utl::error FLW 912 "no flop was scan-replaced"
}
