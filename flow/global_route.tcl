set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
source flow/scan_timing.tcl

# LAYERS
# Signals use M2 to M7 and clocks M4 to M7; M8 and M9 carry the grid alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route_before_repair

# REPAIR
# Slew first, at the clock stage's 150 ps, then setup at the slow corner. Cells that move are routed again.
global_route -start_incremental
set_max_transition 150 [current_design]
repair_design
repair_timing -setup -repair_tns 100 -verbose
detailed_placement

# The incremental route can end in congestion around the new cells that a fresh route does not have (run AR:
# GRT-0116 after this repair, with no overflow before it), so each incremental route is followed by a fresh one,
# which must end without overflow.
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $flow_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing

# HOLD BUFFERS
# Most hold misses are SI pins fed straight from the previous flop of their chain, where a chain crosses from one
# gated branch to another, and the capture registers of the input ports, whose delays count from the mean clock
# arrival while their hold check takes the late capture edge. Each endpoint gets BUFx2 cells in front of its pin,
# one for every 20 ps missed. A D pin gets no more than its setup slack allows at 30 ps a buffer, so a pin that
# also ends a long path keeps its setup. The cells are made in the database directly, since insert_buffer and
# repair_timing take about half a second a buffer here, and are legalized below.
set block [ord::get_db_block]
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffers 0
proc add_hold_buffers {} {
  global block hold_buffer hold_buffers

  # The path ends are read before any query or edit, since either can free them.
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 30000 -endpoint_path_count 1] {
    lappend misses [list [$end pin] [sta::time_sta_ui [$end slack]]]
  }
  set edits {}
  foreach miss $misses {
    lassign $miss pin slack
    if {[$pin is_top_level_port]} continue
    set name [get_property $pin name]
    if {$name ni {SI D}} continue
    set count [expr {int(ceil(-$slack / 20.0))}]
    if {$name eq "D"} {
      set count [expr {min($count, int(floor(([get_property $pin slack_max] - 20.0) / 30.0)))}]
    }
    if {$count > 0} { lappend edits [list [lindex [sta::sta_to_db_pin $pin] 0] $count] }
  }

  foreach edit $edits {
    lassign $edit load count
    lassign [[$load getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $hold_buffer hold_buffer_$hold_buffers]
      set net [odb::dbNet_create $block hold_net_$hold_buffers]
      [$buffer findITerm A] connect [$load getNet]
      $load disconnect
      $load connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr hold_buffers
    }
  }
}

# Two rounds, each legalized and routed before the next is measured. A setup repair after them stopped with
# EST-0104 (inconsistent parasitics state), so the few setup misses that the buffers cause are left to the ECO
# stage.
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  add_hold_buffers
  detailed_placement
  global_route -end_incremental -allow_congestion
  global_route -congestion_report_file $flow_dir/reports/congestion_hold.rpt
  estimate_parasitics -global_routing
}
puts "$hold_buffers hold buffers in front of SI and D pins"
check_placement -verbose
global_connect
check_supply_pins

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this checks nothing and there is no diode to insert. It is
# kept so that the log shows it.
check_antennas -report_file $flow_dir/reports/global_route_antennas.txt

estimate_parasitics -global_routing
stage_report global_route
write_guides $flow_dir/route.guide
save_stage 5_grt.odb
