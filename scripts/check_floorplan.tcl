set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/common.tcl
source $root/flow/settings/scan.tcl
source $root/flow/settings/floorplan.tcl
source $root/flow/settings/place.tcl
set utilization_setting $utilization
set aspect_setting $aspect_ratio

# targets of the specification
set target_utilization 0.54
set utilization_tolerance 0.01
set target_aspect 1.5
set chain_limit 300
set top_layer_limit M7
set edge_targets {
  west  {link0_* link1_* link2_*}
  east  {rel_* bm_*}
  south {*_clk *_rst_n ring_in_* ring_out_* test_mode scan_en scan_in* scan_out* rate_*}
}
set link_groups {link0_* link1_* link2_*}
set clock_ports {mac_clk sys_clk ring_clk scan_clk}
set bank_masters {fakeregfile_128x64 fakeram_256x64}
set channel_limits {8.0 12.0}

set failures 0
proc verdict {passed item message} {
  global failures
  if {$passed} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc grown {box margin} {
  lassign $box lx ly ux uy
  return [list [expr {$lx - $margin}] [expr {$ly - $margin}] [expr {$ux + $margin}] [expr {$uy + $margin}]]
}

read_db $::env(FLOOR_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy

# outline
set aspect [expr {double($die_ux - $die_lx) / ($die_uy - $die_ly)}]
verdict [expr {abs($aspect - $target_aspect) < 0.005}] outline \
  [format "die %.2f x %.2f um, width to height %.3f" [um [expr {$die_ux - $die_lx}]] [um [expr {$die_uy - $die_ly}]] $aspect]
verdict [expr {$aspect_setting == $target_aspect}] outline_setting "aspect_ratio $aspect_setting"

# utilization at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOOR_CHECK_FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [box_of [$floorplan_block getCoreArea]]
lassign $floorplan_core lx ly ux uy
set utilization [expr {$used / (double($ux - $lx) * ($uy - $ly))}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at the floorplan, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
verdict [expr {$utilization_setting == $target_utilization}] utilization_setting "utilization $utilization_setting"
verdict [expr {$floorplan_core eq $core}] outline_kept "the checked core equals the floorplan's"

# macros: legal, in one row on the north edge, paired and in bank order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row {}
foreach bank_master $bank_masters {
  set group {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend group [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -dictionary -index 0 $group] {
    lappend row [lindex $entry 1]
  }
}
verdict [expr {[llength $row] == [llength $macros] && [llength $row] % 2 == 0}] macro_banks \
  "[llength $row] of [llength $macros] macros are banks, in pairs"

set illegal {}
foreach inst $macros {
  set box [box_of $inst]
  lassign $box lx ly ux uy
  if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of $other]]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {$illegal eq {}}] macro_legal [expr {$illegal eq {} ? "inside the core, fixed, no overlap" : [join $illegal "; "]}]

set previous_ux {}
set order_errors {}
set index 0
foreach inst $row {
  set box [box_of $inst]
  lassign $box lx ly ux uy
  set expected [expr {$index % 2 ? "MX" : "R180"}]
  if {[$inst getOrient] ne $expected} {
    lappend order_errors "[$inst getName] is [$inst getOrient], not $expected"
  }
  if {$core_uy - $uy > [expr {0.048 * $dbu}]} {
    lappend order_errors "[$inst getName] is [format %.3f [um [expr {$core_uy - $uy}]]] um below the north edge"
  }
  if {$previous_ux ne {}} {
    set gap [um [expr {$lx - $previous_ux}]]
    if {$index % 2} {
      if {$gap < [lindex $channel_limits 0] || $gap > [lindex $channel_limits 1]} {
        lappend order_errors "channel before [$inst getName] is [format %.2f $gap] um"
      }
    } elseif {$gap < 0} {
      lappend order_errors "[$inst getName] lies west of the macro before it"
    }
  }
  set previous_ux $ux
  incr index
}
if {$row ne {} && [lindex [box_of [lindex $row end]] 2] != $core_ux} {
  lappend order_errors "the last bank is not flush with the east edge"
}
verdict [expr {$order_errors eq {}}] macro_row \
  [expr {$order_errors eq {} ? "banks west to east, R180 and MX pairs, north edge, last one flush east" : [join $order_errors "; "]}]
verdict [expr {$pair_orientations eq {R180 MX}}] macro_setting "pair_orientations $pair_orientations"

# keep-outs: a blockage round every macro, and no row or cell within it
set halo_dbu [expr {round($macro_halo * $dbu)}]
set keepout_errors {}
foreach inst $macros {
  set wanted [grown [box_of $inst] $halo_dbu]
  set found 0
  foreach blockage [$block getBlockages] {
    if {[box_of $blockage] eq $wanted && ![$blockage isSoft]} {
      set found 1
    }
  }
  if {!$found} {
    lappend keepout_errors "[$inst getName] has no keep-out"
  }
  foreach row_object [$block getRows] {
    if {[overlaps [box_of $row_object] $wanted]} {
      lappend keepout_errors "row [$row_object getName] enters the keep-out of [$inst getName]"
    }
  }
}
# Cells are held out of the keep-outs once they sit in rows. Global
# placement alone leaves them anywhere, so then only rows are checked.
set row_ys {}
foreach row_object [$block getRows] {
  dict set row_ys [lindex [$row_object getOrigin] 1] 1
}
set off_row 0
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lappend cells $inst
  if {![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
    incr off_row
  }
}
if {$off_row} {
  puts "SKIP keepout_cells: $off_row cells are not in rows yet (global placement), so only rows are held to the keep-outs"
} else {
  foreach inst $cells {
    set box [box_of $inst]
    foreach macro $macros {
      if {[overlaps $box [grown [box_of $macro] $halo_dbu]]} {
        lappend keepout_errors "[$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$keepout_errors eq {} && $macro_halo > 0}] keepouts \
  [expr {$keepout_errors eq {} ? "[format %.1f $macro_halo] um round each macro" : [join [lrange $keepout_errors 0 9] "; "]}]

# pins: edge, layer, track, link order and the clock group
set pin_errors {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    lappend pin_errors "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == $die_lx} {
    set edge west
  } elseif {[$box xMax] == $die_ux} {
    set edge east
  } elseif {[$box yMin] == $die_ly} {
    set edge south
  } elseif {[$box yMax] == $die_uy} {
    set edge north
  } else {
    set edge inside
  }
  set expected {}
  foreach {side patterns} $edge_targets {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq {}} {
        set expected $side
      }
    }
  }
  if {$edge ne $expected} {
    lappend pin_errors "$name on the $edge edge, not $expected"
  }
  if {$edge in {west east}} {
    set on_track [expr {($y - round(0.012 * $dbu)) % round(0.048 * $dbu) == 0}]
    set wanted_layer M4
  } else {
    set on_track [expr {($x - round(0.012 * $dbu)) % round(0.048 * $dbu) == 0}]
    set wanted_layer M5
  }
  if {$layer ne $wanted_layer || !$on_track} {
    lappend pin_errors "$name on $layer, [expr {$on_track ? {on} : {off}}] track"
  }
  dict set pins $name [list $edge $x $y]
}
verdict [expr {$pin_errors eq {}}] pin_sides \
  [expr {$pin_errors eq {} ? "[dict size $pins] pins on their edges, M4 and M5 tracks" : [join [lrange $pin_errors 0 9] "; "]}]

set order_errors {}
set previous_lowest {}
foreach pattern $link_groups {
  set ys {}
  dict for {name place} $pins {
    if {[string match $pattern $name]} {
      lappend ys [lindex $place 2]
    }
  }
  if {$ys eq {}} {
    lappend order_errors "no $pattern pin"
    continue
  }
  set ys [lsort -integer $ys]
  if {$previous_lowest ne {} && [lindex $ys end] >= $previous_lowest} {
    lappend order_errors "$pattern is not south of the link before it"
  }
  set previous_lowest [lindex $ys 0]
}
verdict [expr {$order_errors eq {}}] link_order \
  [expr {$order_errors eq {} ? "link0, link1, link2 from north to south" : [join $order_errors "; "]}]

set south {}
dict for {name place} $pins {
  if {[lindex $place 0] eq "south"} {
    lappend south [list $name [lindex $place 1]]
  }
}
set south [lsort -integer -index 1 $south]
set positions {}
foreach port $clock_ports {
  lappend positions [lsearch -index 0 $south $port]
}
set positions [lsort -integer $positions]
set middle [expr {($die_lx + $die_ux) / 2.0}]
set clock_xs {}
foreach port $clock_ports {
  if {[dict exists $pins $port]} {
    lappend clock_xs [lindex [dict get $pins $port] 1]
  }
}
set clock_centre [expr {$clock_xs eq {} ? 0 : ([tcl::mathfunc::min {*}$clock_xs] + [tcl::mathfunc::max {*}$clock_xs]) / 2.0}]
verdict [expr {[lindex $positions 0] >= 0 && [lindex $positions end] - [lindex $positions 0] == [llength $clock_ports] - 1 \
  && abs($clock_centre - $middle) < 0.05 * ($die_ux - $die_lx)}] clock_pins \
  [format "clock pins side by side, centred %.1f um from the middle of the south edge" [um [expr {abs($clock_centre - $middle)}]]]

# routing layers
set bottom [$block getMinRoutingLayer]
set top [$block getMaxRoutingLayer]
set top_limit [[$tech findLayer $top_layer_limit] getRoutingLevel]
lassign [split $signal_layers -] setting_bottom setting_top
verdict [expr {$bottom >= 1 && $top == $top_limit && $setting_top eq $top_layer_limit \
  && [[$tech findLayer $setting_bottom] getRoutingLevel] >= 1}] routing_layers \
  "signals on routing levels $bottom to $top in the database, $signal_layers in the settings, limit M1 to $top_layer_limit"

set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_limit} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
verdict [expr {$high_wires eq {}}] signal_wires \
  [expr {$high_wires eq {} ? "no signal wire above $top_layer_limit" : "above $top_layer_limit: [lrange $high_wires 0 9]"}]

# scan chains
# Every chain is followed back from its scan output to a scan input, and
# every flop's clock back to the cell that starts its tree.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_start {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_outputs $index
  }
}
set scan_outputs [lsort -integer $scan_outputs]
set scan_inputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr scan_inputs
  }
}

