# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 5% of the period (55.6 ps) of the mean clk arrival, at every
# corner. Balancing the gated branches towards the mean of all registers left port registers up to 123 ps early
# (run M), and the routed tree of run K had the grant registers of the western ports 78 ps early at SS. A gate
# whose port registers below are all early gets delay buffers in front of its clock pin, and one whose port
# registers are all late moves one buffer up the tree. Single registers left outside the bound are moved the same
# way. Arrivals are the late SS ones. The stage that sources this file defines refresh_parasitics, which updates
# the parasitics after each pass.

set port_bound 30.0             ;# ps at SS, leaving room for the routed tree and the faster corners
set port_step 18.0              ;# ps at SS, one delay element beside the gate (run K: 17 to 19 ps with BUFx12)
set port_reach 40.0             ;# um, the farthest driver that a single register may move up to

# Registers on port paths, found through the netlist: forward from the inputs and back from the outputs through
# combinational cells. Scan controls are constants in func and stay out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [regexp {^(clk|clk_reg|rst_n|rst_reg_n|scan_en|test_mode)$} $name]} continue
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    set key "[$net getName] $direction"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set sequential [expr {[$inst findITerm CLK] ne "NULL" || [$master isBlock]}]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {$sequential} {
          if {[regexp {DFF|SDF} [$master getName]]} { dict set found [$inst getName] $inst }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] INPUT] }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$sequential} {
          if {[regexp {DFF|SDF} [$master getName]]} { dict set found [$inst getName] $inst }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list [$input getNet] OUTPUT] }
        }
      }
    }
  }
  return [dict values $found]
}

