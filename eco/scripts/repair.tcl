set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source $flow_dir/settings/cts.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl
source [file dirname [file normalize [info script]]]/cell_bins.tcl

set stage $::env(ECO_REPAIR_OUTPUT)
set input_db $output_dir/$::env(ECO_REPAIR_INPUT).odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/hold_fix.tcl
set block [ord::get_db_block]

# new cells are placed in the room that the filler cells leave
remove_fillers

# Before routing the repair works on placement estimates, which the
# resizer uses for every net that it judges. 1.1's SPEF read over them left
# each net that the SPEF lacks without wire (the new cone's nets read 0 fF,
# and 669 pins over the slew limit went unseen in r31's first round).
# Estimates of 1.1's routed nets, its clock nets among them, differ from
# their extraction, so hold is repaired only in the round after routing
# (ECO_REPAIR_ROUTED = 1), where the ECO's own extraction serves every net
# and the repair's new nets read only their pins.
proc eco_parasitics {} {
  if {$::env(ECO_REPAIR_ROUTED)} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_REPAIR_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
eco_parasitics
set ::clock_tree_built 1
read_constraints $sdc_file
set report $output_dir/reports/$stage.rpt
file delete $report
report_slack placed $report

# Only new cells and the nets that the patch touched may change, so that no
# start cell is resized or moved and the clock tree stays as it is.
set free_nets {}
foreach file $::env(ECO_REPAIR_TOUCHED) {
  set channel [open $output_dir/reports/$file]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set free_nets $name 1
  }
  close $channel
}
set new_cells {}
foreach file $::env(ECO_REPAIR_CELLS) {
  set channel [open $output_dir/reports/$file]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set new_cells [lindex $line 0] 1
  }
  close $channel
}
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    lappend start_cells $inst
  }
}
set fixed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
    lappend fixed_nets [$net getName]
  }
}
puts "nets held for setup: [llength $fixed_nets], nets free: [dict size $free_nets]"

# Slew and capacitance are repaired on every net, since a net of 1.1 that
# feeds new cells may be over the limit too. Holding the start cells here
# stopped the repair (RSZ-3006: no buffer goes before a held cell's pin);
# a start cell that it resizes is taken back below.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $repair_dont_use
repair_design -verbose
# setup on the nets that the ECO touched, with the delay cells kept for hold
foreach name $fixed_nets {
  [$block findNet $name] setDoNotTouch 1
}
repair_timing -setup -setup_margin $eco_repair_setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -max_passes $eco_repair_passes -verbose
# Hold is repaired wherever it misses, also on a held net: 1.1's scan links
# read under the margin here, and the repair stops on a held net (RSZ-3017).
foreach name $fixed_nets {
  [$block findNet $name] setDoNotTouch 0
}
if {$::env(ECO_REPAIR_ROUTED)} {
  unset_dont_use $hold_cells
  set hold_cells_inserted [bulk_hold_fix $eco_repair_hold_margin 1 $eco_max_displacement eco12_${stage}_hold 0]
  puts "hold delay cells: $hold_cells_inserted"
}

# A start cell must not move. A change of flavour keeps its outline and
# pins; another size is kept only where its new outline fits in place
# without touching any other cell, and is taken back elsewhere. The nets of
# each resized cell are routed again.
cell_bins_build $block
proc fits_in_place {inst} {
  set box [$inst getBBox]
  foreach other [cells_meeting [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1] {
    if {$other ne $inst} {
      return 0
    }
  }
  set core [$::block getCoreArea]
  return [expr {[$box xMax] <= [$core xMax]}]
}
set reverted 0
set swapped 0
set resized {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  set old_name [dict get $before [$inst getName]]
  set new_name [[$inst getMaster] getName]
  if {$new_name eq $old_name} {
    continue
  }
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $new_name {}] eq [regsub {_ASAP7_75t_(SL|L|R)$} $old_name {}]} {
    incr swapped
  } elseif {[dict exists $new_cells [$inst getName]] || [fits_in_place $inst]} {
    lappend resized $inst
  } else {
    $inst swapMaster [[ord::get_db] findMaster $old_name]
    incr reverted
  }
}
puts "cells swapped in flavour: $swapped, resized: [llength $resized], start cells resized and taken back: $reverted"

# The ECO's cells, resized ones among them, are legalized with every start
# cell locked.
set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set changed [concat $added $resized]
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $output_dir/reports/${stage}_legality.rpt
puts "cells added or resized by the repair: [llength $changed]"

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set channel [open $output_dir/reports/touched_$stage.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
# new cells, and resized ones apart, since those stay start cells
foreach {file list} [list cells_$stage.txt $added resized_$stage.txt $resized] {
  set channel [open $output_dir/reports/$file w]
  foreach inst $list {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
  close $channel
}

eco_parasitics
report_slack repaired $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report

write_db $output_dir/$stage.odb
