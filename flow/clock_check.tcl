set corners [list $::env(CHECK_CORNER)]
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(CLOCK_DB)
set_wire_rc -clock -layer M5
set corner [lindex $corners 0]

# PARASITICS
# A routed database is extracted, a placed one is estimated from its placement.
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise $side]
  return [sta::time_sta_ui [$path arrival]]
}

# REGISTER ARRIVALS
# The mean of early and late rising arrivals at every register clock pin, by clock.
sta::worst_slack_cmd max
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set name [get_full_name [lindex $clocks 0]]
  dict set arrivals $name [get_full_name $pin] [expr {([arrival $pin min] + [arrival $pin max]) / 2}]
}
set report [open $flow_dir/reports/clock_${corner}.txt w]
dict for {clock pins} $arrivals {
  set values [dict values $pins]
  set mean($clock) [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  puts $report [format "%-8s %6d registers  mean %6.1f ps  from %6.1f to %6.1f ps" $clock [llength $values] \
    $mean($clock) [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# PORT REGISTERS
# Registers that launch to or capture from a port, against the mean of their clock, with the specification's
# bound of 5% of the period or 30 ps, whichever is larger.
set period {clk 1111 clk_reg 4000}
set worst {}
foreach port [get_ports {desc_* grant_* xbar_* out_bp* reg_*}] {
  set pins {}
  if {[get_property $port direction] eq "input"} {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 50 -endpoint_path_count 1] {
      set clock_pin [sta::find_pin "[get_full_name [[get_property $end endpoint] instance]]/CLK"]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} { lappend pins [get_full_name $clock_pin] }
    }
  } else {
    # A path to an output starts at the register's output pin, so its clock pin is looked up by instance.
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 50 -endpoint_path_count 50] {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port]} continue
      set clock_pin [sta::find_pin "[get_full_name [$start instance]]/CLK"]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} { lappend pins [get_full_name $clock_pin] }
    }
  }
  foreach pin $pins {
    dict for {clock values} $arrivals {
      if {![dict exists $values $pin]} continue
      set offset [expr {[dict get $values $pin] - $mean($clock)}]
      set bound [expr {max(0.05 * [dict get $period $clock], 30.0)}]
      if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
        dict set worst $clock [list $offset $pin [get_full_name $port] $bound]
      }
    }
  }
}
dict for {clock entry} $worst {
  lassign $entry offset pin port bound
  puts $report [format "%-8s port registers  worst %+6.1f ps, bound %.1f ps (%s, port %s)" $clock $offset $bound \
    $pin $port]
}

# SRAM CLOCKS
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock] ne "1" && ![regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} continue
    puts $report [format "%-8s SRAM %-60s %+6.1f ps from the mean" clk [get_full_name $pin] \
      [expr {([arrival $pin min] + [arrival $pin max]) / 2 - $mean(clk)}]]
  }
}

# CLOCK PIN SLEW
# Worst slews at register and SRAM clock pins.
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  puts $report [format "clock pin slew %6.1f ps at %s" {*}$entry]
}
close $report
puts [exec cat $flow_dir/reports/clock_${corner}.txt]

# LATENCY BY GATE
# Mean arrival of the registers below each clock gate or clock port, found through the tree's buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {[info exists ::env(CLOCK_GROUPS)]} {
  set block [ord::get_db_block]
  set groups {}
  dict for {clock pins} $arrivals {
    dict for {pin value} $pins {
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
      dict lappend groups [clock_source [$inst findITerm [file tail $pin]]] $value
    }
  }
  set channel [open $flow_dir/reports/clock_groups_${corner}.txt w]
  dict for {key values} $groups {
    puts $channel [format "%-70s %5d  mean %6.1f  min %6.1f  max %6.1f" $key [llength $values] \
      [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  close $channel
}
