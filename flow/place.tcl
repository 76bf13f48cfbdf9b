source flow/setup.tcl
load_stage 3_stitch.odb
check_constraints place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS
# Each load of a TIELO gets a tie cell of its own beside it, so no constant net runs across the die, where the
# slew at its far loads grows past the specification's limit. The TIEHI nets each drive one SRAM's pins within a
# few microns and stay as they are.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# Synthesis leaves about 30% of the cells in SLVT. Cells off the critical paths go back to LVT or RVT, which holds
# the share under the specification's 25%, and a second setup pass mends the paths that this brings to the edge.
estimate_parasitics -placement
repair_timing -recover_power 100
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# SUPPLIES
# Buffers and clones from the repairs join the supply nets here.
global_connect
check_supply_pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -dont_require_terminals -error_file $flow_dir/reports/place_grid_$net.rpt]} {
    error "$net is not connected, see $flow_dir/reports/place_grid_$net.rpt"
  }
}

# TIMING AT SS
# Ideal clocks, 5% OCV, 10% on the SRAM views and 35 ps of setup uncertainty, all from the flow constraints.
estimate_parasitics -placement
set timing $flow_dir/reports/place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded >> $timing
puts [exec head -4 $timing]

# CELLS AND UTILIZATION
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $flow_dir/reports/place_cells.txt w]
puts $report [format "placed cells (taps aside)  %d" $cells]
puts $report [format "SLVT cells                 %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area with taps        %.1f um2" $cell_area]
puts $report [format "utilization                %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $flow_dir/reports/place_cells.txt]

save_stage place.odb
write_def $flow_dir/place.def
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $flow_dir/place.png
