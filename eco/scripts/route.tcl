set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source $flow_dir/settings/route.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl

# routing needs no timing
read_db $output_dir/$::env(ECO_ROUTE_INPUT).odb
set block [ord::get_db_block]
set stage $::env(ECO_ROUTE_OUTPUT)

# nets that the earlier steps touched, and those of every cell beside a new
# one, whose pin access the new cell may block
set dirty {}
foreach file $::env(ECO_ROUTE_TOUCHED) {
  set channel [open $output_dir/reports/$file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty $name $net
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
set bin [expr {5 * $dbu}]
array set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      lappend bins($x,$y) $inst
    }
  }
}
set near {}
foreach inst $new_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![info exists bins($x,$y)]} {
        continue
      }
      foreach other $bins($x,$y) {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
          dict set near $other 1
        }
      }
    }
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
  write_db $output_dir/$stage.odb
  exit
}

# The incremental router takes only nets that change in its own session. A
# net that an earlier step made has no global route, so it is made again
# here: a fresh net takes its pins, type and rule, and then its name.
# Detaching and attaching pins, or moving cells in place, left every net out
# (GRT-0009: rerouting 0 nets). Nets of 1.1 keep their global routes, which
# the detailed router follows.
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental
set made 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]]} {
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

file delete {*}[glob -nocomplain $output_dir/reports/${stage}_drc.rpt*]
detailed_route -output_drc $output_dir/reports/${stage}_drc.rpt -droute_end_iter $route_end_iteration \
  -or_seed $seed -verbose 1
set violations 0
if {[file exists $output_dir/reports/${stage}_drc.rpt]} {
  set channel [open $output_dir/reports/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
check_antennas -report_file $output_dir/reports/${stage}_antennas.rpt
if {$violations} {
  write_db $output_dir/${stage}_failed.odb
  error "$violations routing violations remain, see ${stage}_drc.rpt"
}
if {![design_is_routed]} {
  write_db $output_dir/${stage}_failed.odb
  error "some nets are not routed"
}
set channel [open $output_dir/reports/${stage}_nets.txt w]
puts $channel [join [lsort [dict keys $dirty]] "\n"]
close $channel

write_db $output_dir/$stage.odb
