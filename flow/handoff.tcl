set corners [list $::env(HANDOFF_CORNER)]
source flow/setup.tcl
set ::clock_tree_built 1
set handoff_dir $flow_dir/handoff

# The timing model is written from the functional constraints without the driving cell on the ports, which
# would otherwise be counted into every arc of the model as well as by the integrator's own driver.
read_db $flow_dir/final.odb
set model_sdc $handoff_dir/func_model_$::env(HANDOFF_CORNER).sdc
set sdc_text [exec cat constraints/func.sdc]
set removed [regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text]
if {$removed != 1} { error "expected one set_driving_cell line in constraints/func.sdc, found $removed" }
set channel [open $model_sdc w]
puts $channel $sdc_text
close $channel
read_sdc $model_sdc
source $platform/setRC.tcl
read_spef $flow_dir/final.spef

# One session a corner, so that each view carries only its own corner's delays.
write_timing_model -library_name snowdon_mcs_$::env(HANDOFF_CORNER) -cell_name snowdon_mcs \
  $handoff_dir/snowdon_mcs_$::env(HANDOFF_CORNER).lib

if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/snowdon_mcs.lef
}

# PIN ORDER
# Every pin with its edge, layer and centre in um, south pins west to east, then west pins south to north.
if {$::env(HANDOFF_CORNER) eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box yMin] == [$die yMin]} {
          set edge south
          set position $x
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
          set position $y
        } else {
          error "[$bterm getName] is on neither the south nor the west edge"
        }
        lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set channel [open $handoff_dir/pin_order.txt w]
  puts $channel [format "%-6s %-20s %-5s %10s %10s" edge pin layer x_um y_um]
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edge position name layer x y
    puts $channel [format "%-6s %-20s %-5s %10.3f %10.3f" $edge $name $layer $x $y]
  }
  close $channel
}
