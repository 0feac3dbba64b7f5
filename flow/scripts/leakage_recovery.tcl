# Leakage recovery by threshold voltage
# At the slow corner (100 C) leakage is most of the idle power, and an SLVT
# cell leaks about six times as much as its LVT twin, which leaks about seven
# times as much as its RVT twin. A kit cell and its twins share one outline
# and one pin layout, so a swap between them moves no wire.
#
# Each step takes the cells of one flavour whose worst setup slack at every
# pin is at least the threshold, moves them to the next slower flavour, and
# moves back every cell so moved whose setup slack then lies under the floor,
# or whose hold slack fell under the hold floor, until none does. Clock tree
# cells, clock gates and the SRAMs stay as they are.

# The twin of a kit master in another flavour, or "" where there is none.
proc vt_twin {master tag} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base]} {
    return ""
  }
  set twin ${base}$tag
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Worst setup and hold slack over a cell's signal pins, in ps (the timer
# reports pin properties in user units).
proc cell_slacks {cell} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value ne "INF" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# Signal cells of one flavour, as timer cells: no clock gate, and no pin on a
# clock net other than a register's clock pin.
proc vt_candidates {tag} {
  set cells {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![string match *_ASAP7_75t_$tag $name] || [string match ICG* $name]} {
      continue
    }
    set keep 1
    set output 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
        set keep 0
      }
      if {[$iterm isOutputSignal]} {
        set output 1
      }
    }
    if {$keep && $output} {
      lappend cells $cell
    }
  }
  return $cells
}

proc vt_swap {cells tag} {
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster [vt_twin [[$inst getMaster] getName] $tag]]
  }
}

proc recover_leakage {steps thresholds setup_floor hold_floor max_reverts} {
  set total 0
  foreach {from to} $steps {
    foreach threshold $thresholds {
      set moved {}
      set hold_before {}
      foreach cell [vt_candidates $from] {
        if {[vt_twin [get_property $cell ref_name] $to] eq ""} {
          continue
        }
        lassign [cell_slacks $cell] setup hold
        if {$setup >= $threshold} {
          lappend moved $cell
          dict set hold_before [get_full_name $cell] $hold
        }
      }
      vt_swap $moved $to
      set reverted 0
      for {set pass 0} {$pass < $max_reverts} {incr pass} {
        set back {}
        set kept {}
        foreach cell $moved {
          lassign [cell_slacks $cell] setup hold
          if {$setup < $setup_floor || ($hold < $hold_floor && $hold < [dict get $hold_before [get_full_name $cell]])} {
            lappend back $cell
          } else {
            lappend kept $cell
          }
        }
        if {![llength $back]} {
          break
        }
        vt_swap $back $from
        incr reverted [llength $back]
        set moved $kept
      }
      puts [format "leakage recovery %s to %s at %.0f ps: %d cells moved, %d moved back" \
        $from $to $threshold [expr {[llength $moved] + $reverted}] $reverted]
      incr total [llength $moved]
    }
  }
  return $total
}
