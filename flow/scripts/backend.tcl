# Appends setup and hold WNS, TNS and violating endpoints at each corner to
# a report, with the slew and capacitance violations, and prints them.
proc report_slack {stage report} {
  set lines {}
  foreach {check scene} {max slow max fast min slow min fast} {
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path_end slack]}]
      incr count
    }
    set worst {}
    foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    set worst [expr {$worst eq {} ? "none" : [format %.1f $worst]}]
    lappend lines [format "%-10s %-5s %-4s WNS %8s ps  TNS %10.1f ps  violating endpoints %d" \
      $stage [expr {$check eq "max" ? "setup" : "hold"}] $scene $worst $total $count]
  }
  # Neither the constraints nor the kit set a fanout limit, and the fanout
  # check crashes after global routing, so it is not counted.
  lappend lines [format "%-10s slew violations %d, capacitance violations %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set channel [open $report a]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Masters that carry no logic, left out of the netlists.
proc physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}
