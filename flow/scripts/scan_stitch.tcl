set db [ord::get_db]
set block [ord::get_db_block]

# Follows a net back through buffers, inverters and clock gates to the
# first other driver, and returns its instance name.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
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

# scan flops by clock tree
set domain_of_root {}
dict for {domain root} $scan_domains {
  dict set domain_of_root $root $domain
}
set flops_by_domain {}
set domain_of_flop {}
set sync_firsts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists source_of($clock_net)]} {
    set source_of($clock_net) [clock_source $clock_net]
  }
  if {![dict exists $domain_of_root $source_of($clock_net)]} {
    error "scan flop [$inst getName] is clocked from '$source_of($clock_net)', outside the scanned trees"
  }
  set domain [dict get $domain_of_root $source_of($clock_net)]
  dict lappend flops_by_domain $domain $inst
  dict set domain_of_flop $inst $domain
  if {[string match $scan_sync_first_stage [$inst getName]]} {
    lappend sync_firsts $inst
  }
}

# Synchronizer stages: each first stage and the flops that its output
# reaches through buffers and inverters.
set sync_stage {}
foreach first $sync_firsts {
  dict set sync_stage $first 1
  set nets [list [[$first findITerm QN] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set sync_stage $load 1
      }
    }
  }
}

# chains per domain
# Every domain first gets the fewest chains that keep it within the limit.
# The rest go one at a time to the domain with the longest chains.
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  if {[$block findBTerm scan_out\[$chain_count\]] eq "NULL"} {
    error "scan_in\[$chain_count\] has no scan_out"
  }
  incr chain_count
}
set chains_of {}
set assigned 0
dict for {domain flops} $flops_by_domain {
  set count [expr {([llength $flops] + $scan_chain_limit - 1) / $scan_chain_limit}]
  dict set chains_of $domain $count
  incr assigned $count
}
if {$assigned > $chain_count} {
  error "$assigned chains are needed for $scan_chain_limit flops each, the block has $chain_count"
}
while {$assigned < $chain_count} {
  set longest {}
  set longest_average 0.0
  dict for {domain flops} $flops_by_domain {
    set average [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
    if {$average > $longest_average} {
      set longest $domain
      set longest_average $average
    }
  }
  dict incr chains_of $longest
  incr assigned
}

# Order by location. Each domain is cut into strips of equal flop count from
# west to east, one a chain, and a chain climbs and descends its strip in
# columns. With an even number of columns both ends lie at the south edge,
# next to the scan pins.
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round($scan_column_width * $dbu)}]
set chains {}
dict for {domain flops} $flops_by_domain {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set count [dict get $chains_of $domain]
  set total [llength $placed]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$total / $count + ($i < $total % $count)}]
    set strip [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length

    set strip_lx [lindex $strip 0 0]
    set strip_width [expr {max(1, [lindex $strip end 0] - $strip_lx)}]
    set columns [expr {max(2, 2 * round(double($strip_width) / (2 * $column_width)))}]
    set keyed {}
    foreach entry $strip {
      lassign $entry x y inst
      set column [expr {min($columns - 1, ($x - $strip_lx) * $columns / $strip_width)}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $height $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }

    # Synchronizer stages are kept off both ends, so that no port sees a
    # first stage and no chain starts or ends in a crossing. Those found in
    # the last places move just ahead of them, and the head is done the same
    # way on the reversed list.
    foreach end {tail head} {
      if {$end eq "head"} {
        set order [lreverse $order]
      }
      set kept {}
      set passed {}
      set position [expr {[llength $order] - 1}]
      while {[llength $kept] < $scan_sync_end_margin && $position >= 0} {
        set inst [lindex $order $position]
        if {[dict exists $sync_stage $inst]} {
          set passed [linsert $passed 0 $inst]
        } else {
          set kept [linsert $kept 0 $inst]
        }
        incr position -1
      }
      if {[llength $kept] < $scan_sync_end_margin} {
        error "a chain of $domain flops has too few flops outside synchronizers"
      }
      set order [concat [lrange $order 0 $position] $passed $kept]
      if {$end eq "head"} {
        set order [lreverse $order]
      }
    }
    lappend chains [list [lindex $strip 0 0] $domain $order]
  }
}

# Chains take the scan ports west to east, as the pins are placed.
set chains [lsort -integer -index 0 $chains]

