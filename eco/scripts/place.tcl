set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source $flow_dir/settings/place.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl

read_db $output_dir/8_1_patch.odb
set block [ord::get_db_block]

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new_cells $inst
  }
}

# Each new cell starts at the mean of the pins that it connects to, placed
# cells at their own place and new cells at their latest estimate, so that a
# chain of new gates settles between the start cells that it joins.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set estimate {}
foreach inst $new_cells {
  set estimate($inst) {}
}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ([$net getITermCount] > $eco_place_fanout_limit && $pass < $eco_place_passes - 1)} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists estimate($neighbour)]} {
          set at $estimate($neighbour)
        } else {
          set at [centre $neighbour]
        }
        if {$at eq {}} {
          continue
        }
        set sum_x [expr {$sum_x + [lindex $at 0]}]
        set sum_y [expr {$sum_y + [lindex $at 1]}]
        incr count
      }
    }
    if {$count} {
      set estimate($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set unplaced 0
foreach inst $new_cells {
  if {$estimate($inst) eq {}} {
    incr unplaced
    continue
  }
  lassign $estimate($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
if {$unplaced} {
  error "$unplaced new cells connect to nothing placed"
}

# Fillers give way, and every start cell is locked while the global placer
# spreads the new ones from their estimates to 1.1's placement density, and
# the legalizer puts them into free sites. Legalized straight from the
# estimates, the new cone packed into a blob: its densest 5 um bins held 94%
# cell area (1.1's densest hold 85%), and global routing of its nets was
# still in rip-up and reroute after 55 minutes. Spread first, its densest bins
# held 77%, and the design's wire length fell from 451,754 to 413,618 um.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists estimate($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before {}
foreach inst $new_cells {
  lappend before [$inst getLocation]
}
global_placement -skip_initial_place -density $place_density
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $output_dir/reports/8_2_place_legality.rpt

# displacement from the estimates
set total 0.0
set worst 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $new_cells at $before {
  lassign [$inst getLocation] x y
  set moved [expr {double(abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])) / $dbu}]
  set total [expr {$total + $moved}]
  set worst [expr {max($worst, $moved)}]
}
puts [format "new cells placed: %d, legalization moved them %.1f um on average, %.1f um at most" \
  [llength $new_cells] [expr {$total / max(1, [llength $new_cells])}] $worst]

write_db $output_dir/8_2_place.odb
