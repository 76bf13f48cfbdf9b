set corner $::env(ARCS_CORNER)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set check_dir $flow_dir/handoff_checks
set model_sdc $flow_dir/handoff/func_model_$corner.sdc
set netlist_figures $check_dir/arcs_${corner}_netlist.txt

# port, arc, related clock
set arcs {
  {desc_data[0] setup clk}
  {desc_data[0] hold clk}
  {grant_valid[0] clock_to_output clk}
  {xbar_sel[0] clock_to_output clk}
  {reg_wdata[0] setup clk_reg}
  {reg_wdata[0] hold clk_reg}
  {reg_rdata[0] clock_to_output clk_reg}
  {reg_ack clock_to_output clk_reg}
}

proc fail {message} {
  puts "FAIL handoff_arcs $::corner: $message"
  exit 1
}

proc require {files} {
  foreach file $files {
    if {![file readable $file]} { fail "missing $file" }
  }
}

# NETLIST
if {$::env(ARCS_VIEW) eq "netlist"} {
  require [list $flow_dir/final.v $flow_dir/final.spef $model_sdc]
  set corners [list $corner]
  source flow/setup.tcl
  read_technology
  read_verilog $flow_dir/final.v
  link_design snowdon_mcs
  set ::clock_tree_built 1
  tee -variable sdc_log [list read_sdc $model_sdc]
  if {[regexp -line {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $sdc_log unmatched]} {
    fail "$model_sdc: $unmatched"
  }
  source $platform/setRC.tcl
  read_spef $flow_dir/final.spef

  # A check figure is the worst over capture flops, each measured from the port's own arrival, as the model
  # writer does. Ends at output ports are skipped, because the model is written without port delays.
  proc netlist_figure {port kind clock edge} {
    if {[llength [get_ports -quiet $port]] != 1} { fail "netlist has no port $port" }
    if {$kind eq "clock_to_output"} {
      set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
      if {[llength $ends] != 1} { fail "no path from $clock to $port" }
      set end [lindex $ends 0]
      return [list [expr {[$end data_arrival_time] * 1e12}] [get_full_name [[[$end path] start_path] pin]]]
    }
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set worst {}
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
        -group_path_count 10000 -endpoint_path_count 1] {
      if {![$end is_check]} continue
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set latency [$end target_clk_delay]
      set figure [expr {1e12 * ($kind eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin])}]
      if {![llength $worst] || $figure > [lindex $worst 0]} { set worst [list $figure [get_full_name [$end pin]]] }
    }
    if {![llength $worst]} { fail "no $kind check from $port to $clock" }
    return $worst
  }

  proc measure_all {} {
    set figures {}
    foreach arc $::arcs {
      foreach edge {rise fall} {
        if {[catch {netlist_figure {*}$arc $edge} figure]} { fail "[lindex $arc 0] $edge: $figure" }
        lappend figures $figure
      }
    }
    return $figures
  }

  # The model writer sets the SDC's derates aside, so the compared figure is taken without them. The figure with
  # them is kept beside it to show what the model's checks leave out.
  set with_derates [measure_all]
  unset_timing_derate
  set without_derates [measure_all]

  set channel [open $netlist_figures.tmp w]
  set index 0
  foreach arc $arcs {
    foreach edge {rise fall} {
      lassign [lindex $without_derates $index] figure point
      puts $channel [list {*}$arc $edge $figure [lindex $with_derates $index 0] $point]
      incr index
    }
  }
  close $channel
  file rename -force $netlist_figures.tmp $netlist_figures
  puts "netlist figures written to $netlist_figures"
  exit 0
}

# MODEL
set liberty $flow_dir/handoff/snowdon_mcs_$corner.lib
set abstract $flow_dir/handoff/snowdon_mcs.lef
set table $check_dir/arcs_$corner.txt
require [list $liberty $abstract $model_sdc $netlist_figures $flow_dir/final.v]

