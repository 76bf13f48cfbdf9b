set corners {slow fast}
source flow/setup.tcl
source flow/routed_timing.tcl
set ::clock_tree_built 1
load_routed 5_route.odb
set block [ord::get_db_block]

# GLOBAL ROUTE
# The repairs need a global route of every net, both for the router's incremental mode and for the estimates of
# the nets they change. The database's own guides are not enough: repair_timing stopped on one of them with
# RSZ-0074 (a net's global route reaching one of its two pins), and without a global route it crashed in the
# global router's callback.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $flow_dir/reports/eco_congestion_before.rpt

# PARASITICS
# Global-route estimates are made first, so that nets changed by the repairs below are estimated again. Every
# other net keeps its extracted values, read over the estimates.
source $platform/setRC.tcl
estimate_parasitics -global_routing
extract_routed $flow_dir/eco_before.spef
time_routed $flow_dir/eco_before.spef
stage_report eco_before

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
global_route -start_incremental

# The full detailed route below moves the parasitics again. In run K it took setup from the repaired 0 to -6.7 ps
# and hold from +5 to -1.7 ps, so setup aims 10 ps beyond zero. Hold aims 20 ps beyond: the reroute took it from
# the repaired +10 to +3.8 ps in run S and from +16 to +6.6 ps at an SRAM data pin in run AE, and a flat timing run
# at the top reads hold inside a block 4 to 6 ps worse than the block alone, so about 10 ps are kept inside.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 20 -verbose

# Hold misses that repair_timing leaves are mostly paths whose tail the setup paths share, so a buffer at the
# capturing pin costs setup as much as it gains hold. Each round puts one buffer in front of the pin of each
# endpoint's worst hold path that has the most setup slack, where the short path branches off, until the endpoint
# has 12 ps at FF, the margin kept inside the block for the top's flat timing.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_target 12.0
set setup_room 50.0
set added 0
for {set round 0} {$round < 10} {incr round} {
  # Path ends and their pins are read as names first, since a slack query or an edit frees them.
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
    if {[[$end pin] is_top_level_port]} continue
    set names {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
      lappend names [get_full_name $pin]
    }
    lappend ends [list [get_full_name [$end pin]] [get_property $end slack] $names]
  }
  set pins {}
  foreach item $ends {
    lassign $item end_name hold names
    set best ""
    set best_slack -1e9
    foreach name $names {
      set slack [get_property [get_pins $name] slack_max]
      if {$slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    if {$best_slack < $setup_room} {
      puts [format "hold %s at %.2f ps: no pin on its path with %.0f ps of setup slack" $end_name $hold $setup_room]
      continue
    }
    if {$best ni $pins} { lappend pins $best }
  }
  if {![llength $pins]} break
  foreach name $pins {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
puts "$added hold buffers inserted by hand"

# CHANGED CELLS
# Only new and resized cells move: the others are locked around legalization and set back afterwards.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "[llength $changed] cells new or resized"

if {[llength $changed]} {
  set changed_names [dict create]
  foreach inst $changed { dict set changed_names [$inst getName] 1 }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $entry 2] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # The incremental route left congestion around the new cells in run AE (GRT-0116). Every wire is routed again
  # below anyway, so the whole design gets a fresh global route, which must end without overflow.
  global_route -end_incremental -allow_congestion
  global_route -congestion_report_file $flow_dir/reports/eco_congestion.rpt

  # DETAILED ROUTE
  # The router did not keep the wires of untouched nets apart from its own: with only the changed nets unrouted,
  # its first pass reported 1.5 million violations. Every signal and clock wire is therefore removed and the
  # design routed again on the new global route, which takes about as long as the first detailed route.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $flow_dir/reports/eco_drc.rpt]]]
  puts "router markers left: $markers"
} else {
  global_route -end_incremental
  puts "nothing to change"
}

# OUTPUTS
check_antennas -report_file $flow_dir/reports/eco_antennas.txt
global_connect
check_supply_pins
save_stage 5_eco.odb
