set corners {slow fast}
source flow/setup.tcl
load_stage place.odb
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well apart from the flops that talk to
# them. Their clock pins come off clk_root here and go back onto the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "[expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the clock net"

# CLOCK TREE
# BUFx12 throughout keeps the insertion delay and the leaf slew low on this long die. The tree gets no non-default
# rule, because repair_timing after the tree can stop on ODB-0445 with one.
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
estimate_parasitics -placement

# SRAM LEAVES
# Each SRAM clock pin joins the nearest leaf net below its old clock net, clk_root, through a buffer of its own.
# The tap is chosen again by arrival once the branches are balanced.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net [[tree_root $net] getName] $x $y]
}

set sram_nets {}
foreach {iterm old_net} $sram_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $old_net} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of $old_net for [[$iterm getInst] getName]" }

  # A buffer beside the pins drives each SRAM's clock, since a leaf net reaching 40 um to the macro edge gave
  # slews near 200 ps there. A BUFx4 drives the 25 to 50 fF of the pins for a third of a BUFx12's internal power.
  set sram [[$iterm getInst] getName]
  if {![dict exists $sram_nets $sram]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_[dict size $sram_nets]]
    set net [odb::dbNet_create $block sram_clock_net_[dict size $sram_nets]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set sram_nets $sram $net
  }
  $iterm connect [dict get $sram_nets $sram]
  puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

save_stage 4_1_tree.odb
if {[info exists ::env(TREE_ONLY)]} { exit }

# GATED BRANCHES
# The tree builder balances the branches below the 277 clock gates with chains of delay buffers, but its estimate of
# a gate and its branch is poor here: the registers of one gate sit within a few ps of each other, while the means
# of different gates spread from 550 to 780 ps at SS. Each branch is therefore moved towards the mean of all clk
# registers. A delay chain whose registers are all late loses buffers, and a gate whose registers are all early
# gets buffers in front of its clock pin. Outer branches go first, and the arrivals are measured again after each
# pass.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_register {inst} { regexp {DFF|SDF} [[$inst getMaster] getName] }

# {instance {arrival ...}}: the late SS arrival of every clk register below each tree instance.
proc arrivals_below {} {
  global block
  set ::ancestors {}
  set below {}
  set all {}
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set clock_pin [lindex [sta::sta_to_db_pin $pin] 0]
    if {$clock_pin eq "" || $clock_pin eq "NULL" || ![is_register [$clock_pin getInst]]} continue
    set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    set net [$clock_pin getNet]
    set chain {}
    set port ""
    for {set depth 0} {$depth < 80} {incr depth} {
      if {[llength [$net getBTerms]]} { set port [[lindex [$net getBTerms] 0] getName]; break }
      set driver [driver_inst $net]
      if {$driver eq ""} break
      lappend chain $driver
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$port ne "clk"} continue
    lappend all $arrival
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set driver [lindex $chain $index]
      dict lappend below $driver $arrival
      if {![dict exists $::ancestors [$driver getName]]} {
        set names {}
        foreach upper [lrange $chain [expr {$index + 1}] end] { lappend names [$upper getName] }
        dict set ::ancestors [$driver getName] $names
      }
    }
  }
  return [list $below [expr {[::tcl::mathop::+ {*}$all] / [llength $all]}]]
}

# True when a branch above the instance was changed in this pass already.
proc nested {inst done} {
  foreach name [dict get $::ancestors [$inst getName]] {
    if {$name in $done} { return 1 }
  }
  return 0
}

proc mean {values} { expr {[::tcl::mathop::+ {*}$values] / double([llength $values])} }

# Removes a buffer and joins its loads to its input net.
proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# A delay chain: delay buffers in a row, each the single load of the one before.
proc chain_from {head} {
  set chain [list $head]
  while 1 {
    set iterms [[[[lindex $chain end] findITerm Y] getNet] getITerms]
    set sinks {}
    foreach iterm $iterms { if {![$iterm isOutputSignal]} { lappend sinks $iterm } }
    if {[llength $sinks] != 1} break
    set next [[lindex $sinks 0] getInst]
    if {![string match delaybuf* [$next getName]]} break
    lappend chain $next
  }
  return $chain
}

