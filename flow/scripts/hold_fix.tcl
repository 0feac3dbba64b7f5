# Hold repair by delay cells in bulk. Each round finds every endpoint that
# misses hold by more than the margin at either corner, sizes one delay cell
# by the miss and puts it in front of that pin alone, where the pin's setup
# slack at the slow corner leaves room for it. repair_timing -hold takes
# about one endpoint an iteration here, and can loop on an endpoint that it
# can't mend. On a routed database the caller legalizes, with the old cells
# locked, so the rounds there leave cells where they are.
#
# Paths from input ports are held to a further allowance. Their delays refer
# to a register's clock pin, and OpenROAD credits the clock path that the
# reference pin shares with the capture register as reconvergence pessimism,
# where sign-off credits none. On r26's routed database the flow read the
# hold slack of 485 port endpoints 17.0 ps above sign-off at SS (most of
# them exactly so) and at most 10.4 ps above at FF (runs/r27_release.rst).
# Turning the pessimism removal off does not give sign-off's figure here:
# with both corners loaded, a generated clock's latency up to its source
# mixes the corners, and only the removal cancels that.
proc bulk_hold_fix {margin rounds max_displacement prefix {legalize 1}} {
  global bulk_hold_steps bulk_hold_setup_room port_hold_allowance
  set index 0
  set skipped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set misses {}
    foreach {from limit} [list {} $margin [all_inputs] [expr {$margin + $port_hold_allowance}]] {
      set paths [find_timing_paths -path_delay min -scenes {slow fast} -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit {*}[expr {$from eq {} ? {} : [list -from $from]}]]
      foreach path_end $paths {
        set name [get_full_name [get_property $path_end endpoint]]
        set slack [expr {[get_property $path_end slack] - $limit}]
        if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
          dict set misses $name $slack
        }
      }
    }
    # Setup slacks are read before any edit, since each edit makes the next
    # query time the design again. An output port can't take a cell in front
    # of it here, and is listed.
    set setups {}
    dict for {name slack} $misses {
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        dict set skipped $name [list $slack port]
        dict unset misses $name
        continue
      }
      dict set setups $name [get_property $pin slack_max]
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
    lassign $entry slack setup
    if {$setup eq "port"} {
      puts [format "hold left: output port %s misses by %.1f ps" $name $slack]
    } else {
      puts [format "hold left: %s misses by %.1f ps, setup slack %.1f ps" $name $slack $setup]
    }
  }
  return $index
}
