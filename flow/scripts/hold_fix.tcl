# Hold repair by delay cells in bulk. Each round finds every endpoint that
# misses hold by more than the margin at either corner, sizes one delay cell
# by the miss and puts it in front of that pin alone, where the pin's setup
# slack at the slow corner leaves room for it. repair_timing -hold takes
# about one endpoint an iteration here, and can loop on an endpoint that it
# can't mend. On a routed database the caller legalizes, with the old cells
# locked, so the rounds there leave cells where they are.
proc bulk_hold_fix {margin rounds max_displacement prefix {legalize 1}} {
  global bulk_hold_steps bulk_hold_setup_room
  set index 0
  set skipped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -scenes {slow fast} -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [expr {[get_property $path_end slack] - $margin}]
      if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
        dict set misses $name $slack
      }
    }
    # setup slacks before any edit, since each edit makes the next query time
    # the design again
    set setups {}
    dict for {name slack} $misses {
      dict set setups $name [get_property [get_pins $name] slack_max]
    }
    set inserted 0
    dict for {name slack} $misses {
      set pin [get_pins $name]
      set cell {}
      foreach {limit master} $bulk_hold_steps {
        set cell $master
        if {$slack > $limit} {
          break
        }
      }
      set setup [dict get $setups $name]
      if {$setup ne "INF" && $setup < [dict get $bulk_hold_setup_room $cell]} {
        dict set skipped $name [list $slack $setup]
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
      incr inserted
    }
    puts "hold round $round: [dict size $misses] endpoints miss, $inserted delay cells"
    if {!$inserted || !$legalize} {
      break
    }
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
  }
  dict for {name entry} $skipped {
    puts [format "hold left: %s misses by %.1f ps, setup slack %.1f ps" $name {*}$entry]
  }
  return $index
}
