set corners {slow fast}
source flow/setup.tcl
source flow/routed_timing.tcl
set ::clock_tree_built 1
load_routed 5_eco_swap.odb
set block [ord::get_db_block]

# PARASITICS
set start [clock seconds]
extract_routed $flow_dir/eco_vt_before.spef
time_routed $flow_dir/eco_vt_before.spef
stage_report eco_vt_before

# LEAKAGE AND THRESHOLD MIX BEFORE
# Only the SS and FF views are read, so leakage is given at SS (100 C), where it is highest. Cells are counted as
# the SLVT share check counts them, without taps, fill, decap cells and macros.
proc vt_mix {} {
  global block
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr counts $vt }
  }
  set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  format "SLVT %d, LVT %d, RVT %d, SLVT share %.2f%% of %d cells" [dict get $counts SL] [dict get $counts L] \
    [dict get $counts R] [expr {100.0 * [dict get $counts SL] / $cells}] $cells
}

proc slow_leakage {} {
  format "%.4f mW" [expr {1e3 * [lindex [sta::design_power [sta::find_scene slow]] 2]}]
}

# Worst slack of one corner from the path ends themselves, not from OpenSTA's summary, which went stale after
# replace_cell in the swap stage.
proc worst_slack {path_delay scene} {
  set worst ""
  foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  format "%.2f ps" $worst
}

set power_report $flow_dir/reports/eco_vt_power.txt
report_power -corner slow > $power_report
set leakage_before [slow_leakage]
set mix_before [vt_mix]
set timing_before {}
foreach {path_delay scene} {max slow max fast min slow min fast} {
  lappend timing_before [worst_slack $path_delay $scene]
}
puts "leakage at SS before: $leakage_before"
puts "cells before: $mix_before"

# CANDIDATES
# Standard cells of SLVT and LVT whose twin one step up is in both corners' libraries and in the LEFs; macros
# have no such twin. The clock network keeps the loads that the clock tree stage balanced: clock gates, and any cell
# with a pin on a clock net or reached by a clock other than a flop's clock pin, are left alone, as are tie cells.
set twins [dict create]
proc twin {master} {
  global twins corners
  if {![dict exists $twins $master]} {
    set twin ""
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} higher] ||
        [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} higher]} {
      set views [llength [get_lib_cells -quiet */$higher]]
      if {[[ord::get_db] findMaster $higher] ne "NULL" && $views == [llength $corners]} { set twin $higher }
    }
    dict set twins $master $twin
  }
  dict get $twins $master
}

# Cells on paths from and to the data ports also keep theirs. Sign-off times a port path from a reference register
# at the mean clock arrival that it picks itself, one corner at a time, while this session's constraints pick one
# register for both corners, so a floor kept here need not be one there (run AE: -6.6 ps from desc_valid to
# root_enable at sign-off, with the constraints then read ahead of the parasitics).
set port_cells [dict create]
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|clk_reg|scan_en|test_mode|rst_n|rst_reg_n)$} [get_full_name $port]]} { lappend data_inputs $port }
}
foreach cell [concat [get_fanout -from $data_inputs -flat -only_cells] \
  [get_fanin -to [all_outputs] -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
puts "[dict size $port_cells] cells on port paths keep their threshold voltage"

set eligible [dict create]
set flop_masters {}
foreach cell [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $master] || [twin $master] eq ""} continue
  if {[dict exists $port_cells [get_full_name $cell]]} continue
  set flop [regexp {^(DFF|SDF|DHL|DLL)} $master]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {!$flop || [[$iterm getMTerm] getName] ne "CLK"} { set on_clock 1 }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin] && (!$flop || [$pin port_name] ne "CLK")} { set on_clock 1 }
  }
  if {$on_clock} continue
  dict set eligible [get_full_name $cell] $cell
  if {$flop} { lappend flop_masters $master }
}

