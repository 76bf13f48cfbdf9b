# ROUTED TIMING
# The ECO stages and the final stage time the routed database from extracted parasitics. Sourced after
# flow/setup.tcl.

# Gate cloning names a copy after the original's full path, with a plain slash that no module of the hierarchy
# matches, and a SPEF reader then finds none of its pins (STA-1648, STA-1650). The slash becomes an underscore.
# In run AF the copies of the slice gates 12 to 14 kept their names up to the final stage, so the ECO stages
# timed their registers with unannotated clock nets, 29 ps early: the last ECO stage read +12.1 ps of hold at
# FF, the final stage +9.4 ps on a scan path under one of those gates.
proc rename_clones {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clone_* $name] || ![regsub -all {([^\\])/} $name {\1_} flat]} continue
    puts "renamed $name to $flat"
    $inst rename $flat
  }
}

proc load_routed {odb} {
  global flow_dir
  read_db $flow_dir/$odb
  rename_clones
}

# Each corner reads the one extracted file. A SPEF line that names no object leaves its net unannotated, so any
# warning of the reader stops the stage.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    tee -variable ::spef_log [list read_spef -corner $corner $spef]
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $::spef_log warning]} { error "$spef: $warning" }
  }
}

# Parasitics, then the constraints, then the parasitics again, in the order that sign-off reads them. The
# constraints pick the reference register of the port budgets (at_mean_arrival) from the clock arrivals of the
# moment they are read, and the timer keeps each net's reduced model once an arrival has been asked for. Read
# ahead of the parasitics, as the ECO stages of run AF read them, they timed the path from desc_valid[13] into
# root_enable at +13.1 ps where sign-off read -3.9 ps, with another reference register; read in this order, the
# same database and parasitics give -3.8 ps. The second read reaches the loads that the constraints set.
proc time_routed {spef} {
  read_parasitics $spef
  read_timing
  source flow/scan_timing.tcl
  # test_mode is a constant in both sign-off modes, so the hold of its paths into the gates' test enables is no
  # check there. scan_en keeps its hold check, which sign-off makes in mode shift.
  set_false_path -hold -from [get_ports test_mode]
  read_parasitics $spef
}

proc extract_routed {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