set step 24.0                ;# ps, one BUFx12 in a delay chain at SS
set tolerance 15.0
set trimmed 0
set added 0
set lifted 0
lassign [arrivals_below] below target
puts [format "clk registers: mean late arrival at SS %.1f ps before trimming" $target]
for {set pass 0} {$pass < 4} {incr pass} {
  set changes 0
  set done {}

  # Late chains, outermost first: a chain below one already cut in this pass waits for the next.
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]] || ![dict exists $::ancestors [$inst getName]]} continue
    set driver [driver_inst [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf* [$driver getName]]} continue
    lappend heads [list [llength [dict get $::ancestors [$inst getName]]] $inst]
  }
  foreach entry [lsort -integer -index 0 $heads] {
    set inst [lindex $entry 1]
    if {[nested $inst $done]} continue
    set chain [chain_from $inst]
    set last [lindex $chain end]
    if {![dict exists $below $last]} continue
    set values [dict get $below $last]
    set late [expr {[tcl::mathfunc::min {*}$values] - $target}]
    if {$late <= $tolerance} continue
    set count [expr {min([llength $chain], int(round(min([mean $values] - $target, $late + $step / 2) / $step)))}]
    if {$count < 1} continue
    lappend done [$inst getName]
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] { bypass $buffer }
    incr trimmed $count
    incr changes
  }

  # Early gates, outermost first: every register below arrives early, so buffers go in front of the clock pin.
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $below $inst]} continue
    lappend gates [list [llength [dict get $::ancestors [$inst getName]]] $inst]
  }
  foreach entry [lsort -integer -index 0 $gates] {
    set inst [lindex $entry 1]
    if {[nested $inst $done]} continue
    set values [dict get $below $inst]
    set early [expr {$target - [tcl::mathfunc::max {*}$values]}]
    if {$early <= $tolerance} continue
    set count [expr {int(round(min($target - [mean $values], $early + $step / 2) / $step))}]
    lappend done [$inst getName]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_trim_$added]
      set net [odb::dbNet_create $block clock_trim_net_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    incr changes
  }

  # Late gates with no chain of their own: the gate's clock pin moves up its branch, one buffer for each step
  # late, and buffers left without a load are removed.
  foreach entry [lsort -integer -index 0 $gates] {
    set inst [lindex $entry 1]
    if {[nested $inst $done]} continue
    set values [dict get $below $inst]
    set late [expr {[tcl::mathfunc::min {*}$values] - $target}]
    if {$late <= $tolerance} continue
    set hops [expr {int(round(min([mean $values] - $target, $late + $step / 2) / $step))}]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set moved 0
    while {$moved < $hops} {
      set driver [driver_inst $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      incr moved
    }
    if {!$moved} continue
    lappend done [$inst getName]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    while {[llength [$old getITerms]] == 1} {
      set driver [driver_inst $old]
      if {$driver eq ""} break
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }
    incr lifted
    incr changes
  }

  estimate_parasitics -placement
  lassign [arrivals_below] below mean_now
  puts [format "pass %d: %d branches changed; so far %d delay buffers removed, %d added, %d gates moved up; mean %.1f ps" \
    $pass $changes $trimmed $added $lifted $mean_now]
  if {!$changes} break
}