# FLOP CLOCK PINS
# Flops move only if each twin's clock pin has the same capacitance, to 0.1%, so that the clock tree keeps the loads
# it was balanced on. The RVT flops' clock pins are about 3% lighter than the LVT ones, and with flops moved, the
# shifted clock arrivals took hundreds of endpoints with no moved cell near them below their floors in a trial on
# this block. With these libraries flops therefore keep their threshold voltage.
set largest_change 0.0
foreach master [lsort -unique $flop_masters] {
  set twin [twin $master]
  set line "$master to $twin, clock pin"
  foreach lib_cell [get_lib_cells */$master] twin_cell [get_lib_cells */$twin] {
    set pin [get_lib_pins -of_objects $lib_cell -filter is_register_clock]
    set twin_pin [get_lib_pins -of_objects $twin_cell -filter is_register_clock]
    set before [get_property $pin capacitance]
    set after [get_property $twin_pin capacitance]
    set change [expr {$after / $before - 1.0}]
    set largest_change [expr {max($largest_change, abs($change))}]
    regexp {_(SS|FF)_} [get_name [get_property $lib_cell library]] -> process
    append line [format " %s %.4f to %.4f fF (%+.1f%%)" $process $before $after [expr {100 * $change}]]
  }
  puts $line
}
if {$largest_change > 0.001} {
  puts [format "flops kept at their threshold voltage: a clock pin changes by %.1f%%" [expr {100 * $largest_change}]]
  foreach name [dict keys $eligible] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [get_property [dict get $eligible $name] ref_name]]} { dict unset eligible $name }
  }
} else {
  puts [format "flops are candidates: no clock pin changes by more than %.1f%%" [expr {100 * $largest_change}]]
}
puts "[dict size $eligible] cells may move up one threshold step"

# FLOORS
# Every endpoint must keep min(its slack before the pass, 10 ps) for setup and for hold at each corner. Swaps of
# the current pass are taken back along the worst path of each endpoint below its floor, LVT to RVT steps first
# because they save about a tenth of the leakage per ps that an SLVT to LVT step saves, and larger delays first. A
# cell loses about a fifth of its delay when it steps back, so steps are taken back until that covers the
# shortfall. A hold path loses every step on it. A path with no step on it loses the steps of the other cells on
# its nets, and failing those every step in the endpoint's fanin. The rounds repeat until no endpoint is short,
# and a cell taken back is not tried again.
set slack_floor 10.0

proc endpoint_slacks {} {
  global slack_floor
  set slacks [dict create]
  foreach {path_delay scene} {max slow max fast min slow min fast} {
    foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max $slack_floor \
      -group_path_count 100000 -endpoint_path_count 1] {
      set key [list $path_delay $scene [get_full_name [$end pin]]]
      set slack [get_property $end slack]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
    }
  }
  return $slacks
}

proc step_back {name} {
  global batch swaps rejected eligible
  set previous [dict get $batch $name]
  replace_cell [dict get $eligible $name] $previous
  dict unset batch $name
  dict set rejected $name 1
  if {[lindex [dict get $swaps $name] 0] eq $previous} {
    dict unset swaps $name
  } else {
    dict set swaps $name [list [lindex [dict get $swaps $name] 0] $previous]
  }
}

proc restore_floors {floors} {
  global batch slack_floor
  set stepped_back 0
  for {set round 0} {$round < 40} {incr round} {
    # The path ends are read before anything else, since a later query can free them.
    set short {}
    foreach {path_delay scene} {max slow max fast min slow min fast} {
      foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max $slack_floor \
        -group_path_count 100000 -endpoint_path_count 1] {
        set floor $slack_floor
        set key [list $path_delay $scene [get_full_name [$end pin]]]
        if {[dict exists $floors $key]} { set floor [expr {min($floor, [dict get $floors $key])}] }
        set shortfall [expr {$floor - [get_property $end slack]}]
        # A hundredth of a ps allows for rounding between incremental and full timing.
        if {$shortfall >= 0.01} { lappend short [list $path_delay $shortfall [[$end path] pins]] }
      }
    }

    set back {}
    foreach item $short {
      lassign $item path_delay shortfall pins
      set steps {}
      set seen {}
      set nets {}
      for {set i 0} {$i < [llength $pins]} {incr i} {
        set pin [lindex $pins $i]
        if {[$pin net] ne "NULL"} { lappend nets [$pin net] }
        set name [get_full_name [$pin instance]]
        if {![dict exists $batch $name] || [dict exists $seen $name]} continue
        dict set seen $name 1
        set delay 0.0
        set next [lindex $pins [expr {$i + 1}]]
        if {$path_delay eq "max" && [$pin is_driver] && $next ne "" && [$next instance] eq [$pin instance]} {
          set delay [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) -
            max([get_property $next arrival_max_rise], [get_property $next arrival_max_fall])}]
        }
        lappend steps [list $name $delay [string match *_ASAP7_75t_SL [dict get $batch $name]]]
      }
      set steps [lsort -integer -index 2 [lsort -real -decreasing -index 1 $steps]]

      set gain 0.0
      foreach step $steps {
        lappend back [lindex $step 0]
        set gain [expr {$gain + 0.2 * [lindex $step 1]}]
        if {$path_delay eq "max" && $gain >= $shortfall} break
      }
      if {[llength $steps]} continue
      set near {}
      foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net] {
          set name [get_full_name [$load instance]]
          if {[dict exists $batch $name]} { lappend near $name }
        }
      }
      if {![llength $near]} {
        foreach cell [get_fanin -to [lindex $pins 0] -flat -only_cells] {
          set name [get_full_name $cell]
          if {[dict exists $batch $name]} { lappend near $name }
        }
      }
      lappend back {*}$near
    }
    if {![llength $short]} { return $stepped_back }

    set back [lsort -unique $back]
    if {![llength $back]} {
      puts "[llength $short] endpoints short with no step near them: the whole pass is taken back"
      set back [dict keys $batch]
    }
    foreach name $back { step_back $name }
    incr stepped_back [llength $back]
    puts "  round $round: [llength $short] endpoints short, [llength $back] cells taken back"
  }
  error "endpoints still below their floors after 40 rounds"
}

