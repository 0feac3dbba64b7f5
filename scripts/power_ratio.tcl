set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(REPORT_DB)
set activity_dir $root/build/power
if {[info exists ::env(POWER_ACTIVITY)]} {
  set activity_dir $::env(POWER_ACTIVITY)
}
set scope murten_rob_tb/dut
if {[info exists ::env(POWER_SCOPE)]} {
  set scope $::env(POWER_SCOPE)
}
set limit_pct 15.0
set register_share_min 0.95

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach window {full idle} {
  if {![file exists $activity_dir/$window.saif]} {
    fail "no $window window: $activity_dir/$window.saif is missing (run tb/power/activity.sh)"
  }
}
if {![file exists $database]} {
  fail "no database $database"
}

# Mode high at the typical corner and at the slow corner, where the
# specification states its targets (SS, 0.63 V, 100 C). Both ratios are judged.
# The SRAMs have one view, and the ratio counts standard cells only.
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/settings/common.tcl
set power_corners {typical TT slow SS}
define_corners {*}[dict keys $power_corners]
dict for {corner kit} $power_corners {
  foreach lib [concat [kit_liberty $kit] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $database
source $platform/setRC.tcl
read_sdc $root/constraints/murten_rob_high.sdc

if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "SPEF [file tail $::env(REPORT_SPEF)]"
} else {
  source $root/flow/settings/cts.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Before the tree is built, each clock net runs from its gate straight to
# thousands of clock pins with a slew of nanoseconds. OpenSTA caps activity
# at one transition per slew and reads clock-pin energy at that slew, so the
# unbuffered network is given a slew typical of a built tree instead.
set tree_slew_ps 50.0
set tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
if {!$tree_built} {
  set clock_pins [get_pins -hierarchical -filter "is_clock==1" *]
  set clock_drivers [get_pins -of_objects [get_nets -of_objects $clock_pins] -filter "direction==output"]
  set_assigned_transition $tree_slew_ps [concat $clock_pins $clock_drivers]
  append parasitics ", no clock tree, clock slew set to [format %.0f $tree_slew_ps] ps"
}

# SAIF nets of the DUT scope, keyed by their flat name
proc read_window {file scope} {
  set saif [open $file]
  set nets [dict create]
  set path {}
  set duration 0
  while {[gets $saif line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> instance]} {
      lappend path $instance
      continue
    }
    if {[join $path /] ne $scope} {
      continue
    }
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name high toggles]} {
      dict set nets [string map {\\ {}} $name] [list $high $toggles]
    }
  }
  close $saif
  return [list $duration $nets]
}

# RTL array shapes: base -> size of each index, the bit index last
proc split_name {name} {
  if {![regexp {^(.*[^\]])((\[\d+\])+)$} $name -> base subscripts]} {
    return [list $name {}]
  }
  return [list $base [regexp -all -inline {\d+} $subscripts]]
}

proc array_shapes {nets} {
  set shapes [dict create]
  foreach name [dict keys $nets] {
    lassign [split_name $name] base indices
    if {[llength $indices] < 2} {
      continue
    }
    set sizes [lmap index $indices {expr {$index + 1}}]
    if {[dict exists $shapes $base]} {
      set sizes [lmap size $sizes known [dict get $shapes $base] {expr {max($size, $known)}}]
    }
    dict set shapes $base $sizes
  }
  return $shapes
}

# RTL instances of kit cells and SRAMs keep their path as cell name
set scopes [dict create]
foreach name [dict keys [lindex [read_window $activity_dir/full.saif $scope] 1]] {
  dict set scopes [string range $name 0 [expr {[string last . $name] - 1}]] 1
}

# registers keep the name of their output wire, with a Yosys type suffix
set registers {}
set kept_cells {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    lappend registers [list $register [get_pins -of_objects $cell -filter "direction==output"] \
      [get_pins -of_objects $cell -filter "is_clock==1"]]
  } elseif {[dict exists $scopes $name]} {
    lappend kept_cells [list $name [get_property $cell ref_name] [get_pins -of_objects $cell -filter "direction==output"]]
  }
}
if {$registers eq {}} {
  fail "no Yosys register found in $database"
}

