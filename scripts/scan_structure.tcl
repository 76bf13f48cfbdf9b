source scripts/netlist.tcl

set block [read_netlist $::env(NETLIST)]
set check_dir $::env(CHECK_DIR)
set chains $::env(SCAN_CHAINS)
set chain_max $::env(SCAN_CHAIN_MAX)
set problems {}

# FLOPS AND THEIR CLOCKS
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set port [lindex [clock_path [$inst findITerm CLK]] 0]
  dict set flop_clock [$inst getName] $port
  if {$port ni {clk clk_reg}} { lappend problems "[$inst getName] is clocked from '$port'" }
}

# CHAIN STEPS
# From a net, follows buffers and inverters to the scan inputs and scan_out ports that it reaches. Each result
# is {kind name inversions}, kind being flop or port. Functional loads on the way are passed over.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop [$inst getName] $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        set step [expr {[string match INV* $master] ? 1 : 0}]
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

# SE must come from scan_en through buffers only. The routed tree that crosses the die is 22 buffers deep.
proc from_scan_enable {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# CHAINS
set chained [dict create]
set lengths {}
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set expected_clock [expr {$chain == $chains - 1 ? "clk_reg" : "clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set clocks {}
  set end ""
  while 1 {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      lappend problems "chain $chain forks after $length flops: [lmap entry $flops {lindex $entry 1}]"
      break
    }
    if {[llength $flops] == 0} {
      if {[llength $ports] != 1} {
        lappend problems "chain $chain ends after $length flops at [llength $ports] ports"
      } else {
        lassign [lindex $ports 0] kind end step
        incr inversions $step
      }
      break
    }
    lassign [lindex $flops 0] kind name step
    if {[dict exists $chained $name]} {
      lappend problems "chain $chain meets $name a second time"
      break
    }
    dict set chained $name $chain
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "chain $chain passes $name, a [[$inst getMaster] getName]"
    }
    if {![from_scan_enable [$inst findITerm SE]]} { lappend problems "$name: SE is not driven from scan_en" }
    dict set clocks [dict get $flop_clock $name] 1
    incr length
    # SDFHx1 shifts SI to QN, inverted.
    incr inversions [expr {$step + 1}]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at $name, whose QN is unconnected"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} { lappend problems "chain $chain reaches '$end', not scan_out\[$chain\]" }
  if {$length > $chain_max} { lappend problems "chain $chain holds $length flops, over $chain_max" }
  if {[dict size $clocks] > 1} { lappend problems "chain $chain mixes [dict keys $clocks]" }
  if {[dict size $clocks] == 1 && [dict keys $clocks] ne $expected_clock} {
    lappend problems "chain $chain holds [dict keys $clocks] flops, where $expected_clock is expected"
  }
  lappend lengths $length
  lappend table [list $chain $length $inversions [join [dict keys $clocks] ,]]
}

# FLOPS OUTSIDE THE CHAINS
# Synchronizer first stages and both reset synchronizer flops stay out by design. Any other flop outside the
# chains is a fault.
set outside {}
dict for {name clock} $flop_clock {
  if {[dict exists $chained $name]} continue
  set plain [string map {\\ ""} $name]
  if {[regexp {^u_(core|register)_reset_sync/stage[12]\M} $plain]} {
    set reason "reset synchronizer flop"
  } elseif {[regexp {/u_\w+_sync/stage1\M} $plain]} {
    set reason "synchronizer first stage"
  } else {
    set reason "unexpected"
    lappend problems "$plain is in no chain"
  }
  lappend outside [list $plain [[[$block findInst $name] getMaster] getName] $clock $reason]
}

# REPORT
file mkdir $check_dir
set channel [open $check_dir/chains.txt w]
foreach row $table { puts $channel [join $row " "] }
close $channel

set channel [open $check_dir/scan_structure.txt w]
puts $channel "netlist $::env(NETLIST)"
puts $channel [format "%5s %6s %10s %s" chain flops inversions clock]
foreach row $table { puts $channel [format "%5d %6d %10d %s" {*}$row] }
puts $channel "\nflops outside the chains:"
foreach row $outside { puts $channel [format "  %-60s %-24s %-8s %s" {*}$row] }
close $channel
puts [exec cat $check_dir/scan_structure.txt]

foreach problem [lrange $problems 0 19] { puts "  $problem" }
set figure [format "%d chains, %d of %d flops chained, longest %d (limit %d), %d outside (%d unexpected)" \
  [llength $table] [dict size $chained] [dict size $flop_clock] [tcl::mathfunc::max 0 {*}$lengths] $chain_max \
  [llength $outside] [llength [lsearch -all -index 3 $outside unexpected]]]
if {[llength $problems] || [llength $table] != $chains} {
  puts "FAIL scan_structure: $figure, [llength $problems] problems"
  exit 1
}
puts "PASS scan_structure: $figure"