# THRESHOLD STEPS
# Each pass moves up every candidate whose worst setup slack through its pins is at least the pass's figure, and
# the figures fall from pass to pass: 120, 60 and 30 ps for SLVT cells, 160, 80 and 40 ps for LVT cells. At SS an
# SLVT cell is about 20% slower as LVT and an LVT cell about 25% slower as RVT, so the first pass leaves room for
# long paths of moved cells and the later ones lean on the floors.
set swaps [dict create]
set rejected [dict create]
set initial_floors [endpoint_slacks]
foreach {slvt_slack lvt_slack} {120 160 60 80 30 40} {
  set floors [endpoint_slacks]
  set batch [dict create]
  dict for {name cell} $eligible {
    if {[dict exists $rejected $name]} continue
    set master [get_property $cell ref_name]
    set twin [twin $master]
    if {$twin eq ""} continue
    set needed [expr {[string match *_ASAP7_75t_SL $master] ? $slvt_slack : $lvt_slack}]
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF"} continue
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "" || $worst < $needed} continue
    dict set batch $name $master
  }

  dict for {name master} $batch {
    set twin [twin $master]
    replace_cell [dict get $eligible $name] $twin
    if {[dict exists $swaps $name]} {
      dict set swaps $name [list [lindex [dict get $swaps $name] 0] $twin]
    } else {
      dict set swaps $name [list $master $twin]
    }
  }
  set moved [dict size $batch]
  set stepped_back [restore_floors $floors]
  puts [format "pass at %d and %d ps: %d cells moved up, %d taken back, %d swaps kept, %d s" $slvt_slack $lvt_slack \
    $moved $stepped_back [dict size $swaps] [expr {[clock seconds] - $start}]]
}

# FINAL CHECK
# Delays are computed afresh, and every endpoint is held to its floor from the database as it came, with every swap
# of the stage open to being taken back. The check repeats on fresh delays until it takes nothing back.
set batch [dict create]
dict for {name swap} $swaps { dict set batch $name [lindex $swap 0] }
while {1} {
  sta::delays_invalid
  set stepped_back [restore_floors $initial_floors]
  puts "final check on fresh delays: $stepped_back cells taken back"
  if {!$stepped_back} break
}

# HOLD MARGIN
# The integration notes give the top +9.5 ps of hold inside the block at FF, and the ECO stage's reroute can leave
# an endpoint below it: +9.20 ps at an SRAM data pin in run AG, on a path of two RVT cells after an LVT flop. The
# flop that launches the worst hold path of each endpoint below hold_target at FF therefore takes its twin one
# step up, and keeps it only if the endpoint gains and every setup path through the flop keeps min(its slack,
# 10 ps) at both corners. The flops are left out above because hundreds of lighter clock pins shifted the clock
# arrivals; one flop changes its clock net's load by about 0.02 fF. The 2.5 ps above 9.5 ps allow for the final
# stage. A flop that fails its check is not tried again, and an endpoint with no flop to move is listed.
set hold_target 12.0
set hold_moves 0
set hold_tried [dict create]

