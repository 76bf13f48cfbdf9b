# The database alone is read: with no libraries, no timing engine follows the swaps.
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_eco_swap.odb
set block [ord::get_db_block]

# THRESHOLD STEPS
set channel [open $flow_dir/eco_vt_swaps.txt]
set count 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master twin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_vt_swaps.txt: no instance $name" }
  if {[[$inst getMaster] getName] ne $master} { error "eco_vt_swaps.txt: $name is [[$inst getMaster] getName], not $master" }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} { error "eco_vt_swaps.txt: no master $twin" }
  if {![$inst swapMaster $twin_master]} { error "eco_vt_swaps.txt: $name does not take $twin" }
  incr count
}
close $channel
puts "$count cells moved up in threshold voltage"

write_db $flow_dir/5_eco_vt.odb.tmp
file rename -force $flow_dir/5_eco_vt.odb.tmp $flow_dir/5_eco_vt.odb