# Yosys keeps two forms of an unpacked array. A memory is split into words
# named base[word][bit] that hold whole elements, element 0 in the low bits.
# An array of generate-block registers is one vector named base[bit] with
# element 0 in the high bits, as in a packed array.
set memory_words [dict create]
foreach entry $registers {
  lassign [split_name [lindex $entry 0]] base indices
  if {[llength $indices] == 2} {
    set words [expr {[lindex $indices 0] + 1}]
    if {![dict exists $memory_words $base] || $words > [dict get $memory_words $base]} {
      dict set memory_words $base $words
    }
  }
}

proc register_net {register nets shapes memory_words} {
  lassign [split_name $register] base indices
  if {![dict exists $shapes $base]} {
    return $register
  }
  set sizes [dict get $shapes $base]
  set width [lindex $sizes end]
  if {[llength $indices] == 2 && [llength $sizes] == 2} {
    lassign $indices word bit
    set word_width [expr {[lindex $sizes 0] * $width / [dict get $memory_words $base]}]
    set flat [expr {$word * $word_width + $bit}]
    return "$base\[[expr {$flat / $width}]\]\[[expr {$flat % $width}]\]"
  }
  if {[llength $indices] == 1} {
    set flat [lindex $indices 0]
    set subscripts "\[[expr {$flat % $width}]\]"
    set element [expr {$flat / $width}]
    foreach size [lreverse [lrange $sizes 0 end-1]] {
      set subscripts "\[[expr {$size - 1 - $element % $size}]\]$subscripts"
      set element [expr {$element / $size}]
    }
    return $base$subscripts
  }
  return $register
}

proc annotate {pin high toggles duration {invert 0}} {
  set duty [expr {double($high) / $duration}]
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  # density in transitions per library time unit
  set density [expr {$toggles / ($duration * 1e-12) * [sta::time_ui_sta 1.0]}]
  set_power_activity -pins $pin -density $density -duty [expr {min(max($duty, 0.0), 1.0)}]
}

proc power_rows {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set rows [dict create]
  foreach {-> row total} [regexp -all -inline {"(\w+)": \{[^\}]*"total": ([-0-9.eE+]+)} $text] {
    dict set rows $row $total
  }
  return $rows
}

