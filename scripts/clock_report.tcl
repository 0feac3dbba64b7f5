set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(REPORT_DB)
set insertion_limit 420.0
set skew_limit 80.0

# The check is made at SS. CLOCK_REPORT_CORNER = TT or FF gives the same
# report at that corner (kit views of the corner, the same SPEF), for the
# integration notes' arrival table; its figures carry the corner's name.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set ::env(CLOCK_REPORT_CORNER) SS
}
set corner $::env(CLOCK_REPORT_CORNER)
if {$corner ni {SS TT FF}} {
  puts "FAIL unknown corner $corner"
  exit 1
}
set suffix [expr {$corner eq "SS" ? "" : "_[string tolower $corner]"}]

# One session a mode, since each mode reads its own constraints. Without a
# mode the script runs itself once for each and passes their lines through.
if {![info exists ::env(CLOCK_REPORT_MODE)]} {
  set failed 0
  foreach mode {high low} {
    set ::env(CLOCK_REPORT_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -exit -threads 1 [info script] 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(FIGURE|FAIL|ERROR|Error|clock)} $line]} {
        puts $line
      }
    }
  }
  unset ::env(CLOCK_REPORT_MODE)
  exit $failed
}

set mode $::env(CLOCK_REPORT_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/settings/common.tcl

define_corners $corner
foreach lib [concat [kit_liberty $corner] $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $database
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $root/constraints/murten_rob_$mode.sdc
set_propagated_clock [get_clocks {mac_clk sys_clk core_clk ring_clk scan_clk}]

# Parasitics: the database's own SPEF once routed, else estimates from the
# placement with the clock wires on the tree's layer. The estimate follows
# the constraints, which mark the clock nets.
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $root/flow/settings/cts.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# sinks: register clock pins and SRAM clock pins on core_clk
set sinks {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
foreach pin [concat [all_registers -clock_pins -clock core_clk] [get_pins -of_objects $macros -filter "is_clock==1"]] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set sinks [dict values $sinks]
if {$sinks eq {}} {
  puts "FAIL no core_clk sink found in mode $mode"
  exit 1
}

set latest {}
set earliest {}
set macro_latencies {}
set listing [open [file rootname $database]_clock_$mode$suffix.txt w]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq {} || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {[get_cells -of_objects $pin] in $macros} {
    lappend macro_latencies [format "%.1f" $arrival]
  }
  puts $listing [format "%8.1f %s" $arrival [get_full_name $pin]]
}
close $listing

# arrival range by sink class
proc arrival_range {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {$values eq {}} {
    return "none"
  }
  return [format "%d pins from %.1f to %.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}
set classes {}
foreach pin $sinks {
  dict lappend classes [expr {[get_cells -of_objects $pin] in $macros ? "SRAM clock pins" : "registers"}] $pin
}
dict set classes "clock gates" [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "is_clock==1"]
set core_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  dict set core_pins [get_full_name $pin] 1
}
dict set classes "mux synchronizers" [lmap pin [all_registers -clock_pins -clock {mac_clk sys_clk}] \
  {expr {[dict exists $core_pins [get_full_name $pin]] ? [continue] : $pin}}]
# the mux output and the four root gates' outputs (clock_control)
dict set classes "mux output" [get_pins u_clock_control.u_core_mux.u_or/Y]
set root_gates {}
foreach gate {pipe desc export config} {
  set cells [get_cells -filter "ref_name=~ICG*" u_clock_control.u_${gate}_gate*]
  if {[llength $cells] != 1} {
    puts "FAIL root gate $gate: [llength $cells] ICG cells named u_clock_control.u_${gate}_gate*"
    exit 1
  }
  lappend root_gates [get_pins -of_objects $cells -filter "direction==output"]
}
dict set classes "root gate outputs" $root_gates
foreach class {"mux output" "root gate outputs" registers "SRAM clock pins" "clock gates" "mux synchronizers"} {
  puts "clock $mode $corner $class: [arrival_range [dict get $classes $class]]"
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "clock %s: %d sinks, latest %.1f ps at %s, earliest %.1f ps at %s" $mode [llength $sinks] \
  {*}$latest {*}$earliest]
puts "clock $mode: SRAM clock pins at [lsort -real $macro_latencies] ps"
puts [format "FIGURE clock_insertion_%s%s_ps %.1f" $mode $suffix $insertion]
puts [format "FIGURE clock_skew_%s%s_ps %.1f" $mode $suffix $skew]

set failed 0
if {$insertion > $insertion_limit} {
  puts [format "FAIL insertion delay %.1f ps in mode %s exceeds %.0f ps" $insertion $mode $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps in mode %s exceeds %.0f ps" $skew $mode $skew_limit]
  set failed 1
}
exit $failed
