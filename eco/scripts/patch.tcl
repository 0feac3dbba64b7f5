package require json

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $output_dir/cones.json]
set cones [json::json2dict [read $channel]]
close $channel

# database names escape the brackets of hierarchical names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell_net {inst_name pin} {
  global block
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no cell $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco12_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# new nets carry the patched netlist's names behind a prefix
proc new_net {name} {
  global block
  set net [$block findNet eco12_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco12_$name]
  }
  return $net
}

set added {}
set tie_count 0
set sibling_report [open $output_dir/reports/clock_siblings.txt w]

# new registers, as scan flops of their drive and flavour
set leaf_nets {}
foreach register [dict get $cones new_registers] {
  set name [dict get $register name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register master] -> drive tag]} {
    error "new register $name is a [dict get $register master], which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] [db_name $name]]
  lappend added $inst
}

# a leaf of a cone is the start database's net at the same source
proc leaf_net {net_name} {
  global cones block tie_count added db eco_tie_tag
  set leaf [dict get $cones leaves $net_name]
  switch [dict get $leaf kind] {
    cell {
      return [cell_net [dict get $leaf name] [dict get $leaf pin]]
    }
    new {
      return [new_net $net_name]
    }
    net {
      foreach name [list [dict get $leaf name] [db_name [dict get $leaf name]]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          return $net
        }
      }
      error "no net [dict get $leaf name] in the start database"
    }
    port {
      set bterm [$block findBTerm [dict get $leaf name]]
      if {$bterm eq "NULL"} {
        error "no port [dict get $leaf name]"
      }
      set net [$bterm getNet]
      # an input port feeds one buffer, whose output serves the logic
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    constant {
      set value [dict get $leaf value]
      set master [$db findMaster [expr {$value ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_$eco_tie_tag]
      set tie [odb::dbInst_create $block $master eco12_tie_$tie_count]
      set net [odb::dbNet_create $block eco12_tie_net_$tie_count]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      lappend added $tie
      incr tie_count
      return $net
    }
  }
}

proc net_for {net_name} {
  global cones
  if {[dict exists $cones leaves $net_name]} {
    return [leaf_net $net_name]
  }
  return [new_net $net_name]
}

# cone cells of the patched netlist
foreach cell [dict get $cones cone_cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master eco12[db_name [dict get $cell name]]]
  dict for {pin net_name} [dict get $cell pins] {
    [$inst findITerm $pin] connect [net_for $net_name]
  }
  lappend added $inst
}

# New registers take data and outputs from the cones, and the clock and scan
# enable nets of the next lower bit of their register, so that they hang on
# the same clock gate and leaf as the bits of 1.1.
foreach register [dict get $cones new_registers] {
  set name [dict get $register name]
  set inst [$block findInst [db_name $name]]
  dict for {pin net_name} [dict get $register pins] {
    if {$pin in {D QN}} {
      [$inst findITerm $pin] connect [net_for $net_name]
    }
  }
  if {![regexp {^(.*)\[(\d+)\](\$\w+)?$} $name -> base bit suffix]} {
    error "new register $name has no bit index"
  }
  set sibling NULL
  for {set lower [expr {$bit - 1}]} {$lower >= 0 && $sibling eq "NULL"} {incr lower -1} {
    set sibling [$block findInst [db_name "$base\[$lower\]$suffix"]]
    if {$sibling ne "NULL" && [lsearch -exact $added $sibling] >= 0} {
      set sibling NULL
    }
  }
  if {$sibling eq "NULL"} {
    error "new register $name has no lower bit in the start database"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
  }
  puts $sibling_report "[$inst getName] [$sibling getName]"
}

# endpoints move to the new cones
set old_nets {}
set origin {}
foreach endpoint [dict get $cones endpoints] {
  if {[dict get $endpoint cell] eq "port"} {
    error "output port [dict get $endpoint pin] changes, which this step does not handle"
  }
  set inst [$block findInst [db_name [dict get $endpoint cell]]]
  if {$inst eq "NULL"} {
    error "no endpoint cell [dict get $endpoint cell]"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set old_nets [$old getName] $old
    dict set origin [$old getName] [$inst getName]
  }
  $iterm connect [net_for [dict get $endpoint net]]
}

# The old cones go from the endpoints back: a logic cell whose outputs drive
# nothing is removed, and its inputs are looked at in turn.
set removed {}
set lost_pins [dict keys $old_nets]
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} [[$inst getMaster] getName]]} {
    continue
  }
  set unloaded 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [lmap load [$other getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
        set unloaded 0
      }
    }
  }
  if {!$unloaded} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set endpoint [dict get $origin [$net getName]]
  lappend removed [list [$inst getName] [[$inst getMaster] getName] $endpoint]
  foreach input $inputs {
    if {![dict exists $origin $input]} {
      dict set origin $input $endpoint
    }
  }
  lappend lost_pins {*}$inputs
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}

close $sibling_report

# report
set channel [open $output_dir/reports/removed_cells.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry " "]
}
close $channel
set channel [open $output_dir/reports/added_cells.txt w]
foreach inst $added {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
puts "new registers: [llength [dict get $cones new_registers]]"
puts "endpoints moved: [llength [dict get $cones endpoints]]"
puts "cells added: [llength $added] (ties [set tie_count])"
puts "cells removed: [llength $removed]"

# nets to be routed again: those of new cells, and those that lost a pin
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name $lost_pins {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
set channel [open $output_dir/reports/touched_patch.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "nets touched: [dict size $touched]"

write_db $output_dir/8_1_patch.odb