# Faulty copy for the bad-input run
if {[info exists ::env(ARCS_BREAK)]} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  if {$::env(ARCS_BREAK) eq "remove"} {
    set pin [string first {pin("desc_data[0]")} $text]
    set setup [string first "timing_type : setup_rising;" $text $pin]
    set group_start [string last "timing() \{" $text $setup]
    set group_end [string first "\n      \}" $text $setup]
    set text [string replace $text $group_start [expr {$group_end + 7}] ""]
    puts "setup arc of desc_data\[0\] removed"
  } elseif {$::env(ARCS_BREAK) eq "scale"} {
    set pin [string first {pin("grant_valid[0]")} $text]
    set values_start [expr {[string first {values("} $text [string first cell_rise $text $pin]] + 8}]
    set values_end [expr {[string first {"} $text $values_start] - 1}]
    set scaled {}
    foreach value [split [string range $text $values_start $values_end] ,] {
      lappend scaled [format %.5f [expr {1.05 * $value}]]
    }
    set text [string replace $text $values_start $values_end [join $scaled ,]]
    puts "clock-to-output rise of grant_valid\[0\] scaled by 1.05"
  } else {
    fail "unknown ARCS_BREAK $::env(ARCS_BREAK)"
  }
  file mkdir $check_dir/bad
  set liberty $check_dir/bad/snowdon_mcs_${corner}_$::env(ARCS_BREAK).lib
  set channel [open $liberty w]
  puts -nonewline $channel $text
  close $channel
  set table $check_dir/bad/arcs_${corner}_$::env(ARCS_BREAK).txt
}

# Wrapper around the model
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
read_liberty $liberty
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# The wrapper has the netlist's ports, so the model SDC finds every port it names. The SDC's internal pins
# are not found here, which only touches the reset bounds.
set ports {}
set declarations {}
set channel [open $flow_dir/final.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range $name;"
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
set connections {}
foreach port $ports { lappend connections ".$port\($port\)" }
set wrapper $check_dir/model_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module model_wrapper ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  snowdon_mcs model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design model_wrapper
set ::clock_tree_built 1
read_sdc $model_sdc

# Liberty arcs as STA evaluates them at the wrapper's load, which is the SDC's set_load plus the model pin's own
# capacitance. The check arcs are scalar.
proc model_figure {port kind clock edge} {
  if {[llength [get_pins -quiet model/$port]] != 1} { fail "model has no pin $port" }
  set role [dict get {setup setup hold hold clock_to_output "Reg Clk to Q"} $kind]
  set found {}
  foreach timing_edge [get_timing_edges -from model/$clock -to model/$port] {
    if {[$timing_edge role] ne $role} continue
    if {[[lindex [$timing_edge timing_arcs] 0] from_edge_name] ne "rise"} continue
    lappend found [get_property $timing_edge delay_max_$edge]
  }
  if {[llength $found] != 1 || ![string is double -strict [lindex $found 0]]} {
    fail "model has no $kind arc from $clock to $port ($edge)"
  }
  return [lindex $found 0]
}

# Netlist figures of this corner
set netlist {}
set channel [open $netlist_figures]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 7} { fail "unreadable line in $netlist_figures: $line" }
  lassign $line port kind clock edge nominal derated point
  dict set netlist "$port $kind $edge $clock" [list $nominal $derated $point]
}
close $channel

# TABLE
set header {}
lappend header "snowdon_mcs $corner corner: Liberty model against the routed netlist, in ps"
lappend header "model    arc of snowdon_mcs_$corner.lib related to the rising clock, as STA evaluates it in a wrapper"
lappend header "         under func_model_$corner.sdc: checks are scalar, outputs are read at load_fF (set_load plus"
lappend header "         the model pin's capacitance), and the port slew is 0 since that SDC has no driving cell"
lappend header "netlist  final.v with final.spef under the same SDC and propagated clocks, the derates set aside as the"
lappend header "         model writer does. Times count from the clock's edge at its port and include the clock tree."
lappend header "         setup = data arrival at the capture flop from the port - clock arrival at it + setup time"
lappend header "         hold = clock arrival at the capture flop - data arrival from the port + hold time"
lappend header "         clock_to_output = latest arrival at the port after a rising clock edge"
lappend header "         Checks are the worst over capture flops; point is that flop's pin or the launching flop's output."
lappend header "diff     model - netlist, and in percent of the netlist figure; * marks beyond 2% or 2 ps"
lappend header "derated  the netlist figure with the SDC's 0.95 and 1.05 derates, for reference only"
lappend header ""
lappend header [format "%-16s %-15s %-4s %-7s %9s %9s %8s %8s %1s %9s %7s  %s" port arc edge clock model netlist \
  diff diff% "" derated load_fF point]

set rows {}
set marked 0
set failed {}
foreach arc $arcs {
  lassign $arc port kind clock
  foreach edge {rise fall} {
    set model [model_figure $port $kind $clock $edge]
    set key "$port $kind $edge $clock"
    if {![dict exists $netlist $key]} { fail "no netlist figure for $key in $netlist_figures" }
    lassign [dict get $netlist $key] nominal derated point
    set diff [expr {$model - $nominal}]
    set percent [expr {100.0 * $diff / max(abs($nominal), 1e-3)}]
    set beyond_either [expr {abs($diff) > 2.0 || abs($percent) > 2.0}]
    set beyond_both [expr {abs($diff) > 2.0 && abs($percent) > 2.0}]
    if {$beyond_either} { incr marked }
    if {$beyond_both} { lappend failed "$port $kind $edge" }
    set load -
    if {$kind eq "clock_to_output"} {
      set load [format %.2f [expr {1e15 * [[get_nets $port] capacitance [sta::cmd_scene] max]}]]
    }
    lappend rows [format "%-16s %-15s %-4s %-7s %9.2f %9.2f %8.2f %8.2f %1s %9.2f %7s  %s" $port $kind $edge \
      $clock $model $nominal $diff $percent [expr {$beyond_either ? "*" : ""}] $derated $load $point]
  }
}

set channel [open $table w]
puts $channel [join [concat $header $rows] "\n"]
close $channel
puts [join [concat $header $rows] "\n"]

# A row beyond both limits fails the check, because the views then disagree by more than a rounding or wire effect.
if {[llength $failed]} {
  fail "[llength $failed] rows beyond both 2% and 2 ps: [join $failed {, }]"
}
puts "PASS handoff_arcs $corner: [llength $rows] arcs read from both views, $marked beyond 2% or 2 ps, table in $table"
