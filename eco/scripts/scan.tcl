set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source $flow_dir/settings/scan.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl

read_db $output_dir/8_2_place.odb
set block [ord::get_db_block]

# chains as stitched in 1.1, from scan_out back to scan_in
proc trace_chain {net} {
  set flops {}
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [lreverse $flops] $inversions [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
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

set domains {}
set channel [open $::env(ECO_START_CHAINS)]
while {[gets $channel line] >= 0} {
  lassign $line chain domain
  dict set domains $chain $domain
}
close $channel

set chains {}
dict for {chain domain} $domains {
  lassign [trace_chain [[$block findBTerm scan_out\[$chain\]] getNet]] flops inversions port
  if {$port ne "scan_in\[$chain\]"} {
    error "scan_out\[$chain\] does not lead back to scan_in\[$chain\]"
  }
  dict set chains $chain [list $flops $inversions]
}

# new flops: scan flops without a scan input
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]

# Each new flop goes into the core chain with room that passes nearest to
# it, just ahead of that chain's nearest flop. It takes over that flop's scan
# input net, with any hold cells on it, and drives the flop's scan input.
set report [open $output_dir/reports/scan_insertions.txt w]
set touched {}
foreach new $new_flops {
  lassign [$new getLocation] x y
  set best {}
  dict for {chain entry} $chains {
    lassign $entry flops inversions
    if {[dict get $domains $chain] ne $eco_scan_domain || [llength $flops] >= $scan_chain_limit} {
      continue
    }
    set position 0
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position]
      }
      incr position
    }
  }
  if {$best eq {}} {
    error "no core chain has room for [$new getName]"
  }
  lassign $best distance chain position
  lassign [dict get $chains $chain] flops inversions
  set next [lindex $flops $position]
  set scan_input [$next findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$new findITerm QN] getNet]
  [$new findITerm SI] connect $link
  dict set touched [$link getName] 1
  dict set touched [[[$new findITerm QN] getNet] getName] 1
  dict set chains $chain [list [linsert $flops $position $new] [expr {$inversions + 1}]]
  puts $report [format "%-56s chain %2d before %-56s %6.1f um" [$new getName] $chain [$next getName] \
    [expr {double($distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
close $report

# chain table and list, as the flow writes them
set table [open $output_dir/reports/scan_chains.txt w]
set list [open $output_dir/scan_chains.list w]
puts $table [format "%-5s %-6s %6s %6s %-9s  %-56s %s" chain domain length added inversion first last]
set longest 0
dict for {chain entry} $chains {
  lassign [trace_chain [[$block findBTerm scan_out\[$chain\]] getNet]] flops inversions port
  if {$port ne "scan_in\[$chain\]"} {
    error "chain $chain is broken after the insertions"
  }
  set added 0
  foreach flop $flops {
    if {[lsearch -exact $new_flops $flop] >= 0} {
      incr added
    }
  }
  set length [llength $flops]
  set parity [expr {$inversions % 2 ? "odd" : "even"}]
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $table [format "%-5d %-6s %6d %6d %-9s  %-56s %s" $chain [dict get $domains $chain] $length $added $parity $first $last]
  puts $list "$chain [dict get $domains $chain] $length $parity $first $last"
  set longest [expr {max($longest, $length)}]
}
puts $table ""
puts $table "new flops [llength $new_flops], longest chain $longest, limit $scan_chain_limit"
close $table
close $list
puts [exec tail -1 $output_dir/reports/scan_chains.txt]
if {$longest > $scan_chain_limit} {
  error "a chain holds $longest flops"
}

set channel [open $output_dir/reports/touched_scan.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

write_db $output_dir/8_3_scan.odb
