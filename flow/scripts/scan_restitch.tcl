# Orders each scan chain by clock leaf once the tree is built. The chains
# were stitched by location before the tree existed, so most neighbours in a
# chain sat under different branches, and hold repair then spent a delay cell
# on nearly every such link. Each chain keeps its flops, its two first and two
# last places and so its length, parity and ends; its middle is grouped by
# leaf net.

proc chain_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    set input [[$driver getInst] findITerm CLK]
  }
  if {$input eq "NULL"} {
    return $net
  }
  return [$input getNet]
}

proc nearest_distance {flops x y} {
  set best {}
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc chain_wire {flops} {
  set wire 0
  set previous {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$previous ne {}} {
      incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return $wire
}

set restitch_report [open $output_dir/reports/scan_restitch.txt w]
puts $restitch_report [format "%-5s %6s %12s %12s %10s %10s" chain length leaves_before leaves_after wire_before wire_after]
set chain 0
set links_before 0
set links_after 0
set wire_before 0
set wire_after 0
set removed_buffers 0
set parent_changes 0
while {[set scan_out [$block findBTerm scan_out\[$chain\]]] ne "NULL"} {
  # trace from scan_out back to scan_in
  set flops {}
  set net [[[[$scan_out getNet] getFirstOutput] getInst] findITerm A]
  set net [$net getNet]
  while {1} {
    lassign [chain_source $net] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} {
        error "scan_out\[$chain\] leads back to $object"
      }
      break
    }
    if {$kind ne "flop"} {
      error "chain $chain passes through [expr {$kind eq {} ? {an undriven net} : [$object getName]}]"
    }
    set flops [linsert $flops 0 $object]
    set net [[$object findITerm SI] getNet]
  }
  if {[llength $flops] < 6} {
    error "chain $chain has only [llength $flops] flops"
  }

  # group the middle by leaf
  set head [lrange $flops 0 1]
  set tail [lrange $flops end-1 end]
  set groups {}
  foreach inst [lrange $flops 2 end-2] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }

  # Groups follow each other nearest first, from the end of the head, with a
  # penalty for a change of parent net. Within a group, each flop is followed
  # by the nearest one left.
  lassign [[lindex $head end] getLocation] at_x at_y
  set at_parent {}
  set ordered {}
  while {[dict size $groups]} {
    set best {}
    set best_cost {}
    dict for {leaf members} $groups {
      set parent [clock_parent $leaf]
      set cost [expr {[nearest_distance $members $at_x $at_y] + ($parent eq $at_parent ? 0 : [dbu $scan_parent_penalty])}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    set at_parent [clock_parent $best]
    while {[llength $members]} {
      set nearest {}
      set nearest_cost {}
      set position 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set cost [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$nearest_cost eq {} || $cost < $nearest_cost} {
          set nearest $position
          set nearest_cost $cost
        }
        incr position
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend ordered $inst
      lassign [$inst getLocation] at_x at_y
    }
  }
  set new_flops [concat $head $ordered $tail]

  # leaf changes along the chain, before and after
  set changes_before 0
  set changes_after 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set a [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]
    set b [[[lindex $flops $i] findITerm CLK] getNet]
    incr changes_before [expr {$a ne $b}]
    set a [[[lindex $new_flops [expr {$i - 1}]] findITerm CLK] getNet]
    set b [[[lindex $new_flops $i] findITerm CLK] getNet]
    incr changes_after [expr {$a ne $b}]
    incr parent_changes [expr {[clock_parent $a] ne [clock_parent $b]}]
  }

  # restitch from the third flop on
  set old_drivers {}
  for {set i 2} {$i < [llength $new_flops]} {incr i} {
    set scan_input [[lindex $new_flops $i] findITerm SI]
    set old_net [$scan_input getNet]
    set source [[[lindex $new_flops [expr {$i - 1}]] findITerm QN] getNet]
    if {$old_net eq $source} {
      continue
    }
    dict set old_drivers [$old_net getName] $old_net
    $scan_input disconnect
    $scan_input connect $source
  }

  # buffers left without loads go
  set pending [dict values $old_drivers]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    lappend pending $input
  }

  set before [chain_wire $flops]
  set after [chain_wire $new_flops]
  puts $restitch_report [format "%-5d %6d %12d %12d %10.1f %10.1f" $chain [llength $flops] $changes_before \
    $changes_after [um $before] [um $after]]
  incr links_before $changes_before
  incr links_after $changes_after
  incr wire_before $before
  incr wire_after $after
  incr chain
}
if {!$chain} {
  error "no scan chain found"
}
puts $restitch_report ""
puts $restitch_report [format "chains %d: links between leaves %d before, %d after; wire %.0f um before, %.0f um after; %d buffers removed" \
  $chain $links_before $links_after [um $wire_before] [um $wire_after] $removed_buffers]
close $restitch_report
puts [format "scan chains ordered by leaf: links between leaves %d before, %d after (%d between parents), wire %.0f um to %.0f um" \
  $links_before $links_after $parent_changes [um $wire_before] [um $wire_after]]