proc late_arrival {iterm} {
  set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The clock gates above a clock pin, nearest first, found through the tree's buffers.
proc gates_above {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 96 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $driver
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

# Moves a clock pin from its net to the input of the buffer that drives the net, and removes buffers that are left
# without a load. Returns the new net, or "" where the driver is no buffer or the new driver is farther than reach
# (in um).
proc move_up {clock_pin {reach inf}} {
  set old [$clock_pin getNet]
  set driver [driver_of $old]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
  set upper [[$driver findITerm A] getNet]
  set source [driver_of $upper]
  if {$source eq ""} { return "" }
  lassign [$source getLocation] source_x source_y
  lassign [[$clock_pin getInst] getLocation] x y
  if {abs($source_x - $x) + abs($source_y - $y) > $reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return ""
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [driver_of $old]
    if {$driver eq ""} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
  return $upper
}

# Puts a chain of delay elements beside a clock pin's cell, in front of the pin.
proc delay_clock_pin {clock_pin count} {
  global delay_buffers
  set block [ord::get_db_block]
  lassign [[$clock_pin getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::delay_master port_clock_$delay_buffers]
    set net [odb::dbNet_create $block port_clock_net_$delay_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_buffers
  }
}

# {mean offsets}: the mean late arrival of every clk register and each port register's offset from it.
proc port_offsets {registers} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
    set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
    if {$path ne "NULL" && $path ne ""} { lappend values [sta::time_sta_ui [$path arrival]] }
  }
  set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
  set offsets {}
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set clocks [get_property [sta::find_pin [string map {\\ {}} "[$inst getName]/CLK"]] clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
    set arrival [late_arrival $clock_pin]
    if {$arrival ne ""} { lappend offsets [list $inst [expr {$arrival - $mean}]] }
  }
  return [list $mean $offsets]
}

proc report_port_offsets {label offsets} {
  set sorted [lsort -real -index 1 $offsets]
  lassign [lindex $sorted 0] early_inst early
  lassign [lindex $sorted end] late_inst late
  puts [format "port registers %s: %d, from %+.1f ps (%s) to %+.1f ps (%s) at SS" $label [llength $offsets] \
    $early [$early_inst getName] $late [$late_inst getName]]
}

set registers [port_registers]
lassign [port_offsets $registers] mean offsets
puts [format "clk registers: mean late arrival at SS %.1f ps" $mean]
report_port_offsets before $offsets

set block [ord::get_db_block]
# The tree script sources this file twice; the counters and names run on.
if {![info exists delay_buffers]} { set delay_buffers 0 }
set raised 0
for {set pass 0} {$pass < 4} {incr pass} {
  # Offsets of the port registers below each gate, nested gates included.
  set below [dict create]
  set depth [dict create]
  foreach entry $offsets {
    lassign $entry inst offset
    set gates [gates_above [$inst findITerm CLK]]
    for {set index 0} {$index < [llength $gates]} {incr index} {
      set gate [lindex $gates $index]
      dict lappend below [$gate getName] $offset
      dict set depth [$gate getName] [expr {[llength $gates] - $index - 1}]
    }
  }

  # Outer gates first. A gate below one that changed in this pass waits for the next.
  set changed {}
  set order {}
  dict for {name values} $below { lappend order [list [dict get $depth $name] $name] }
  foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    set gate [$block findInst $name]
    set skip 0
    foreach upper [gates_above [$gate findITerm CLK]] {
      if {[$upper getName] in $changed} { set skip 1 }
    }
    if {$skip} continue
    set values [dict get $below $name]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]

    # Early: delay buffers in front of the gate's clock pin, three quarters of the way to the mean.
    if {$latest < -$port_bound} {
      set count [expr {max(1, int(round(-0.75 * ($earliest + $latest) / 2 / $port_step)))}]
      delay_clock_pin [$gate findITerm CLK] $count
      puts [format "%s: port registers below from %+.1f to %+.1f ps, %d buffers in front" $name $earliest $latest \
        $count]
      lappend changed $name
    } elseif {$earliest > $port_bound} {
      # The tree script gives the reach (in um) of a gate's move: unbounded before its last far-sink pass, and
      # port_reach after it, where a gate behind a far-sink buffer moves that buffer up instead.
      set clock_pin [$gate findITerm CLK]
      set upper [move_up $clock_pin $port_gate_reach]
      set moved "clock pin"
      if {$upper eq ""} {
        set driver [driver_of [$clock_pin getNet]]
        if {$port_gate_reach == inf || $driver eq "" || ![string match clock_far_* [$driver getName]] ||
            [$driver getName] in $changed} continue
        set upper [move_up [$driver findITerm A]]
        if {$upper eq ""} continue
        set moved "far-sink buffer [$driver getName]"
        lappend changed [$driver getName]
      }
      puts [format "%s: port registers below from %+.1f to %+.1f ps, %s moved up to %s" $name $earliest \
        $latest $moved [$upper getName]]
      incr raised
      lappend changed $name
    }
  }

  # Single registers still outside the bound, below no gate that changed: a late one moves up the tree, an early
  # one gets delay buffers in front of its clock pin.
  foreach entry $offsets {
    lassign $entry inst offset
    if {abs($offset) <= $port_bound} continue
    set clock_pin [$inst findITerm CLK]
    set skip 0
    foreach upper [gates_above $clock_pin] {
      if {[$upper getName] in $changed} { set skip 1 }
    }
    if {$skip} continue
    if {$offset > 0} {
      # A single register stays near its driver, since a buffer far up the tree would bring back the slew that
      # the far-sink buffers removed. Behind a far-sink buffer, the buffer moves up instead.
      set upper [move_up $clock_pin $port_reach]
      set moved [$inst getName]
      if {$upper eq ""} {
        set driver [driver_of [$clock_pin getNet]]
        if {$driver eq "" || ![string match clock_far_* [$driver getName]] || [$driver getName] in $changed} continue
        set upper [move_up [$driver findITerm A]]
        set moved [$driver getName]
        if {$upper eq ""} continue
        lappend changed $moved
      }
      puts [format "%s: %+.1f ps, clock pin of %s moved up to %s" [$inst getName] $offset $moved [$upper getName]]
      incr raised
    } else {
      set count [expr {max(1, int(round(-0.75 * $offset / $port_step)))}]
      delay_clock_pin $clock_pin $count
      puts [format "%s: %+.1f ps, %d buffers in front" [$inst getName] $offset $count]
    }
    lappend changed [$inst getName]
  }
  if {![llength $changed]} break

  refresh_parasitics
  lassign [port_offsets $registers] mean offsets
  report_port_offsets "after pass $pass" $offsets
}
puts "$delay_buffers delay buffers in front of port gates and registers, $raised clock pins moved up the tree"
