set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list $::env(CHECK_DB) {*}[lmap run {idle partial workload} { set ::env(SAIF_[string toupper $run]) }]] {
  if {![file exists $file]} {
    puts "FAIL clock_power_by_kind: $file does not exist"
    exit 1
  }
}

# TYPICAL CORNER
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(CHECK_DB)
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# PARTS AND KINDS
# A clock buffer counts under the nearest clock gate above it, as in scripts/power_ratios.tcl, and by the name that
# the tree stage gave it. A clock gate counts under the gate above it.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc part_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return "ahead of the gates" }
    set driver [driver_inst $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set name [$driver getName]
      if {[string match *u_root_gate* $name]} { return "root gate to unit gates" }
      if {[string match *g_slice_gate* $name]} { return "below the slice gates" }
      return "below the unit gates"
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return "elsewhere"
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return "clock gate" }
  set leaf [lindex [split [$inst getName] /] end]
  foreach {pattern kind} {delaybuf_* "tree delay" delay_extra_* "tree delay" clock_trim_* "branch trim"
    port_clock_* "port trim" sram_clock_* "SRAM tap" clock_far_* "far sink"} {
    if {[string match $pattern $leaf]} { return $kind }
  }
  return "tree"
}

set members {}
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|INV)} $master]} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set input [$inst findITerm A]
  } else {
    continue
  }
  if {[$input getNet] eq "NULL"} continue
  set key [list [part_of [$input getNet]] [kind_of $inst] [regsub {_ASAP7_75t_.*} $master {}]]
  dict lappend members $key $sta_inst
}

# POWER OF EACH GROUP
# Instance power holds the cell's internal power and the switching power of the net that it drives.
set scene [sta::cmd_scene]
set power [dict create]
foreach run {idle partial workload} {
  read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_[string toupper $run])
  dict for {key instances} $members {
    set sum 0.0
    foreach inst $instances { set sum [expr {$sum + [lindex [sta::instance_power $inst $scene] 3]}] }
    dict set power $key $run $sum
  }
}

puts [format "%-26s %-12s %-8s %6s %9s %9s %9s" part kind master cells idle partial full]
set totals {0.0 0.0 0.0}
foreach key [lsort [dict keys $members]] {
  set values [lmap run {idle partial workload} { expr {1000 * [dict get $power $key $run]} }]
  set totals [lmap total $totals value $values { expr {$total + $value} }]
  puts [format "%-26s %-12s %-8s %6d %9.4f %9.4f %9.4f" {*}$key [llength [dict get $members $key]] {*}$values]
}
puts [format "%-49s %6s %9.4f %9.4f %9.4f" "clock buffers and gates, mW" "" {*}$totals]
