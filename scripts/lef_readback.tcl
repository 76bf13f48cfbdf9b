set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set check_dir $flow_dir/handoff_checks
set abstract $flow_dir/handoff/snowdon_mcs.lef
set pin_order $flow_dir/handoff/pin_order.txt
set def $flow_dir/final.def
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

proc stop {message} {
  puts "FAIL lef_readback: $message"
  exit 1
}

proc microns {values} {
  return [lmap value $values { format %.3f [expr {$value / double($::dbu)}] }]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

foreach file [list $abstract $pin_order $def] {
  if {![file readable $file]} { stop "missing $file" }
}

# FAULTY COPIES
if {[info exists ::env(LEF_BREAK)]} {
  file mkdir $check_dir/bad
  if {$::env(LEF_BREAK) eq "pin_order"} {
    set lines [split [read_text $pin_order] "\n"]
    set index [lsearch -regexp $lines {^south\s+desc_data\[0\]\s}]
    if {$index < 0} { stop "$pin_order has no desc_data\[0\]" }
    lassign [lindex $lines $index] edge name layer x y
    lset lines $index [format "%-6s %-20s %-5s %10.3f %10.3f" $edge $name $layer [expr {$x + 0.001}] $y]
    set pin_order $check_dir/bad/pin_order_moved.txt
    write_text $pin_order [join $lines "\n"]
    puts "desc_data\[0\] moved east by 0.001 um in $pin_order"
  } else {
    set text [read_text $abstract]
    set start [string first "  PIN desc_data\[0\]\n" $text]
    set layer [string first "LAYER M7 ;" $text $start]
    set text [string replace $text $layer [expr {$layer + 9}] "LAYER M5 ;"]
    set abstract $check_dir/bad/snowdon_mcs_layer.lef
    write_text $abstract $text
    puts "desc_data\[0\] put on M5 in $abstract"
  }
}

# ABSTRACT
# The reader skips what it can't parse with a message, so any message from it fails the check, and the pins
# it made are counted against the PIN statements of the text.
read_lef $platform/lef/asap7_tech_1x_201209.lef
tee -variable lef_log [list read_lef $abstract]
if {[regexp -line {^\[(WARNING|ERROR) \S+\].*$} $lef_log message]} { stop "$abstract: $message" }
set master [[ord::get_db] findMaster snowdon_mcs]
if {$master eq "NULL"} { stop "$abstract has no macro snowdon_mcs" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set text_pins [regexp -all -line {^\s*PIN\s+\S+\s*$} [read_text $abstract]]
set read_pins [llength [$master getMTerms]]
if {$text_pins != $read_pins} { stop "$abstract has $text_pins PIN statements, $read_pins pins were read" }

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] $boxes
}
puts "abstract: macro [$master getName], [dict size $lef_pins] signal pins, supply pins [join $supplies {, }]"

# PIN ORDER
set order {}
set lines [split [string trimright [read_text $pin_order] "\n"] "\n"]
if {![regexp {^edge\s+pin\s+layer\s+x_um\s+y_um\s*$} [lindex $lines 0]]} { stop "$pin_order: unexpected header" }
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {![regexp {^(south|west)\s+(\S+)\s+(M\d+)\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})\s*$} $line -> edge name layer x y]} {
    stop "$pin_order line $number not understood: $line"
  }
  if {[dict exists $order $name]} { stop "$pin_order lists $name twice" }
  dict set order $name [list $layer $x $y]
}

# Centres are compared in database units. The list gives them to 0.001 um, which is one unit here, so the limit
# is half a unit: a pin moved by one unit fails.
set mismatches {}
foreach name [dict keys $order] {
  lassign [dict get $order $name] layer x y
  if {![dict exists $lef_pins $name]} {
    lappend mismatches "$name not in the LEF"
    continue
  }
  set boxes [dict get $lef_pins $name]
  if {[llength $boxes] != 1} {
    lappend mismatches "$name has [llength $boxes] shapes in the LEF"
    continue
  }
  lassign [lindex $boxes 0] lef_layer x_min y_min x_max y_max
  set dx [expr {$x * $dbu - ($x_min + $x_max) / 2.0}]
  set dy [expr {$y * $dbu - ($y_min + $y_max) / 2.0}]
  if {$lef_layer ne $layer || abs($dx) > 0.5 || abs($dy) > 0.5} {
    lappend mismatches [format "%s list %s (%.3f, %.3f) um, LEF %s (%.4f, %.4f) um" $name $layer $x $y $lef_layer \
      [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
  }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $order $name]} { lappend extra $name }
}
result pin_order [expr {![llength $mismatches] && ![llength $extra]}] \
  "[dict size $order] listed pins against [dict size $lef_pins] LEF signal pins, [llength $mismatches] differ,\
  [llength $extra] LEF pins not listed"
foreach item [lrange [concat $mismatches [lmap name $extra { string cat "$name only in the LEF" }]] 0 9] {
  puts "     $item"
}

# FINAL DEF
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]

set size [list [$master getWidth] [$master getHeight]]
set origin [$master getOrigin]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
result size [expr {$size eq [list [$die dx] [$die dy]] && $origin eq {0 0} && [lrange $outline 0 1] eq {0 0}}] \
  "macro [join [microns $size] { x }] um with origin [microns $origin], DEF die [microns $outline] um"

# LEF pins against DEF pins, from the die's origin
set def_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set def_pins [$bterm getName] [lsort $boxes]
}
set differ {}
foreach name [lsort -unique [concat [dict keys $def_pins] [dict keys $lef_pins]]] {
  if {![dict exists $def_pins $name]} {
    lappend differ "$name not in the DEF"
  } elseif {![dict exists $lef_pins $name]} {
    lappend differ "$name not in the LEF"
  } elseif {[dict get $def_pins $name] ne [lsort [dict get $lef_pins $name]]} {
    lappend differ "$name DEF [dict get $def_pins $name], LEF [dict get $lef_pins $name]"
  }
}
result def_pins [expr {![llength $differ]}] \
  "[dict size $def_pins] DEF pins against [dict size $lef_pins] LEF signal pins, [llength $differ] differ in layer or box"
foreach item [lrange $differ 0 9] { puts "     $item" }

# OBSTRUCTIONS
set extents {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $extents $layer]} {
    lassign [dict get $extents $layer] x_min y_min x_max y_max
    set corners [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  }
  dict set extents $layer $corners
}

# Every obstruction layer must cover the span of the DEF's shapes.
set shapes [$block getBBox]
set span [list [$shapes xMin] [$shapes yMin] [$shapes xMax] [$shapes yMax]]
set short {}
dict for {layer corners} $extents {
  lassign $corners x_min y_min x_max y_max
  if {$x_min > [$shapes xMin] || $y_min > [$shapes yMin] || $x_max < [$shapes xMax] || $y_max < [$shapes yMax]} {
    lappend short $layer
  }
}
result obstructions [expr {[dict size $extents] && ![llength $short]}] \
  "[llength [$master getObstructions]] boxes on [dict size $extents] layers: [join [dict keys $extents] {, }]"
dict for {layer corners} $extents {
  puts [format "     %-6s %s um%s" $layer [microns $corners] [expr {$layer in $short ? ", short of the DEF's shapes" : ""}]]
}
puts "     DEF shapes span [microns $span] um, die [microns $outline] um"

if {$failures} {
  puts "FAIL lef_readback: $failures of 4 checks failed"
  exit 1
}
puts "PASS lef_readback: size, pin order, DEF pins and obstructions agree"