# SRAM CLOCK TAPS
# The SRAM inputs need 50 ps of hold, and their read paths have setup to spare, so each SRAM buffer moves to the
# tree net nearest to it whose arrival puts the SRAM clock pins about 60 ps ahead of the mean of the registers.
# Only nets below clk_root through buffers alone qualify, as before.
set sram_lead 60.0
set sram_buffer_delay 25.0
set taps {}
sta::worst_slack_cmd max
foreach pin [get_pins -hierarchical {*buf*/Y clock_trim*/Y}] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[tree_root [$iterm getNet]] getName] ne "clk_root"} continue
  set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
  if {$path eq "NULL" || $path eq ""} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend taps [list [$iterm getNet] [sta::time_sta_ui [$path arrival]] $x $y]
}
set wanted [expr {$target - $sram_lead - $sram_buffer_delay}]
dict for {sram net} $sram_nets {
  set buffer [driver_inst $net]
  lassign [$buffer getLocation] x y
  set best ""
  set best_cost inf
  foreach tap $taps {
    lassign $tap tap_net arrival tap_x tap_y
    set cost [expr {abs($arrival - $wanted) + 0.5 * (abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  lassign $best tap_net arrival tap_x tap_y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap_net
  puts [format "%s clocked from %s, %.1f ps at SS, %.1f um away" $sram [$tap_net getName] $arrival \
    [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]]
}
estimate_parasitics -placement

# FAR SINKS
# A few leaf clusters reach registers placed 100 um from their buffer, whose clock pins then see slews of 120 ps.
# Sinks more than 40 um from their driver are grouped with those within 20 um of the group's first sink, and each
# group gets a buffer of its own at its centre: a BUFx2 for up to four sinks and a BUFx4 for more. A BUFx12 there
# cost about 5 uW each in every load (run AQ: 0.34 mW for the 49 ahead of the unit gates) for an edge that the
# short wire of a group does not need. This first pass takes registers only; the pass after the last step
# that moves clock pins (below the gates) takes every sink: registers, clock gates and the tops of delay chains.
# The SRAM clock buffers keep the taps chosen for them by arrival.
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {40 * $dbu}]
set group_limit [expr {20 * $dbu}]
set far_buffers 0

proc is_far_sink {iterm registers_only} {
  if {[$iterm isOutputSignal]} { return 0 }
  set inst [$iterm getInst]
  if {[is_register $inst]} { return 1 }
  if {$registers_only || [[$inst getMaster] isBlock] || [regexp {^(sram_clock|clock_far)_} [$inst getName]]} {
    return 0
  }
  return 1
}

# A far-sink buffer's own input is left as it is, so that its net is not buffered again.
proc buffer_far_sinks {registers_only} {
  global block far_limit group_limit far_buffers
  set before $far_buffers
  set kinds [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set groups {}
    foreach iterm [$net getITerms] {
      if {![is_far_sink $iterm $registers_only]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] first_x first_y members
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
          lset groups $index [list $first_x $first_y [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $x $y [list $iterm]] }
    }

    foreach group $groups {
      set members [lindex $group 2]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set master [expr {[llength $members] <= 4 ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_far_$far_buffers]
      set far_net [odb::dbNet_create $block clock_far_net_$far_buffers]
      $far_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $far_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $far_net
        set inst [$iterm getInst]
        dict incr kinds [expr {[is_register $inst] ? "register" : [string match ICG* [[$inst getMaster] getName]] ?
          "clock gate" : "buffer"}]
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr far_buffers
    }
  }
  return [format "%d (sinks: %s)" [expr {$far_buffers - $before}] $kinds]
}
puts "far-sink buffers, registers: [buffer_far_sinks 1]"

# PORT REGISTERS
# Among the last of the tree's own steps, because the SRAM taps, the far-sink buffers and the delay elements move
# registers too. The port gates then keep their delay above them.
estimate_parasitics -placement
proc refresh_parasitics {} { estimate_parasitics -placement }

# DELAY ELEMENTS
# The balancing above builds its delay from BUFx12, in chains whose buffers each drive one nearby pin. A BUFx2 gives
# nearly the same delay there for a sixth of the internal power, so every such buffer becomes a BUFx2 once the tree
# is final. The BUFx2 is a few ps faster with its lighter load, so each chain is then brought back to the mean
# arrival that its registers had before: BUFx2 are added at its foot, or removed from it, outer chains first.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set wide_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set element_delay 20.0               ;# ps at SS, one BUFx2 driving the next
set element_reach [expr {15 * [$block getDbUnitsPerMicron]}]

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend sinks $iterm } }
  return $sinks
}

proc is_delay_element {inst} {
  global element_reach
  if {![regexp {(^|/)(delaybuf|clock_trim|port_clock|delay_extra)_} [$inst getName]]} { return 0 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set sinks [sinks_of [[$inst findITerm Y] getNet]]
  if {[llength $sinks] != 1} { return 0 }
  lassign [$inst getLocation] x y
  lassign [[[lindex $sinks 0] getInst] getLocation] sink_x sink_y
  expr {abs($sink_x - $x) + abs($sink_y - $y) <= $element_reach}
}

# Chains, each listed from its top.
set chains {}
foreach inst [$block getInsts] {
  if {![is_delay_element $inst]} continue
  set upper [driver_inst [[$inst findITerm A] getNet]]
  if {$upper ne "" && [is_delay_element $upper]} continue
  set chain [list $inst]
  while 1 {
    set next [[lindex [sinks_of [[[lindex $chain end] findITerm Y] getNet]] 0] getInst]
    if {![is_delay_element $next]} break
    lappend chain $next
  }
  lappend chains $chain
}

lassign [arrivals_below] below_before
set swapped 0
foreach chain $chains {
  foreach inst $chain {
    $inst swapMaster $delay_master
    incr swapped
  }
}
puts "[llength $chains] delay chains, $swapped buffers made BUFx2"

set extended 0
set shortened 0
for {set pass 0} {$pass < 4} {incr pass} {
  refresh_parasitics
  lassign [arrivals_below] below_now
  set changed {}
  set corrected 0
  set order {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set top [lindex $chains $index 0]
    if {![dict exists $below_before $top] || ![dict exists $below_now $top]} continue
    lappend order [list [llength [dict get $::ancestors [$top getName]]] $index]
  }
  foreach entry [lsort -integer -index 0 $order] {
    set index [lindex $entry 1]
    set chain [lindex $chains $index]
    set top [lindex $chain 0]
    set skip 0
    foreach name [dict get $::ancestors [$top getName]] { if {$name in $changed} { set skip 1 } }
    if {$skip} continue
    set shift [expr {[mean [dict get $below_now $top]] - [mean [dict get $below_before $top]]}]
    set count [expr {int(round($shift / $element_delay))}]
    if {$count < 0} {
      set foot [lindex $chain end]
      set foot_pin [lindex [sinks_of [[$foot findITerm Y] getNet]] 0]
      lassign [$foot getLocation] x y
      for {set added_here 0} {$added_here < -$count} {incr added_here} {
        set buffer [odb::dbInst_create $block $delay_master delay_extra_$extended]
        set net [odb::dbNet_create $block delay_extra_net_$extended]
        $net setSigType CLOCK
        $foot_pin disconnect
        $foot_pin connect $net
        [$buffer findITerm A] connect [[[lindex $chain end] findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        incr extended
      }
    } elseif {$count > 0} {
      set count [expr {min($count, [llength $chain] - 1)}]
      if {!$count} continue
      for {set removed 0} {$removed < $count} {incr removed} {
        bypass [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        incr shortened
      }
    } else {
      continue
    }
    lset chains $index $chain
    foreach inst $chain { lappend changed [$inst getName] }
    incr corrected
  }
  puts [format "pass %d: %d chains corrected; so far %d BUFx2 added, %d removed" $pass $corrected $extended $shortened]
  if {!$corrected} break
}
refresh_parasitics

set port_gate_reach inf
source flow/port_clocks.tcl

# DELAY BELOW THE GATES
# A chain in front of a gate's clock pin runs whenever the branch above the gate runs. Moved below the gate, it runs
# only while the gate is open, and the registers keep about the same arrival. The gate's clock pin then arrives
# earlier by the chain's delay, so a chain moves only where the enable has that much setup slack and enable_margin
# more. The foot of a moved chain drives the gate's branch and becomes a BUFx12. A chain whose top lies more than
# element_reach from the gate stays, because its source net would then carry the wire to the gate.
set enable_margin 25.0

proc front_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {[llength [sinks_of $net]] == 1 && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx2_ASAP7_75t_L" || ![is_delay_element $driver]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set port_gates {}
foreach inst $registers {
  foreach gate [gates_above [$inst findITerm CLK]] { lappend port_gates [$gate getName] }
}
lassign [arrivals_below] below_before
sta::worst_slack_cmd max
set moved_gates {}
set moved_elements 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[$gate getName] in $port_gates} continue
  set chain [front_chain $gate]
  if {![llength $chain]} continue
  set top [lindex $chain end]
  lassign [$gate getLocation] x y
  lassign [$top getLocation] top_x top_y
  if {abs($top_x - $x) + abs($top_y - $y) > $element_reach} continue
  set chain_delay [expr {[late_arrival [$gate findITerm CLK]] - [late_arrival [$top findITerm A]]}]
  set enable_slack [get_property [sta::find_pin [string map {\\ {}} "[$gate getName]/ENA"]] slack_max]
  if {$enable_slack eq "INF" || $enable_slack < $chain_delay + $enable_margin} continue

  set clock_pin [$gate findITerm CLK]
  set gated_pin [$gate findITerm GCLK]
  set foot [lindex $chain 0]
  set foot_net [$clock_pin getNet]
  set source_net [[$top findITerm A] getNet]
  set branch [$gated_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $source_net
  [$foot findITerm Y] disconnect
  odb::dbNet_destroy $foot_net
  $gated_pin disconnect
  [$foot findITerm Y] connect $branch
  set head [odb::dbNet_create $block gate_delay_net_[llength $moved_gates]]
  $head setSigType CLOCK
  $gated_pin connect $head
  [$top findITerm A] disconnect
  [$top findITerm A] connect $head
  foreach element $chain {
    $element setLocation $x $y
    $element setPlacementStatus PLACED
  }
  if {[llength [sinks_of $branch]] > 1} { $foot swapMaster $wide_master }
  lappend moved_gates $gate
  incr moved_elements [llength $chain]
}
puts "[llength $moved_gates] gates with $moved_elements delay elements moved below them"

# A moved gate's clock pin now hangs on the chain top's source net, which can reach far past the gate (run AP: 13
# matcher gates at 0.37 ns of slew, 80 um from a balancing buffer). Every sink far from its driver gets a buffer
# now, before the moved branches are corrected, so that the correction also takes back the buffer's delay there.
puts "far-sink buffers below the gates: [buffer_far_sinks 0]"

# The gate now drives one element and the foot drives the branch, so the branch's registers move by a few ps. A
# branch more than half an element off its old mean gains or loses elements next to the gate.
refresh_parasitics
lassign [arrivals_below] below_after
set corrected 0
foreach gate $moved_gates {
  if {![dict exists $below_before $gate] || ![dict exists $below_after $gate]} continue
  set shift [expr {[mean [dict get $below_after $gate]] - [mean [dict get $below_before $gate]]}]
  set head [[$gate findITerm GCLK] getNet]
  if {$shift > $element_delay / 2} {
    set next [[lindex [sinks_of $head] 0] getInst]
    if {[[$next getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
      bypass $next
      incr corrected
    }
  } elseif {$shift < -$element_delay / 2} {
    lassign [$gate getLocation] x y
    for {set index 0} {$index < int(round(-$shift / $element_delay))} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master delay_extra_$extended]
      set net [odb::dbNet_create $block delay_extra_net_$extended]
      $net setSigType CLOCK
      set gated_pin [$gate findITerm GCLK]
      set old [$gated_pin getNet]
      $gated_pin disconnect
      $gated_pin connect $net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $old
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr extended
    }
    incr corrected
  }
}
puts "$corrected moved branches corrected"
refresh_parasitics
lassign [port_offsets $registers] mean offsets
report_port_offsets "with the delay elements" $offsets

# LIGHT BUFFERS AHEAD OF THE UNIT GATES
# The tree ahead of the root gate and the trunk from the root gate to the unit gates run whenever any input is
# busy, and most of their BUFx12 drive less than 20 fF, where a BUFx4 gives nearly the same edge for a third of the
# internal power (run AQ: 74 such buffers, 0.27 mW at partial load). They are resized once every step that moves a
# clock pin onto a tree net is done, since the balancing above moves late gates up onto them, and the port
# registers are balanced again after. Buffers below a unit or slice gate keep the BUFx12.
set light_load 20.0              ;# fF
set light_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc ahead_of_unit_gates {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [string match *u_root_gate* [$driver getName]] }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set light {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![ahead_of_unit_gates [[$inst findITerm A] getNet]]} {
    continue
  }
  set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/Y"]]
  set load [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]
  if {$load < $light_load} { lappend light $inst }
}
foreach inst $light { $inst swapMaster $light_master }
puts "[llength $light] clock buffers ahead of the unit gates made BUFx4"
refresh_parasitics

# PORT REGISTERS AGAIN
# Gates moved onto a source net load it and move its other sinks by up to 24 ps (run AO: port registers from +29 to
# +53 ps at SS here, and 62.5 ps at sign-off against 55.6 ps), and the far-sink buffers add their own delay. The
# port registers are balanced again as the last step. A late gate now moves up only to a driver within port_reach;
# behind a far-sink buffer, the buffer moves up instead, so that the step leaves no new far sink. Any sink that it
# still leaves far from its driver gets its buffer.
set port_gate_reach $port_reach
source flow/port_clocks.tcl
puts "far-sink buffers after the port registers: [buffer_far_sinks 0]"

# Moves up the tree can leave a clock buffer with no load, which still runs.
set unloaded 0
while 1 {
  set idle_buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {![llength [sinks_of $output]] && ![llength [$output getBTerms]]} { lappend idle_buffers $inst }
  }
  if {![llength $idle_buffers]} break
  foreach inst $idle_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr unloaded
  }
}
puts "$unloaded clock buffers without a load removed"
refresh_parasitics
lassign [port_offsets $registers] mean offsets
report_port_offsets "final" $offsets
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so every port delay counts from the mean arrival at the registers.
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew > $flow_dir/reports/cts_skew_before_repair.txt

# REPAIR
# Placement left long nets legal at the library's 320 ps slew limit, among them the buffer trees of scan_en and
# test_mode, which the flow constraints time at the core clock. A limit of 150 ps for this repair alone gives
# repair_timing a sound start. Only setup is repaired here. Hold waits for the global route and its parasitics.
set_max_transition 150 [current_design]
repair_design
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
stage_report cts
report_clock_skew >> $flow_dir/reports/cts_timing.txt

save_stage 4_cts.odb