set ports 0
foreach port [get_ports *] {
  if {[get_property $port direction] ni {power ground}} {
    incr ports
  }
}
set drivers [llength [get_pins -hierarchical -filter "direction==output" *]]
set power [dict create]
foreach window {full idle} {
  lassign [read_window $activity_dir/$window.saif $scope] duration nets
  if {$duration <= 0} {
    fail "$window window has no duration"
  }
  if {[dict size $nets] == 0} {
    fail "$window window: no net under scope $scope"
  }
  set shapes [array_shapes $nets]

  # ports through the SAIF reader
  sta::redirect_string_begin
  read_saif -scope $scope $activity_dir/$window.saif
  set message [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin} $message -> port_matched]} {
    fail "$window window: read_saif gave no count: $message"
  }

  # registers by name, QN with the inverted duty
  set direct 0
  set by_array 0
  set register_toggles 0
  set toggling {}
  foreach entry $registers {
    lassign $entry register pins
    set net [register_net $register $nets $shapes $memory_words]
    if {![dict exists $nets $net]} {
      continue
    }
    lassign [dict get $nets $net] high toggles
    foreach pin $pins {
      annotate $pin $high $toggles $duration [string equal [get_property $pin lib_pin_name] QN]
    }
    if {$net eq $register} {
      incr direct
    } else {
      incr by_array
    }
    incr register_toggles $toggles
    if {$toggles > 0 && [lindex $entry 2] ne {}} {
      lappend toggling [list [lindex $entry 2] $toggles]
    }
  }
  set matched [expr {$direct + $by_array}]

  # clock gates, the clock mux and SRAM outputs by cell and pin name
  set gate_pins 0
  set gate_matched 0
  set kept_matched 0
  foreach entry $kept_cells {
    lassign $entry name master pins
    set gate [string match ICG* $master]
    foreach pin $pins {
      set net $name.[get_property $pin lib_pin_name]
      incr gate_pins $gate
      if {[dict exists $nets $net]} {
        lassign [dict get $nets $net] high toggles
        annotate $pin $high $toggles $duration
        incr gate_matched $gate
        incr kept_matched
      }
    }
  }

  # A register changes at most once per clock pulse, so one that toggles
  # more often than its clock pin pulses was matched to the wrong signal.
  set too_fast 0
  foreach entry $toggling {
    lassign $entry clock_pin toggles
    set pulses [expr {[lindex [get_property $clock_pin activity] 0] * $duration * 1e-12 / 2.0}]
    if {$toggles > $pulses + 1.0} {
      incr too_fast
    }
  }

  set propagated [expr {$drivers - $matched - $kept_matched}]
  puts [format "activity %s: %.0f ns of the workload run, scope %s" $window [expr {$duration / 1000.0}] $scope]
  puts "activity $window: annotated $port_matched of $ports ports by read_saif"
  puts "activity $window: annotated $matched of [llength $registers] registers ($direct by name, $by_array by the array rules)"
  puts "activity $window: annotated $kept_matched outputs of clock gates, the clock mux and the SRAMs ($gate_matched of $gate_pins gate outputs)"
  puts "activity $window: $propagated other cell outputs propagated, ties included"
  if {$too_fast > 0} {
    puts "activity $window: $too_fast registers toggle more often than their clock pulses"
  }
  report_activity_annotation

  if {$port_matched < $ports} {
    fail "$window window: read_saif annotated $port_matched of $ports ports under scope $scope"
  }
  if {$matched < $register_share_min * [llength $registers]} {
    fail "$window window: only $matched of [llength $registers] registers matched a simulated signal"
  }
  if {$gate_pins == 0 || $gate_matched < $gate_pins} {
    fail "$window window: only $gate_matched of $gate_pins clock gate outputs matched a simulated signal"
  }
  if {$too_fast > 0} {
    fail "$window window: $too_fast registers toggle more often than their clock pulses"
  }
  if {$window eq "full" && $register_toggles == 0} {
    fail "full window: no register toggles"
  }

  foreach corner [dict keys $power_corners] {
    puts "power, $window window, $corner corner:"
    report_power -corner $corner
    report_power -corner $corner -format json > $activity_dir/$window.$corner.power.json
    dict set power $corner $window [power_rows $activity_dir/$window.$corner.power.json]
  }
}

proc standard_cell {rows} {
  return [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
}

set failed {}
foreach corner [dict keys $power_corners] {
  set full [standard_cell [dict get $power $corner full]]
  set idle [standard_cell [dict get $power $corner idle]]
  if {$full <= 0.0} {
    fail "$corner corner: full-load standard-cell power is zero"
  }
  set ratio [expr {100.0 * $idle / $full}]
  puts "power: $database, $corner corner, mode high, $parasitics"
  set suffix [expr {$corner eq "typical" ? "" : "_$corner"}]
  foreach window {full idle} {
    puts [format "FIGURE %s_stdcell_power%s_mw %.3f" $window $suffix [expr {[set $window] * 1e3}]]
    puts [format "FIGURE %s_macro_power%s_mw %.3f" $window $suffix [expr {[dict get $power $corner $window Macro] * 1e3}]]
  }
  puts [format "FIGURE idle_power_ratio%s_pct %.2f" $suffix $ratio]
  if {$ratio > $limit_pct} {
    lappend failed [format "%s corner: idle standard-cell power is %.2f%% of full load, over %.0f%%" $corner $ratio $limit_pct]
  }
}
if {$failed ne {}} {
  fail [join $failed "; "]
}
