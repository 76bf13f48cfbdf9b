source flow/pin_order.tcl
source flow/scan_rules.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "pin"} {
  set moved [$block findBTerm "desc_data\[0\]"]
  set box [lindex [[lindex [$moved getBPins] 0] getBoxes] 0]
  set shift [expr {[$die xMax] / 2}]
  odb::dbBox_create [lindex [$moved getBPins] 0] [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
    [expr {[$box xMax] + $shift}] [$box yMax]
  odb::dbBox_destroy $box
  puts "desc_data\[0\] moved east by [um $shift] um"
}

# OUTLINE
# The die has the specification's aspect and is the outline frozen with the RTL (FLOORPLAN_DIE), to the database
# unit.
set aspect $::env(FLOORPLAN_ASPECT)
set ratio [expr {double([$die dx]) / [$die dy]}]
lassign $::env(FLOORPLAN_DIE) - - frozen_width frozen_height
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round($frozen_width * $dbu) && \
  [$die yMax] == round($frozen_height * $dbu)}]
result outline [expr {abs($ratio - $aspect) < 0.001 && $frozen}] [format \
  "die %.3f x %.3f um, %.4f:1 against %s:1, %s the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $ratio \
  $aspect [expr {$frozen ? "equal to" : "not"}] $frozen_width $frozen_height]

# STARTING UTILIZATION
set target $::env(FLOORPLAN_UTILIZATION)
set cell_property [odb::dbDoubleProperty_find $block scan_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  result utilization 0 "the floorplan stage left no area record"
} else {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
  set now 0.0
  # Fillers are left out of the present figure, which a final database would otherwise show near 100%.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set now [expr {$now + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set text "%.2f%% for the present netlist in the frozen core against %.0f%%"
  append text " (now %.2f%% with taps and repair, without fill)"
  result utilization [expr {abs($start - $target) <= 0.005}] [format $text [expr {100 * $start}] \
    [expr {100 * $target}] [expr {100 * $now / $core_area}]]
}

# MACROS
set channel_min $::env(MACRO_CHANNEL)
set halo_min [expr {int(round($::env(MACRO_HALO) * $dbu))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set sequence {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set name [$inst getName]
  if {[regexp {queue_pair\D*?(\d+)} $name -> index]} {
    lappend sequence "descriptor $index"
  } elseif {[regexp {residue_store\D*?(\d+)} $name -> index]} {
    lappend sequence "residue $index"
  } else {
    lappend sequence "unknown $name"
  }
}
set expected {}
for {set group 0} {$group < 4} {incr group} {
  lappend expected "descriptor [expr {2 * $group}]" "residue $group" "descriptor [expr {2 * $group + 1}]"
}
result macro_order [expr {$sequence eq $expected}] "[llength $macros] SRAMs west to east: [join $sequence {, }]"

set north_ok 1
set grid_ok 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] >= 270} { set north_ok 0 }
  if {([$box xMin] - [$core xMin]) % 54 || [$box yMin] % 48} { set grid_ok 0 }
}
result macro_row $north_ok "every SRAM top within one row of the core top"
result macro_grid $grid_ok "every SRAM on the site grid across and the M4 pitch upward"

# Keep-outs: each SRAM has a halo, and no row reaches into it. Standard cells are judged only once they are
# legalized, since the global placer may leave a cell across a halo's edge that the rows then keep out.
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % 54 || ($y - [$core yMin]) % 270} { set legal 0; break }
}
set halo_ok 1
set intruders {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_min || [$halo yMin] < $halo_min || [$halo xMax] < $halo_min ||
      [$halo yMax] < $halo_min} {
    set halo_ok 0
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_min}]
  set y0 [expr {[$box yMin] - $halo_min}]
  set x1 [expr {[$box xMax] + $halo_min}]
  set y1 [expr {[$box yMax] + $halo_min}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      lappend intruders [$row getName]
    }
  }
  if {!$legal} continue
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
      lappend intruders [$other getName]
    }
  }
}
result keep_outs [expr {$halo_ok && ![llength $intruders]}] [format "halo of %s um on every SRAM, %d %s inside%s" \
  $::env(MACRO_HALO) [llength $intruders] [expr {$legal ? "rows or cells" : "rows"}] \
  [expr {$legal ? "" : " (cells not legalized yet, not judged)"}]]
if {[llength $intruders]} { puts "       inside: [lrange $intruders 0 4]" }