set port_errors {}
set length_errors {}
set domain_errors {}
set end_errors {}
set lengths {}
set seen {}
set domain_roots [dict values $scan_domains]
foreach index $scan_outputs {
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  set flops {}
  set start {}
  while {$net ne "NULL" && [llength $flops] <= [llength $scan_flops]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne {}} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$start ne "scan_in\[$index\]" || $flops eq {}} {
    set found [expr {$start eq {} ? "no scan input" : $start}]
    lappend port_errors "scan_out\[$index\] leads back to $found through [llength $flops] flops"
  }
  if {$flops eq {}} {
    continue
  }
  lappend lengths [llength $flops]
  if {[llength $flops] > $chain_limit} {
    lappend length_errors "chain $index holds [llength $flops] flops"
  }
  set starts {}
  foreach inst $flops {
    dict incr seen $inst
    set clock_net [[$inst findITerm CLK] getNet]
    if {![info exists clock_of($clock_net)]} {
      set clock_of($clock_net) [clock_start $clock_net]
    }
    dict set starts $clock_of($clock_net) 1
  }
  set starts [dict keys $starts]
  if {[llength $starts] != 1 || [lindex $starts 0] ni $domain_roots} {
    lappend domain_errors "chain $index is clocked from [join $starts {, }]"
  }
  # the chain is listed from scan_out back to scan_in
  if {[string match $scan_sync_first_stage [[lindex $flops 0] getName]]} {
    lappend end_errors "chain $index ends on [[lindex $flops 0] getName]"
  }
}
set chained 0
set twice 0
dict for {inst count} $seen {
  incr chained
  if {$count > 1} {
    incr twice
  }
}
set longest [expr {$lengths eq {} ? 0 : [tcl::mathfunc::max {*}$lengths]}]
set shortest [expr {$lengths eq {} ? 0 : [tcl::mathfunc::min {*}$lengths]}]

