if {![info exists ::env(REPORT_DB)] || ![file isfile $::env(REPORT_DB)]} {
  puts "FAIL no database: [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : {REPORT_DB is not set}}]"
  exit 1
}
set database $::env(REPORT_DB)
read_db $database
set block [ord::get_db_block]

# cell kinds by master name
proc kind {inst} {
  global kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists kinds($name)]} {
    if {[$master isBlock]} {
      set kinds($name) block
    } elseif {[string match HB* $name]} {
      set kinds($name) hold
    } elseif {[regexp {^(BUF|CKBUF)} $name]} {
      set kinds($name) buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
      set kinds($name) inverter
    } elseif {[regexp {^SDF[HL]} $name]} {
      set kinds($name) scan_flop
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
      set kinds($name) flop
    } elseif {[string match ICG* $name]} {
      set kinds($name) clock_gate
    } else {
      set kinds($name) logic
    }
  }
  return $kinds($name)
}

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return $bterm
    }
  }
  return ""
}

proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The pin or port behind a net, past any buffers, inverters and delay cells.
proc launch_point {net} {
  for {set step 0} {$step < 1000} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {[kind $inst] ni {hold buffer inverter}} {
      return $driver
    }
    set net [pin_net $inst Input]
    if {$net eq ""} {
      return $driver
    }
  }
  return ""
}

# The pins and ports that a net reaches through delay cells and buffers.
proc endpoints {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [pin_net $inst Output]
    if {[kind $inst] in {hold buffer} && $output ne ""} {
      lappend result {*}[endpoints $output]
    } else {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend result $bterm
    }
  }
  return $result
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The net that feeds the driver of a clock net, so two leaves with the
# same parent hang from one buffer or gate input.
proc parent_net {net} {
  global parents
  if {![info exists parents($net)]} {
    set parents($net) ""
    set driver [net_driver $net]
    if {$driver ne "" && ![is_port $driver]} {
      set inst [$driver getInst]
      set parents($net) [clock_net $inst]
      if {$parents($net) eq ""} {
        set parents($net) [pin_net $inst Input]
      }
    }
  }
  return $parents($net)
}

proc leaf_relation {launch capture} {
  set launch_leaf [clock_net $launch]
  set capture_leaf [clock_net $capture]
  if {$launch_leaf eq "" || $capture_leaf eq ""} {
    return ""
  }
  if {$launch_leaf eq $capture_leaf} {
    return same_leaf
  }
  set parent [parent_net $launch_leaf]
  if {$parent ne "" && $parent eq [parent_net $capture_leaf]} {
    return sibling_leaves
  }
  return across_branches
}

# Registers, macros and ports at the fewest logic levels behind a logic
# cell. Without timing the shortest path in cells stands in for the
# fastest one.
proc nearest_launchers {inst} {
  set found {}
  set visited [dict create $inst 1]
  set level [list $inst]
  for {set depth 1} {$depth <= 12 && [llength $level] && ![llength $found]} {incr depth} {
    set next {}
    foreach cell $level {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [launch_point [$iterm getNet]]
        if {$driver eq ""} {
          continue
        }
        if {[is_port $driver]} {
          dict set found $driver $depth
          continue
        }
        set source [$driver getInst]
        if {[kind $source] in {scan_flop flop block}} {
          dict set found $driver $depth
        } elseif {[kind $source] eq "logic" && ![dict exists $visited $source]} {
          dict set visited $source 1
          lappend next $source
        }
      }
    }
    set level $next
  }
  return [dict keys $found]
}

# Registers, macros and ports that launch into an endpoint, past buffers,
# inverters and delay cells, or the nearest ones behind logic.
proc launchers {endpoint} {
  set driver [launch_point [$endpoint getNet]]
  if {$driver eq ""} {
    return {}
  }
  if {[is_port $driver] || [kind [$driver getInst]] in {scan_flop flop block}} {
    return [list $driver]
  }
  if {[kind [$driver getInst]] eq "logic"} {
    return [nearest_launchers [$driver getInst]]
  }
  return {}
}

