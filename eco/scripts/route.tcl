set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source $flow_dir/settings/route.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl
source [file dirname [file normalize [info script]]]/cell_bins.tcl

# routing needs no timing
read_db $output_dir/$::env(ECO_ROUTE_INPUT).odb
set block [ord::get_db_block]
set stage $::env(ECO_ROUTE_OUTPUT)

# nets that the earlier steps touched, and those of every cell beside a new
# one, whose pin access the new cell may block
set dirty {}
set touched {}
foreach file $::env(ECO_ROUTE_TOUCHED) {
  set channel [open $output_dir/reports/$file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty $name $net
      dict set touched $name 1
    }
  }
  close $channel
}
set new_cells {}
foreach file $::env(ECO_ROUTE_CELLS) {
  set channel [open $output_dir/reports/$file]
  foreach line [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst ne "NULL"} {
      lappend new_cells $inst
    }
  }
  close $channel
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {int(round($eco_neighbour_margin * $dbu))}]
cell_bins_build $block
set near {}
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach other [cells_meeting [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] {
    dict set near $other 1
  }
}
set neighbours [dict size $near]
foreach other [dict keys $near] {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
puts "cells beside a new one: $neighbours"

if {![dict size $dirty]} {
  puts "no net to route again"
}

# The incremental router takes only nets that change in its own session.
# Each net that an earlier step made or whose pins it changed is made again
# here, since its global route is missing or misses the new pins: a fresh net
# takes its pins, type and rule, and then its name. Detaching and attaching
# pins, or moving cells in place, left every net out (GRT-0009: rerouting 0
# nets). Nets beside new cells lose only their wires and keep 1.1's global
# routes, which the detailed router follows.
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental
set made 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $touched $name] && [llength [$net getGuides]]} {
    continue
  }
  incr made
  set fresh [odb::dbNet_create $block ${name}_eco12_new]
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}
global_route -end_incremental -allow_congestion -congestion_report_file $output_dir/reports/${stage}_congestion.rpt
puts "nets routed again: [dict size $dirty], of them made again: $made"

set channel [open $output_dir/reports/${stage}_nets.txt w]
puts $channel [join [lsort [dict keys $dirty]] "\n"]
close $channel

# the detailed router starts from this database (droute.tcl)
write_db $output_dir/${stage}_global.odb