# Pin edge: all signal pins of an SRAM lie on one vertical edge, which faces a channel of logic rows at least
# MACRO_CHANNEL wide before the next SRAM or the core edge.
set facing_ok 1
set facing {}
foreach inst $macros {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] == [$box xMin]} {
      dict set sides west 1
    } elseif {[$pin_box xMax] == [$box xMax]} {
      dict set sides east 1
    } else {
      dict set sides inside 1
    }
  }
  if {[dict size $sides] != 1 || [dict exists $sides inside]} {
    set facing_ok 0
    lappend facing "[$inst getName]: pins on [dict keys $sides]"
    continue
  }
  set side [dict keys $sides]
  if {$side eq "west"} {
    set edge [$box xMin]
    set reach [$core xMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMax] <= $edge && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        set reach [expr {max($reach, [$other_box xMax])}]
      }
    }
    set width [um [expr {$edge - $reach}]]
  } else {
    set edge [$box xMax]
    set reach [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] >= $edge && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        set reach [expr {min($reach, [$other_box xMin])}]
      }
    }
    set width [um [expr {$reach - $edge}]]
  }
  set rows_in_front 0
  set probe_x [expr {$side eq "west" ? $edge - 2 * $halo_min - 54 : $edge + 2 * $halo_min + 54}]
  set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $probe_x && $probe_x < [$row_box xMax] && [$row_box yMin] <= $probe_y && $probe_y < [$row_box yMax]} {
      set rows_in_front 1
    }
  }
  if {$width < $channel_min || !$rows_in_front} { set facing_ok 0 }
  lappend facing [format "%s %s %s %.1f um" [$inst getName] [$inst getOrient] $side $width]
}
result macro_pin_edge $facing_ok "pin edge faces a logic channel of at least $channel_min um"
foreach line $facing { puts "       $line" }

# PINS
set south [south_pins]
set south_layers $::env(SOUTH_PIN_LAYERS)
set west_layers $::env(WEST_PIN_LAYERS)
set south_ok 1
set west_ok 1
set misplaced {}
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  if {$name in $south} {
    if {$y0 != [$die yMin] || $layer ni $south_layers} { set south_ok 0; lappend misplaced $name }
    lappend positions [list [expr {($x0 + $x1) / 2}] $name]
    continue
  }
  set west 0
  foreach pattern [west_pin_patterns] {
    if {[string match $pattern $name]} { set west 1 }
  }
  if {!$west || $x0 != [$die xMin] || $layer ni $west_layers} { set west_ok 0; lappend misplaced $name }
}
result south_pins [expr {$south_ok && [llength $positions] == [llength $south]}] \
  "[llength $positions] of [llength $south] on the south edge on $south_layers"
result west_pins $west_ok "register port, clocks, resets and scan on the west edge on $west_layers"
if {[llength $misplaced]} { puts "       misplaced: [lrange $misplaced 0 9]" }

set order {}
foreach entry [lsort -integer -index 0 $positions] { lappend order [lindex $entry 1] }
set first_wrong ""
for {set index 0} {$index < [llength $south]} {incr index} {
  if {[lindex $order $index] ne [lindex $south $index]} {
    set first_wrong "position $index holds [lindex $order $index], expected [lindex $south $index]"
    break
  }
}
result south_order [expr {$first_wrong eq ""}] [expr {$first_wrong eq "" ? "port 0 to 15, west to east" : $first_wrong}]

# SCAN CHAINS
# A chain is followed from scan_in through SI pins, across any buffers or inverters that repair put in between,
# to its scan_out.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

set chains $::env(SCAN_CHAINS)
set chain_max $::env(SCAN_CHAIN_MAX)
set chained {}
set lengths {}
set problems {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain == $chains - 1 ? "clk_reg" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    lassign [chain_loads $net] next ends
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} { lappend problems "loop at [$flop getName]"; break }
    dict set chained [$flop getName] $chain
    if {[clock_root [$flop findITerm CLK]] ne $clock} { lappend problems "chain $chain: [$flop getName] not on $clock" }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $next] > 1} { lappend problems "chain $chain forks after $length flops" }
  if {"scan_out\[$chain\]" ni $ends} { lappend problems "chain $chain ends after $length flops away from scan_out\[$chain\]" }
  if {$length == 0 || $length > $chain_max} { lappend problems "chain $chain holds $length flops" }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} { lappend problems "[$inst getName] is in no chain" }
  }
}
result scan_chains [expr {![llength $problems]}] [format "%d chains, %d of %d scan flops, longest %d (limit %d)" \
  [llength $lengths] [dict size $chained] $scan_flops [tcl::mathfunc::max {*}$lengths] $chain_max]
foreach problem [lrange $problems 0 9] { puts "       $problem" }

# ROUTING LAYERS
# Signals route on M1 to M7; M8 and M9 carry power only.
set top_level [[$tech findLayer M7] getRoutingLevel]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set layer [lindex [pin_box $bterm] 0]
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
  }
}
result routing_layers [expr {$min_level >= 1 && $max_level <= $top_level && ![llength $high_pins] && !$high_wires}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins above M7: [llength $high_pins], wires above M7: $high_wires"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