# The class of an endpoint, a detail for ports, macros and misses, and its
# launchers. Where logic leaves several nearest launchers, a port or the
# most distant clock leaf among them sets the class, because that launch
# is the one that skew or an input delay makes early.
proc classify {endpoint} {
  set sources [launchers $endpoint]
  if {[is_port $endpoint]} {
    return [list output_port [$endpoint getName] $sources]
  }
  set inst [$endpoint getInst]
  set pin [[$endpoint getMTerm] getName]
  set kind [kind $inst]
  if {$kind eq "block"} {
    return [list sram [[$inst getMaster] getName] $sources]
  }
  if {$kind eq "scan_flop" && $pin eq "SI"} {
    set group scan
  } elseif {$kind in {scan_flop flop} && $pin ne "SE" && [[$endpoint getMTerm] getSigType] ne "CLOCK"} {
    set group data
  } else {
    return [list other "[[$inst getMaster] getName] pin $pin" $sources]
  }
  if {![llength $sources]} {
    return [list other "no register or port behind [pin_name $endpoint]" {}]
  }

  set rank {same_leaf 1 sibling_leaves 2 across_branches 3 from_port 4}
  set class ""
  set detail ""
  foreach source $sources {
    if {[is_port $source]} {
      set relation from_port
      set detail [regsub {\[[0-9]+\]$} [$source getName] {}]
    } else {
      set relation [leaf_relation [$source getInst] $inst]
      if {$relation eq ""} {
        return [list other "no clock net at [pin_name $source] or [pin_name $endpoint]" $sources]
      }
    }
    if {$class eq "" || [dict get $rank $relation] > [dict get $rank $class]} {
      set class $relation
    }
  }
  if {$class ne "from_port"} {
    set detail ""
  }
  return [list ${group}_$class $detail $sources]
}

# delay cells by name prefix
set hold_cells {}
set prefixes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set hold [expr {[string match cts_hold_* $name]
    || ([kind $inst] eq "hold" && [string match -nocase *hold* $name])}]
  if {$hold} {
    lappend hold_cells $inst
  }
  if {$hold || [kind $inst] eq "hold"} {
    regsub {_?[0-9]+$} $name {} prefix
    dict incr prefixes $prefix
  }
}
if {![llength $hold_cells]} {
  puts "FAIL no hold delay cells in $database"
  exit 1
}

# cells by endpoint class
set cells {}
set endpoint_sets {}
set detail_cells {}
set detail_endpoints {}
set others {}
set launcher_endpoints {}
set launcher_cells {}
foreach cell $hold_cells {
  set cell_name [string map {\\ {}} [$cell getName]]
  set output [pin_net $cell Output]
  set targets [expr {$output eq "" ? {} : [endpoints $output]}]
  if {![llength $targets]} {
    dict incr cells other
    lappend others [list $cell_name "no load"]
    continue
  }
  set classes {}
  foreach target $targets {
    if {![info exists endpoint_class($target)]} {
      set endpoint_class($target) [classify $target]
    }
    lassign $endpoint_class($target) class detail sources
    dict set classes $class $detail
    set direct [expr {[llength $sources] == 1 && [lindex $sources 0] eq [launch_point [$target getNet]]}]
    foreach source $sources {
      dict set launcher_endpoints $source $target $direct
      dict set launcher_cells $source $cell $direct
    }
  }
  if {[dict size $classes] > 1} {
    dict incr cells other
    lappend others [list $cell_name "endpoints of several classes: [dict keys $classes]"]
    continue
  }
  lassign [dict keys $classes] class
  set detail [dict get $classes $class]
  dict incr cells $class
  if {$class eq "other"} {
    lappend others [list $cell_name $detail]
    continue
  }
  foreach target $targets {
    dict set endpoint_sets $class $target 1
    if {$detail ne ""} {
      dict set detail_endpoints [list $class $detail] $target 1
    }
  }
  if {$detail ne ""} {
    dict incr detail_cells [list $class $detail]
  }
}

