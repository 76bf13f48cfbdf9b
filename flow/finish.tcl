set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_eco_vt.odb
source flow/scan_timing.tcl

# Both scan controls are constants in every sign-off mode, so the hold of their own paths into SE pins and gate
# test enables is no check there. The shift paths start at flops and keep theirs.
set_false_path -hold -from [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# FILL
# Plain fillers of all three flavours, since a gap takes the implant of the cells beside it. Decap cells placed
# after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

# NAMES
# Gate cloning names a copy after the original's full path, with a plain slash that no module of the hierarchy
# matches, and a SPEF reader then finds none of its pins (STA-1650). The slash becomes an underscore.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clone_* $name] || ![regsub -all {([^\\])/} $name {\1_} flat]} continue
  puts "renamed $name to $flat"
  $inst rename $flat
}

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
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
