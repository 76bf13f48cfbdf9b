source flow/setup.tcl
source flow/pin_order.tcl

# NETLIST
read_technology
read_verilog $flow_dir/1_synth.v
link_design snowdon_mcs
read_timing
check_constraints floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set netlist $flow_dir/1_synth.v

# SCAN NETLIST AREA
# Every flop that the scan stage swaps is counted at the size of its scan flop.
set exempt [scan_exempt_flops $block $netlist]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![dict exists $exempt [$inst getName]]} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die and core are the outline frozen with the RTL, placed as the fixed figures that the configuration gives,
# so that a later netlist, an ECO patch or a tool update cannot move an outline that the top has placed. How they
# were derived from the netlist's area, the aspect and the margins is in the specification's Floorplan section. The
# present netlist's starting utilization in this outline is reported below and judged by the own outline check.
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
lassign $::env(FLOORPLAN_DIE) die_x0 die_y0 die_width die_height
lassign $::env(FLOORPLAN_CORE) core_x0 core_y0 core_x1 core_y1
if {$die_x0 != 0 || $die_y0 != 0} { error "the die must start at the origin: $::env(FLOORPLAN_DIE)" }
proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}
foreach {value step what} [list $core_x0 $site_width "core west edge" $core_x1 $site_width "core east edge" \
  $core_y0 $row_height "core south edge" $core_y1 $row_height "core north edge"] {
  if {![on_grid $value $step]} { error "$what at $value um is not on the $step um grid" }
}
if {$core_x0 <= 0 || $core_y0 <= 0 || $core_x1 >= $die_width || $core_y1 >= $die_height} {
  error "the core $::env(FLOORPLAN_CORE) does not lie inside the die $::env(FLOORPLAN_DIE)"
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

odb::dbDoubleProperty_create $block scan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block macro_area_um2 $macro_area

# MACRO ROW
# The SRAMs sit in the north row in port order, in four groups above their four ports: descriptor SRAM of pair 2g,
# residue SRAM of group g, descriptor SRAM of pair 2g+1. Every fakeram pin is on the macro's left edge in R0, so
# pair 2g is mirrored to face the residue SRAM across channel A, and pair 2g+1 faces channel B behind it.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {queue_pair\D*?(\d+)} $name -> pair]} {
    dict set descriptor_sram $pair $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {residue_store\D*?(\d+)} $name -> group]} {
    dict set residue_sram $group $inst
  }
}
if {[dict size $descriptor_sram] != 8 || [dict size $residue_sram] != 4} {
  error "expected 8 descriptor and 4 residue SRAMs, found [dict size $descriptor_sram] and [dict size $residue_sram]"
}

set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set group_width [expr {$core_width / 4}]
set descriptor_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
set residue_width [expr {double([[$db findMaster fakeregfile_64x64] getWidth]) / $dbu}]
set free [expr {$group_width - 2 * $descriptor_width - $residue_width}]
if {$free < 2 * $channel} {
  error "a macro group leaves [format %.1f $free] um for two channels of $channel um"
}
set channel_width [expr {max($channel, $free / 3)}]
set outer [expr {($free - 2 * $channel_width) / 2}]

# A macro's bottom edge sits on a multiple of the M4 pitch, so its M4 pins are on track, and its top edge is as
# close under the core's top edge as that allows.
proc row_y {height} {
  global core_y1
  set pitch 0.048
  return [expr {floor(($core_y1 - $height) / $pitch) * $pitch}]
}

