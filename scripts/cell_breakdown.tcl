# Counts the placed cells of a database by where they come from, for the size plan.
# Usage: CHECK_DB=build/flow/final.odb openroad -exit -no_init -no_splash scripts/cell_breakdown.tcl
#
# Placed cells are every standard cell but taps and fill (fill and decap), the count that the sign-off size figure
# placed_cells gives. The origin is read from the instance names that the tools give the cells they add, matched
# whole so that no register of the RTL is taken for one: hold<n>, hold_buffer_<n> and eco_hold_<n> from hold repair;
# clkbuf_*, clkload<n> and delaybuf_* (also inside a hierarchical name) from the clock tree; clock_far_<n>,
# clock_trim_<n>, delay_extra_<n>, port_clock_<n> and sram_clock_<n> from the clock stage's own steps; input<n>,
# output<n>, wire<n>, load_slew<n>, rebuffer<n>, split<n>, max_length<n> and clone<n> from design and timing repair,
# also inside a hierarchical name; scan_in_buffer_<n> and scan_out_buffer_<n> from scan stitching. Every other cell
# came from synthesis.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set kinds {synthesis_logic synthesis_flop synthesis_clock_gate hold_buffer repair_buffer clock_tree scan_buffer tap
  fill macro}
foreach kind $kinds { set count($kind) 0 }
foreach kind {input output wire load_slew rebuffer split max_length clone} { set repair($kind) 0 }

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $cell]} {
    set kind fill
  } elseif {[string match TAPCELL* $cell]} {
    set kind tap
  } elseif {[regexp {(^|/)(hold\d+|hold_buffer_\d+|eco_hold_\d+)$} $name]} {
    set kind hold_buffer
  } elseif {[regexp {(^|/)(clkbuf_|delaybuf_)} $name]
            || [regexp {^(clkload|clock_far_|clock_trim_|delay_extra_|port_clock_|sram_clock_)\d+$} $name]} {
    set kind clock_tree
  } elseif {[regexp {^scan_(in|out)_buffer_\d+$} $name]} {
    set kind scan_buffer
  } elseif {[regexp {(^|/)(input|output|wire|load_slew|rebuffer|split|max_length|clone)\d+$} $name -> - prefix]} {
    set kind repair_buffer
    incr repair($prefix)
  } elseif {[string match ICG* $cell]} {
    set kind synthesis_clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    set kind synthesis_flop
  } else {
    set kind synthesis_logic
  }
  incr count($kind)
}

set placed 0
foreach kind $kinds {
  if {$kind in {tap fill macro}} continue
  incr placed $count($kind)
}
foreach kind $kinds {
  puts [format "%-22s %8d" $kind $count($kind)]
}
puts [format "%-22s %8s" "repair by prefix" [join [lmap k [array names repair] {format "%s %d" $k $repair($k)}] ", "]]
puts [format "%-22s %8d" placed_cells $placed]
if {$placed == 0} { error "no placed cells in $::env(CHECK_DB)" }
