# Reads a hand-off SDC in OpenSTA on the hand-off netlist, with the kit's
# slow Liberty and nothing else, and fails on a source command, a call of the
# sign-off helper, or any warning or error while it is read.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl

set sdc $::env(HANDOFF_SDC)
set views_dir $::env(VIEWS_DIR)

set channel [open $sdc]
set text [read $channel]
close $channel
set failed 0
foreach pattern {{^\s*source\s} at_mean_arrival mean_clock_arrival clock_arrival /opt/} {
  if {[regexp -line -- $pattern $text]} {
    puts "FAIL $sdc: matches '$pattern'"
    set failed 1
  }
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design

rename ::sta::sta_warn ::sta::sta_warn_quiet
proc ::sta::sta_warn {id message} {
  puts "FAIL STA-$id $message"
  set ::failed 1
}
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL $sdc: $message"
  set failed 1
}

set references 0
foreach line [split $text "\n"] {
  if {[string match "set_*_delay*-reference_pin*" $line]} {
    incr references
  }
}
puts "FIGURE port_delays_with_reference_pin $references"
puts "FIGURE clocks [llength [all_clocks]]"
if {$failed} {
  puts "FAIL $sdc"
  exit 1
}
puts "PASS $sdc"
