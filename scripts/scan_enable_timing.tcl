# Fails unless mode shift times scan_en into the SE pins of the scan flops that the clk port drives directly, for
# setup and for hold.
source flow/setup.tcl
set sdc_file $::env(SHIFT_SDC)

read_db $::env(CHECK_DB)
read_timing

# UNGATED SCAN FLOPS
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in this mode it clocks only the
# flops on the clock ports' own nets. Sign-off times the flops behind the gates. The clk_reg chain's SE pins are
# held at 1 in this mode.
set block [ord::get_db_block]
set port_nets [list [[$block findBTerm clk] getNet]]
set scan_pins {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {[[$inst findITerm CLK] getNet] in $port_nets} { lappend scan_pins "[$inst getName]/SE" }
}
set ungated [llength $scan_pins]
puts "$flops scan flops, $ungated on the clk port's net"
if {$ungated == 0} { error "no scan flop on the clk port's net in $::env(CHECK_DB)" }

# TIMED SE PINS
set failures 0
foreach delay {max min} {
  set timed 0
  set worst ""
  foreach pin $scan_pins {
    set slack [get_property [get_pins $pin] slack_$delay]
    if {$slack > 1e20} continue
    incr timed
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set passed [expr {$timed == $ungated}]
  if {!$passed} { incr failures }
  puts [format "%s scan_en %s: %d of %d SE pins timed, worst slack %s" [expr {$passed ? "PASS" : "FAIL"}] $delay \
          $timed $ungated [expr {$worst eq "" ? "none" : $worst}]]
}

# CLK_REG CHAIN
set held [llength [get_pins -quiet $register_scan_enables]]
puts "$held SE pins of the clk_reg chain held at 1"

if {$failures} { error "$failures checks of scan_en timing failed" }
