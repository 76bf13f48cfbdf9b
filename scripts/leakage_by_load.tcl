# Standard-cell leakage at the typical corner for the idle, partial-load and full-load activity, and the cells of
# each threshold voltage, on one database. It reads the power check's activity files and the libraries as
# scripts/power_ratios.tcl does, and is used to give the threshold stage's saving before and after that stage.
# Usage: CHECK_DB=... SPEF=... SAIF_IDLE=... SAIF_PARTIAL=... SAIF_WORKLOAD=... openroad -exit scripts/leakage_by_load.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $::env(CHECK_DB) $::env(SPEF) $::env(SAIF_IDLE) $::env(SAIF_PARTIAL) $::env(SAIF_WORKLOAD)] {
  if {![file exists $file]} { puts "FAIL leakage_by_load: $file does not exist"; exit 1 }
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(CHECK_DB)
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# Leakage of standard cells is the total's leakage column without the macro and pad groups.
proc leakage {report group} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leak total]} {
    puts "FAIL leakage_by_load: no $group line in report_power"
    exit 1
  }
  return $leak
}
foreach run {idle partial workload} {
  read_saif -scope dut $::env(SAIF_[string toupper $run])
  tee -variable report -quiet {report_power -digits 6}
  set cells [expr {[leakage $report Total] - [leakage $report Macro] - [leakage $report Pad]}]
  puts [format "leakage %-8s standard cells %.4f mW" $run [expr {$cells * 1e3}]]
}

set count [dict create SLVT 0 LVT 0 RVT 0]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr placed
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr count [dict get {SL SLVT L LVT R RVT} $flavor]
  }
}
if {$placed == 0} { puts "FAIL leakage_by_load: no placed cells"; exit 1 }
puts [format "cells SLVT %d LVT %d RVT %d of %d, SLVT share %.2f%%" [dict get $count SLVT] [dict get $count LVT] \
  [dict get $count RVT] $placed [expr {100.0 * [dict get $count SLVT] / $placed}]]
