# Fixed database: the routed wires encoded in the patched database
#
# The patched database from fix.tcl (or an ECO script) keeps the module
# hierarchy and the net names of its parent. The routing session read a
# DEF, so it wrote the wires of the changed nets as text (7_fix_wires.txt),
# and they are encoded here again, opcode by opcode, and compared with the
# routed encoding entry by entry.

source $::env(FLOW_DIR)/fix_hold.tcl

read_db $::env(FIX_RESULTS_DIR)/7_fix_patched.odb
set block [ord::get_db_block]

set file [open $::env(FIX_RESULTS_DIR)/7_fix_wires.txt]
set lines [split [string trim [read $file]] \n]
close $file
set copied 0
foreach line $lines {
  lassign $line name ops raw
  set net [find_net $block $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  text_wire $block $net $ops
  set now [raw_wire [$net getWire]]
  if {$now ne $raw} {
    error "wire of $name differs from the routed one after encoding"
  }
  incr copied
}
if {$copied == 0} {
  error "no routed wire in $::env(FIX_RESULTS_DIR)/7_fix_wires.txt"
}
utl::info FLW 975 "Encoded and compared the wires of $copied routed nets"
write_db $::env(FIX_RESULTS_DIR)/6_1_fill.odb
