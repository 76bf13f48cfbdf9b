set corners {slow fast}
source flow/setup.tcl
source flow/routed_timing.tcl
set ::clock_tree_built 1
load_routed 5_eco.odb
set block [ord::get_db_block]

# PARASITICS
extract_routed $flow_dir/eco_swap_before.spef
time_routed $flow_dir/eco_swap_before.spef
stage_report eco_swap_before

# THRESHOLD SWAPS
# The last setup misses after the ECO stage's reroute are mended without touching a wire: a cell on the worst path
# of each endpoint below the target takes its SLVT twin, which has the same outline and pins. A swap is kept only
# if it raises the endpoint's slack and leaves every hold path through the cell at least hold_floor at FF, so the
# hold margin that the ECO stage built stays in the block.
set setup_target 2.0
set hold_floor 10.0
set swapped {}
set rejected [dict create]
for {set round 0} {$round < 100} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} break

  # The path is read before the first swap, which frees it.
  set end_pin [[lindex $ends 0] pin]
  set cells {}
  foreach pin [[[lindex $ends 0] path] pins] {
    set cell [$pin instance]
    if {![$cell is_leaf] || $cell in $cells} continue
    lappend cells $cell
  }
  set before [get_property $end_pin slack_max]

  set best {}
  set best_slack $before
  foreach cell $cells {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $rejected $name] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} $master]} continue
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} continue

    replace_cell $cell $twin
    set after [get_property $end_pin slack_max]
    set hold_ok 1
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set hold [get_property $output slack_min]
      if {$hold ne "INF" && $hold < $hold_floor} { set hold_ok 0 }
    }
    replace_cell $cell $master
    if {!$hold_ok} {
      dict set rejected $name 1
    } elseif {$after > $best_slack} {
      set best [list $cell $twin $master]
      set best_slack $after
    }
  }

  if {![llength $best]} {
    puts "no swap mends [get_full_name $end_pin] at [format %.2f $before] ps"
    break
  }
  lassign $best cell twin master
  replace_cell $cell $twin
  lappend swapped [list [[sta::sta_to_db_inst $cell] getName] $master $twin]
  puts "[get_full_name $end_pin]: [format %.2f $before] -> [format %.2f $best_slack] ps by [get_full_name $cell]"
}
puts "[llength $swapped] cells swapped to SLVT"
set channel [open $flow_dir/eco_swaps.txt w]
foreach swap $swapped {
  puts "  [join $swap { }]"
  puts $channel $swap
}
close $channel

# REPORT
# OpenSTA's worst-slack summary went stale after replace_cell here (-1479 ps with no path below -100 ps), so the
# report lists path ends alone. The final stage times the saved database afresh.
set report $flow_dir/reports/eco_swap_timing.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end >> $report

# Extraction dropped the router's patches from this session's database, so it is not saved. flow/eco_apply.tcl
# makes the listed swaps on the routed database as it came from the ECO stage.
