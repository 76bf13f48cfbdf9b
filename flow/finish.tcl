set corners {slow fast}
source flow/setup.tcl
source flow/routed_timing.tcl
set ::clock_tree_built 1
load_routed 5_eco_vt.odb
set block [ord::get_db_block]

# FILL
# Plain fillers of all three flavours, since a gap takes the implant of the cells beside it. Decap cells placed
# after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final.odb
write_def $flow_dir/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $flow_dir/final.v

# TIMING ON EXTRACTED PARASITICS
extract_routed $flow_dir/final.spef
time_routed $flow_dir/final.spef
stage_report final

# CELLS AND AREA
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cells (no taps or fill) %d, cell area %.1f um2" $cells $cell_area]

save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $flow_dir/final.png

# The final database is named only once the stage is complete, since make takes it as the stage's result.
file copy -force $flow_dir/6_final.odb $flow_dir/final.odb