# Worst setup slack of the paths through a pin at one corner; 1e9 where none is constrained.
proc setup_through {pin scene} {
  set ends [find_timing_paths -through $pin -path_delay max -scenes $scene]
  expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}
}

for {set round 0} {$round < 20} {incr round} {
  # The path ends are read before the first swap, which frees them.
  set found {}
  foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target -group_path_count 1000 \
    -endpoint_path_count 1] {
    set launch [get_property $end startpoint]
    set flop_name [expr {[$launch is_top_level_port] ? "" : [get_full_name [$launch instance]]}]
    lappend found [list [get_full_name [$end pin]] [get_full_name $launch] $flop_name [get_property $end slack]]
  }
  # Pins are looked up again by name, since a swap can free them.
  set moved 0
  foreach item $found {
    lassign $item end_name start_name name before
    set label [format "hold margin: %s at %.2f ps" $end_name $before]
    if {$name eq ""} {
      if {$round == 0} { puts "$label, launched by the port $start_name" }
      continue
    }
    set flop [get_cells $name]
    set master [get_property $flop ref_name]
    if {[dict exists $hold_tried $name]} continue
    dict set hold_tried $name 1
    if {![regexp {^(DFF|SDF)} $master] || [twin $master] eq ""} {
      puts "$label, launched by $name ($master), which has no twin one step up"
      continue
    }
    set pins [get_pins -of_objects $flop -filter "direction == input || direction == output"]
    set pins [lsearch -all -inline -not -exact [lmap pin $pins { expr {[sta::is_clock $pin] ? "" : $pin} }] ""]
    set setup_before {}
    foreach pin $pins { foreach scene {slow fast} { lappend setup_before [setup_through $pin $scene] } }
    set twin [twin $master]
    replace_cell $flop $twin
    set after [get_property [get_pins $end_name] slack_min]
    set setup_ok 1
    set i 0
    foreach pin $pins {
      foreach scene {slow fast} {
        set floor [expr {min([lindex $setup_before $i], $slack_floor)}]
        if {[setup_through $pin $scene] < $floor - 0.01} { set setup_ok 0 }
        incr i
      }
    }
    if {!$setup_ok || $after <= $before} {
      replace_cell $flop $master
      puts [format "%s, %s keeps %s (setup %s, hold after %.2f ps)" $label $name $master \
        [expr {$setup_ok ? "kept" : "short"}] $after]
      continue
    }
    dict set eligible $name $flop
    dict set swaps $name [list $master $twin]
    incr moved
    incr hold_moves
    puts [format "%s, to %.2f ps: %s to %s" $label $after $name $twin]
  }
  if {!$moved} break
}
puts "hold margin: $hold_moves flops moved up"

# SWAP LIST
set kinds [dict create]
set channel [open $flow_dir/eco_vt_swaps.txt w]
dict for {name swap} $swaps {
  lassign $swap master twin
  regexp {_ASAP7_75t_(SL|L)$} $master -> from
  regexp {_ASAP7_75t_(L|R)$} $twin -> to
  dict incr kinds "[dict get {SL SLVT L LVT} $from] to [dict get {L LVT R RVT} $to]"
  puts $channel [list [[sta::sta_to_db_inst [dict get $eligible $name]] getName] $master $twin]
}
close $channel

# REPORT
set timing_after {}
foreach {path_delay scene} {max slow max fast min slow min fast} {
  lappend timing_after [worst_slack $path_delay $scene]
}
set by_kind [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]
set summary [list "[dict size $swaps] cells swapped: $by_kind, $hold_moves of them flops for the hold margin" \
  "leakage at SS: $leakage_before before, [slow_leakage] after" \
  "cells before: $mix_before" \
  "cells after:  [vt_mix]"]
foreach label {"setup at SS" "setup at FF" "hold at SS" "hold at FF"} before $timing_before after $timing_after {
  lappend summary "worst $label: $before before, $after after"
}
puts [join $summary "\n"]

set channel [open $power_report a]
puts $channel "\nafter [dict size $swaps] threshold steps"
close $channel
report_power -corner slow >> $power_report

set report $flow_dir/reports/eco_vt_timing.txt
set channel [open $report w]
puts $channel [join $summary "\n"]
puts $channel ""
close $channel
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end >> $report
puts "eco_vt: [expr {[clock seconds] - $start}] s from extraction to report"

# Extraction dropped the router's patches from this session's database, so it is not saved.
# flow/eco_vt_apply.tcl makes the listed swaps on the database from the swap stage.