if {$scan_flops eq {}} {
  lappend port_errors "no scan flop in the database"
}
if {$scan_outputs eq {} || [llength $scan_outputs] != $scan_inputs} {
  lappend port_errors "[llength $scan_outputs] scan outputs and $scan_inputs scan inputs"
}
if {$chained != [llength $scan_flops] || $twice} {
  lappend port_errors "$chained of [llength $scan_flops] scan flops chained, $twice of them twice"
}
verdict [expr {$port_errors eq {}}] scan_chains [expr {$port_errors eq {} ? \
  "[llength $lengths] chains from scan_in to scan_out of the same index, all [llength $scan_flops] scan flops chained once" : \
  "[llength $port_errors] faults: [join [lrange $port_errors 0 9] {; }]"}]
foreach {item errors passed} [list \
  chain_length $length_errors "longest $longest, shortest $shortest, at most $chain_limit" \
  chain_domains $domain_errors "each chain on one of [join $domain_roots {, }]" \
  chain_ends $end_errors "no chain ends on a synchronizer's first stage"] {
  if {$lengths eq {}} {
    verdict 0 $item "no stitched chain to check"
  } else {
    verdict [expr {$errors eq {}}] $item [expr {$errors eq {} ? $passed : [join [lrange $errors 0 9] "; "]}]
  }
}
verdict [expr {$scan_chain_limit <= $chain_limit}] chain_setting "scan_chain_limit $scan_chain_limit"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
