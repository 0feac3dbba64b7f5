# Lists each timing exception of the sign-off modes with the reason written
# above it and the number of endpoints that it covers on a database, so that
# a run record can say which exceptions cover most of the excepted endpoints.
#
# Endpoints are counted by this script's own rule: for -from or -to on ports,
# the register data pins and output ports in the ports' fanout or fanin; for
# a pair of clocks, the data pins of registers clocked by a -to clock that
# have a startpoint register clocked by a -from clock. Input ports timed
# against a -from clock are not counted as startpoints of a clock pair.
# Each exception's -hold twin covers the same endpoints and is listed with it.
set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(REPORT_DB)
# one mode a session, since constraints read one after the other pile up
set modes $::env(REPORT_MODE)
if {[llength $modes] != 1} {
  fail "REPORT_MODE names one mode"
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/settings/common.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database

# Returns the exceptions of an SDC file: line, command text and the comment
# lines right above it.
proc sdc_exceptions {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set comment {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {[string match #* $text]} {
      lappend comment [string trim [string range $text 1 end]]
      continue
    }
    if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $text]} {
      if {[llength $comment] > 1 && [llength [lindex $comment 0]] == 1} {
        set comment [lrange $comment 1 end]
      }
      lappend result [list $number $text [join $comment " "]]
    }
    set comment {}
  }
  return $result
}

# -from or -to argument of a command: {clocks NAMES}, {ports OBJECTS} or {}
proc exception_argument {text option} {
  set clocks_pattern {\[get_clocks \{?([^\]\}]+)\}?\]}
  if {[regexp -- "$option $clocks_pattern" $text -> names]} {
    return [list clocks $names]
  }
  set variable_pattern {\$(\w+)}
  if {[regexp -- "$option $variable_pattern" $text -> name]} {
    upvar #0 $name value
    if {![info exists value]} {
      fail "variable $name of '$text' is not set by the constraints"
    }
    return [list ports $value]
  }
  if {[regexp -- "$option " $text]} {
    fail "unparsed $option in '$text'"
  }
  return {}
}

# register cells by the clocks that reach their clock pins in the mode, with
# its case analysis
proc register_clocks {} {
  global registers_by_clock
  set registers_by_clock [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach clock [get_property $pin clocks] {
      dict set registers_by_clock [get_name $clock] $cell 1
    }
  }
}

proc clock_registers {names} {
  global registers_by_clock
  set cells [dict create]
  foreach name $names {
    if {[dict exists $registers_by_clock $name]} {
      set cells [dict merge $cells [dict get $registers_by_clock $name]]
    }
  }
  return $cells
}

proc clock_data_pins {names} {
  set pins {}
  foreach name [dict keys [clock_registers $names]] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc endpoint_count {text} {
  set from [exception_argument $text -from]
  set to [exception_argument $text -to]
  if {[lindex $from 0] eq "ports" && $to eq {}} {
    return [llength [get_fanout -flat -endpoints_only -from [lindex $from 1]]]
  }
  if {$from eq {} && [lindex $to 0] eq "ports"} {
    set count 0
    foreach port [lindex $to 1] {
      if {[llength [get_fanin -flat -startpoints_only -to $port]]} {
        incr count
      }
    }
    return $count
  }
  if {[lindex $from 0] eq "clocks" && [lindex $to 0] eq "clocks"} {
    # traced from the smaller side
    set sources [clock_registers [lindex $from 1]]
    set targets [clock_registers [lindex $to 1]]
    set count 0
    if {[dict size $sources] <= [dict size $targets]} {
      set starts {}
      foreach name [dict keys $sources] {
        lappend starts {*}[get_pins -of_objects [get_cells $name] -filter "direction==output"]
      }
      foreach pin [get_fanout -flat -endpoints_only -from $starts] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[dict exists $targets [get_full_name $cell]] && ![get_property $pin is_clock]} {
          incr count
        }
      }
      return $count
    }
    foreach pin [clock_data_pins [lindex $to 1]] {
      foreach start [get_fanin -flat -startpoints_only -only_cells -to $pin] {
        if {[dict exists $sources [get_full_name $start]]} {
          incr count
          break
        }
      }
    }
    return $count
  }
  fail "no counting rule for '$text'"
}

set rows {}
foreach mode $modes {
  set sdc $root/constraints/murten_rob_$mode.sdc
  read_sdc $sdc
  # the port groups, at the global level
  source $root/constraints/common.tcl
  register_clocks
  foreach entry [sdc_exceptions $sdc] {
    lassign $entry line text reason
    if {[regexp -- {-hold\M} $text]} {
      lappend rows [list $mode $line - $text $reason]
      continue
    }
    lappend rows [list $mode $line [endpoint_count $text] $text $reason]
  }
}

foreach row [lsort -index 2 -integer -decreasing [lmap row $rows {expr {[lindex $row 2] eq "-" ? [continue] : $row}}]] {
  lassign $row mode line count text reason
  puts [format "%-6s line %3d  %6d endpoints  %s" $mode $line $count $text]
  puts "       reason: $reason"
}
foreach row $rows {
  lassign $row mode line count text reason
  if {$count eq "-"} {
    puts [format "%-6s line %3d  hold twin  %s" $mode $line $text]
    puts "       reason: $reason"
  }
}
puts "exceptions listed: [llength $rows] in modes $modes"
