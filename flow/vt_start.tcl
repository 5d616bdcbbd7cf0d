# Start every SLVT cell at LVT

# Swap SLVT masters for their LVT twins
# Synthesis picks SLVT freely, and the specification allows at most 28% of
# cells in SLVT. Timing repair swaps back only the cells on failing paths.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set missing 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    incr missing
    continue
  }
  $inst swapMaster $master
  incr swapped
}

# Report the swap
puts "vt_start: $swapped SLVT cells moved to LVT, $missing without an LVT twin"
