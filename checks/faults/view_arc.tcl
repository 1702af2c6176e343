# Deliberate fault for the view timing check

# Name the view and the faulted copy
set view [expr {[info exists ::env(VIEW_VIEWS)] ? $::env(VIEW_VIEWS) : "build/handoff/ctb_port"}]/ctb_port_SS.lib
set out build/checks_fault/view_timing
set pin {beat_data[0]}
set shift 50.0
if {![file exists $view]} {
  puts "view arc fault: $view is missing"
  exit 1
}
file mkdir $out

# Find the pin's group in the view
set channel [open $view]
set text [read $channel]
close $channel
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
  puts "view arc fault: no pin $pin in $view"
  exit 1
}
set end [string first "\n    pin(" $text [expr {$start + 1}]]
if {$end < 0} {
  set end [string length $text]
}
set group [string range $text $start [expr {$end - 1}]]

# Make its clock-to-output arc 50 ps slower at every load, rising and falling
set changed 0
set faulted ""
foreach line [split $group \n] {
  if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table 1
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table 0
  }
  if {[info exists table] && $table && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    set line "$head[join $values ,]$tail"
    incr changed
  }
  append faulted $line \n
}
if {$changed != 2} {
  puts "view arc fault: changed $changed delay tables of $pin, expected the rising and the falling one"
  exit 1
}
set text "[string range $text 0 [expr {$start - 1}]][string range $faulted 0 end-1][string range $text $end end]"
set channel [open $out/ctb_port_SS.lib w]
puts -nonewline $channel $text
close $channel
puts "view arc fault: wrote $out/ctb_port_SS.lib from $view with the $pin arc $shift ps"

# Take the early view as it is
set early [file rootname $view]_early.lib
if {![file exists $early]} {
  puts "view arc fault: $early is missing"
  exit 1
}
file copy -force $early $out/ctb_port_SS_early.lib
