# No libraries are read, so that no timing engine follows the swaps.
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_eco.odb
set block [ord::get_db_block]

# THRESHOLD SWAPS
set channel [open $flow_dir/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master twin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_swaps.txt: no instance $name" }
  if {[[$inst getMaster] getName] ne $master} { error "eco_swaps.txt: $name is [[$inst getMaster] getName], not $master" }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr count
}
close $channel
puts "$count cells swapped"

write_db $flow_dir/5_eco_swap.odb.tmp
file rename -force $flow_dir/5_eco_swap.odb.tmp $flow_dir/5_eco_swap.odb
