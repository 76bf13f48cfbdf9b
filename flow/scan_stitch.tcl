source flow/setup.tcl
load_stage 3_gpl.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set chain_max $::env(SCAN_CHAIN_MAX)

# CLOCK DOMAINS
set domain_flops [dict create clk {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk clk_reg}} { error "[$inst getName] is clocked from '$root', not from clk or clk_reg" }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend domain_flops $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst [$clock_net getName]]
}

# CHAIN ORDER
# Flops are cut into bands by height, one band a chain, counted from the south like the west scan pins. A chain
# runs east through the lower half of its band and back west through the upper half, so both of its ends lie near
# the west edge. Along that path the flops of one gated clock net are kept together, in the order of their mean
# position, so that most shift paths launch and capture on one branch of the tree. A chain crossing from branch
# to branch at every flop needed thousands of hold buffers on its SI pins.
proc band_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -real -index 0 [lrange $flops 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 0 [lrange $flops $half end]]
  set path [concat $outward $inward]

  set sums [dict create]
  set members [dict create]
  set position 0
  foreach flop $path {
    dict incr sums [lindex $flop 3] $position
    dict incr members [lindex $flop 3]
    incr position
  }
  set keyed {}
  set position 0
  foreach flop $path {
    set net [lindex $flop 3]
    lappend keyed [list [expr {double([dict get $sums $net]) / [dict get $members $net]}] $net $position $flop]
    incr position
  }
  set ordered {}
  foreach entry [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set core_flops [lsort -real -index 1 [dict get $domain_flops clk]]
set core_chains [expr {$chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
if {$per_chain > $chain_max} { error "$per_chain clk flops a chain, over $chain_max" }
if {[llength [dict get $domain_flops clk_reg]] > $chain_max} { error "more than $chain_max clk_reg flops" }

set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $per_chain}]
  dict set order $chain [band_order [lrange $core_flops $first [expr {$first + $per_chain - 1}]]]
}
dict set order $core_chains [band_order [dict get $domain_flops clk_reg]]

# PORT BUFFERS
# Like every other port, each scan port is driven through a buffer beside its pin, of the kind that the global
# placement stage gave scan_en.
set buffer_master [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] getMaster]
set core [$block getCoreArea]

proc port_buffer {bterm name input output} {
  global block buffer_master core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [$core xMin] [expr {max([$core yMin], min([$core yMax] - 270, [$box yMin]))}]
  $buffer setPlacementStatus PLACED
}

# STITCHING
# SDFHx1 has only QN, so each flop passes its SI value on inverted and a chain inverts once per flop. The RTL ties
# scan_out low, and that tie is cut off here.
dict for {chain flops} $order {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block scan_chain_in_$chain]
  port_buffer $scan_in scan_in_buffer_$chain $port_net $previous

  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block scan_chain_out_$chain]
  $scan_out connect $port_net
  port_buffer $scan_out scan_out_buffer_$chain $previous $port_net
  if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied
  }
}

# REPORT
set report [open $flow_dir/reports/scan_chains.txt w]
puts $report "$chains chains. SDFHx1 has only a QN output, so data inverts at every flop: a pattern shifted\
  through a chain of n flops arrives at scan_out inverted n times."
puts $report [format "%5s %7s %6s  %-50s %s" chain clock flops first last]
dict for {chain flops} $order {
  set clock [expr {$chain == $core_chains ? "clk_reg" : "clk"}]
  puts $report [format "%5d %7s %6d  %-50s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0 2] getName] [[lindex $flops end 2] getName]]
}
close $report
puts [exec cat $flow_dir/reports/scan_chains.txt]

save_stage 3_stitch.odb
