set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_grt.odb
source flow/scan_timing.tcl

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -output_maze $flow_dir/reports/route_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# The technology LEF has no antenna rules, so this reports nothing on ASAP7.
check_antennas -report_file $flow_dir/reports/route_antennas.txt

set markers [llength [regexp -all -inline -line {^violation type} [exec cat $flow_dir/reports/route_drc.rpt]]]
puts "router markers left: $markers"
save_stage 5_route.odb