# class table
set labels {
  scan_same_leaf {scan shift, same leaf}
  scan_sibling_leaves {scan shift, sibling leaves}
  scan_across_branches {scan shift, across branches}
  scan_from_port {scan shift, from a port}
  data_same_leaf {functional data, same leaf}
  data_sibling_leaves {functional data, sibling leaves}
  data_across_branches {functional data, across branches}
  data_from_port {functional data, from a port}
  sram {SRAM inputs}
  output_port {output ports}
  other {other}
}
set lines [list "hold delay cells in $database" ""]
lappend lines [format "%-44s %7s" "delay cells by name prefix" cells]
dict for {prefix count} $prefixes {
  set note [expr {[string match -nocase *hold* $prefix] ? "" : "  (not for hold, not classified)"}]
  lappend lines [format "  %-42s %7d%s" $prefix $count $note]
}
lappend lines ""
lappend lines [format "%-44s %7s %9s" class cells endpoints]
set sums {scan 0 data 0 total 0}
set scan_endpoints 0
dict for {class label} $labels {
  set count [expr {[dict exists $cells $class] ? [dict get $cells $class] : 0}]
  set reached [expr {[dict exists $endpoint_sets $class] ? [dict size [dict get $endpoint_sets $class]] : 0}]
  lappend lines [format "  %-42s %7d %9d" $label $count $reached]
  set rows {}
  dict for {key detail_count} $detail_cells {
    if {[lindex $key 0] eq $class} {
      lappend rows [list [lindex $key 1] $detail_count [dict size [dict get $detail_endpoints $key]]]
    }
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    lappend lines [format "    %-40s %7d %9d" {*}$row]
  }
  set group [lindex [split $class _] 0]
  if {$group in {scan data}} {
    dict incr sums $group $count
  }
  if {$group eq "scan"} {
    incr scan_endpoints $reached
  }
  dict incr sums total $count
}
lappend lines [format "  %-42s %7d" "scan shift, all" [dict get $sums scan]]
lappend lines [format "  %-42s %7d" "functional data, all" [dict get $sums data]]
lappend lines [format "  %-42s %7d" total [dict get $sums total]]
lappend lines [format "  %-42s %7s %9d" "distinct scan-in endpoints" "" $scan_endpoints]

# other cells by name
if {[llength $others]} {
  lappend lines "" "other cells"
  foreach entry $others {
    lappend lines "  [lindex $entry 0]: [lindex $entry 1]"
  }
}

# shared drivers
# A register found behind logic is the nearest one, not necessarily the one
# that times, so launches without logic are also counted on their own.
set shared {}
set shared_cells {}
set direct_cells {}
dict for {launcher targets} $launcher_endpoints {
  if {[dict size $targets] < 8} {
    continue
  }
  set name [expr {[is_port $launcher] ? "port [$launcher getName]" : [pin_name $launcher]}]
  set direct [llength [lsearch -all -exact [dict values $targets] 1]]
  set behind [expr {[dict size $targets] - $direct}]
  lappend shared [list $name [dict size $targets] $direct $behind [dict size [dict get $launcher_cells $launcher]]]
  dict for {cell flag} [dict get $launcher_cells $launcher] {
    dict set shared_cells $cell 1
    if {$flag} {
      dict set direct_cells $cell 1
    }
  }
}
lappend lines "" [format "%-58s %6s %6s %6s" "drivers of 8 or more delayed endpoints" direct logic cells]
foreach row [lrange [lsort -integer -decreasing -index 1 $shared] 0 19] {
  lappend lines [format "  %-56s %6d %6d %6d" [lindex $row 0] {*}[lrange $row 2 end]]
}
lappend lines [format "  %-56s %6s %6s %6d" "all [llength $shared] such drivers, distinct cells" "" "" [dict size $shared_cells]]
lappend lines [format "  %-56s %6s %6s %6d" "of which reached without logic" "" "" [dict size $direct_cells]]

lappend lines ""
dict for {class label} $labels {
  lappend lines "FIGURE hold_cells_$class [expr {[dict exists $cells $class] ? [dict get $cells $class] : 0}]"
}
lappend lines "FIGURE hold_cells_scan [dict get $sums scan]"
lappend lines "FIGURE hold_cells_data [dict get $sums data]"
lappend lines "FIGURE hold_cells_total [dict get $sums total]"
lappend lines "FIGURE hold_endpoints_scan_in $scan_endpoints"
lappend lines "FIGURE hold_cells_shared_drivers [dict size $shared_cells]"
lappend lines "FIGURE hold_cells_shared_drivers_direct [dict size $direct_cells]"

foreach line $lines {
  puts $line
}
set report [file join [file dirname $database] hold_classes.txt]
if {[catch {
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
} message]} {
  puts "FAIL cannot write $report: $message"
  exit 1
}

if {[dict get $sums total] != [llength $hold_cells]} {
  puts "FAIL [dict get $sums total] cells classified of [llength $hold_cells]"
  exit 1
}
