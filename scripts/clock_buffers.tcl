set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/$::env(STAGE_DB)
set block [ord::get_db_block]

# PARTS
# The parts of scripts/power_ratios.tcl: a clock buffer counts under the nearest clock gate above it.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc part_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return "ahead of the gates" }
    set driver [driver_inst $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set name [$driver getName]
      if {[string match *u_root_gate* $name]} { return "root gate to unit gates" }
      if {[string match *g_slice_gate* $name]} { return "below the slice gates" }
      return "below the unit gates"
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return "elsewhere"
}

# KINDS
# By the name that the stage gave the buffer.
proc kind_of {name} {
  set leaf [lindex [split $name /] end]
  foreach {pattern kind} {delaybuf_* "tree delay" delay_extra_* "tree delay" clock_trim_* "branch trim"
    port_clock_* "port trim" sram_clock_* "SRAM tap" clock_far_* "far sink"} {
    if {[string match $pattern $leaf]} { return $kind }
  }
  return "tree"
}

# COUNT
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [[$output getNet] getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  set key [list [part_of [[$inst findITerm A] getNet]] [kind_of [$inst getName]] [regsub {_ASAP7_75t_.*} $master {}]]
  dict incr counts $key
  if {$loads == 1} { dict incr counts [concat $key single] }
}

puts [format "%-26s %-12s %-10s %7s %7s" part kind master buffers "1 load"]
foreach key [lsort [dict keys $counts]] {
  if {[llength $key] == 4} continue
  set single [expr {[dict exists $counts [concat $key single]] ? [dict get $counts [concat $key single]] : 0}]
  puts [format "%-26s %-12s %-10s %7d %7d" {*}$key [dict get $counts $key] $single]
}