# stitch
# The scan ties lose their last load here and go with their nets.
set tie_nets {}
set core [$block getCoreArea]
set buffer_master [$db findMaster $scan_port_buffer]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set chain 0
foreach entry $chains {
  set order [lindex $entry 2]

  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set head_net [odb::dbNet_create $block scan_head_$chain]
  [$input_buffer findITerm A] connect $port_net
  [$input_buffer findITerm Y] connect $head_net
  set pin [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$input_buffer getMaster] getWidth], [$pin xMin]))}]
  $input_buffer setLocation $x [expr {[$core yMin] + $row_height}]
  $input_buffer setPlacementStatus PLACED

  set previous_net $head_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set tie_net [$scan_input getNet]
    if {$tie_net ne "NULL"} {
      dict set tie_nets [$tie_net getName] $tie_net
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_link_[$inst getName]]
      [$inst findITerm QN] connect $previous_net
    }
  }

  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]] \
      && [llength [$port_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
    } else {
      error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
  }
  # The buffer sits at the last flop and drives the long wire, so the flop's
  # own functional net stays short.
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous_net
  [$output_buffer findITerm Y] connect $port_net
  $output_buffer setLocation {*}[[lindex $order end] getLocation]
  $output_buffer setPlacementStatus PLACED

  incr chain
}

dict for {name net} $tie_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    error "tie net $name still has $loads loads"
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Walks a chain back from its scan output to a port, and returns the flops
# from scan_in to scan_out, the inverting cells on the way and the port.
proc trace_chain {net} {
  set flops {}
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [lreverse $flops] $inversions [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list [lreverse $flops] $inversions {}]
}

# chain table, from the stitched netlist
set table [open $output_dir/reports/scan_chains.txt w]
set list [open $output_dir/scan_chains.list w]
puts $table [format "%-5s %-6s %6s %-9s %9s  %-56s %s" chain domain length inversion wire_um first last]
set total_wire 0.0
set longest 0
set shortest {}
set chained 0
set domain_counts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain [[$block findBTerm scan_out\[$chain\]] getNet]] flops inversions port
  if {$port ne "scan_in\[$chain\]" || $flops eq {}} {
    error "scan_out\[$chain\] does not lead back to scan_in\[$chain\]"
  }
  set domain [lsort -unique [lmap inst $flops {dict get $domain_of_flop $inst}]]
  if {[llength $domain] != 1} {
    error "chain $chain mixes the domains $domain"
  }
  set margin [expr {$scan_sync_end_margin - 1}]
  foreach inst [concat [lrange $flops 0 $margin] [lrange $flops end-$margin end]] {
    if {[dict exists $sync_stage $inst]} {
      error "chain $chain has the synchronizer stage [$inst getName] at an end"
    }
  }
  set wire 0
  set previous {}
  foreach inst $flops {
    set box [$inst getBBox]
    set here [list [$box xMin] [$box yMin]]
    if {$previous ne {}} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  set wire [expr {double($wire) / $dbu}]
  set total_wire [expr {$total_wire + $wire}]
  set length [llength $flops]
  set parity [expr {$inversions % 2 ? "odd" : "even"}]
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $table [format "%-5d %-6s %6d %-9s %9.1f  %-56s %s" $chain $domain $length $parity $wire $first $last]
  puts $list "$chain $domain $length $parity $first $last"
  set longest [expr {max($longest, $length)}]
  set shortest [expr {$shortest eq {} ? $length : min($shortest, $length)}]
  incr chained $length
  dict incr domain_counts $domain
}
puts $table ""
puts $table "chains $chain_count, flops $chained, longest $longest, shortest $shortest, limit $scan_chain_limit"
dict for {domain flops} $flops_by_domain {
  puts $table "domain $domain: [llength $flops] flops in [dict get $domain_counts $domain] chains"
}
puts $table "synchronizer stages [dict size $sync_stage], none within $scan_sync_end_margin places of a chain end"
puts $table [format "flop to flop wire %.0f um (Manhattan, cell origins)" $total_wire]
puts $table "wire_um leaves out the port connections."
puts $table "The inversion counts the scan flops and any inverter on the chain."
close $table
close $list
puts [exec tail -7 $output_dir/reports/scan_chains.txt]

set scan_flops 0
dict for {domain flops} $flops_by_domain {
  incr scan_flops [llength $flops]
}
if {$chained != $scan_flops || $longest > $scan_chain_limit} {
  error "$chained of $scan_flops scan flops chained, longest chain $longest"
}