proc place_sram {inst x orientation} {
  global core_x0 site_width dbu
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x [row_y $height]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

for {set group 0} {$group < 4} {incr group} {
  set x [expr {$core_x0 + $group * $group_width + $outer}]
  place_sram [dict get $descriptor_sram [expr {2 * $group}]] $x MY
  set x [expr {$x + $descriptor_width + $channel_width}]
  place_sram [dict get $residue_sram $group] $x R0
  set x [expr {$x + $residue_width + $channel_width}]
  place_sram [dict get $descriptor_sram [expr {2 * $group + 1}]] $x R0
}

# HALOS
# Rows stop one halo short of every macro, and a hard blockage keeps the global placer out of the same ring.
set halo_dbu [expr {int(round($halo * $dbu))}]
foreach inst [concat [dict values $descriptor_sram] [dict values $residue_sram]] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# SOUTH PINS
# Each port owns one sixteenth of the core width, above which its slice sits. Its 106 pins are spread evenly and
# alternate between M5 and M7, each on a track of its layer.
set layers $::env(SOUTH_PIN_LAYERS)
set pin_length 0.3
set port_width [expr {$core_width / 16}]
set index 0
for {set port 0} {$port < 16} {incr port} {
  set pins [port_pins $port]
  set step [expr {$port_width / [llength $pins]}]
  set position 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set grid [[$db getTech] findLayer $layer]
    set pitch [expr {double([$grid getPitch]) / $dbu}]
    set width [expr {double([$grid getWidth]) / $dbu}]
    set offset [expr {$layer eq "M5" ? 0.012 : 0.016}]
    set x [expr {$core_x0 + $port * $port_width + ($position + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $width $pin_length] -placed_status
    incr position
    incr index
  }
}

# WEST PINS
# Chain i enters and leaves at the height of its band of flops (bands are cut by height at stitching). The
# register port, clocks, resets, scan controls and the register chain 31 sit together in the middle of the logic
# height. All west pins are then spread evenly in that order and alternate between M4 and M6.
set logic_top [row_y [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]]
set logic_height [expr {$logic_top - $core_y0}]
set targets {}
for {set chain 0} {$chain < 31} {incr chain} {
  set y [expr {$core_y0 + ($chain + 0.5) * $logic_height / 31}]
  lappend targets [list $y "scan_in\[$chain\]"] [list [expr {$y + 0.001}] "scan_out\[$chain\]"]
}
set cluster {clk rst_n scan_en test_mode clk_reg rst_reg_n reg_req reg_we}
for {set bit 0} {$bit < 12} {incr bit} { lappend cluster "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend cluster "reg_wdata\[$bit\]" }
lappend cluster reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend cluster "reg_rdata\[$bit\]" }
lappend cluster "scan_in\[31\]" "scan_out\[31\]"
set middle [expr {$core_y0 + $logic_height / 2}]
foreach pin $cluster {
  lappend targets [list [expr {$middle + 0.0001 * [llength $targets]}] $pin]
}
set west [lsort -real -index 0 $targets]

set layers $::env(WEST_PIN_LAYERS)
set step [expr {$logic_height / [llength $west]}]
set index 0
foreach entry $west {
  set pin [lindex $entry 1]
  set layer [lindex $layers [expr {$index % 2}]]
  set grid [[$db getTech] findLayer $layer]
  set pitch [expr {double([$grid getPitch]) / $dbu}]
  set width [expr {double([$grid getWidth]) / $dbu}]
  set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
  set y [expr {$core_y0 + ($index + 0.5) * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $width] -placed_status
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: [lrange $unplaced 0 9]" }

# REPORT
set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "scan netlist cell area   %10.1f um2" $cell_area]
puts $report [format "macro area               %10.1f um2" $macro_area]
puts $report [format "die                      %10.3f x %.3f um (%.4f:1)" $die_width $die_height \
  [expr {$die_width / $die_height}]]
puts $report [format "core                     %10.3f x %.3f um = %.1f um2" $core_width $core_height \
  [expr {$core_width * $core_height}]]
puts $report [format "starting utilization     %10.2f %%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "macro channels           %10.2f um, outer margins %.2f um" $channel_width $outer]
foreach inst [concat [dict values $descriptor_sram] [dict values $residue_sram]] {
  set box [$inst getBBox]
  puts $report [format "%-60s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [exec cat $flow_dir/reports/floorplan.txt]

save_stage 2_floorplan.odb
