set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $output_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Follows a clock net back through buffers, inverters and clock gates, and
# returns the port or the cell output where the clock starts.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell [$inst getName]]
    }
  }
}

# Scan inputs are held low, and scan enables buffered, in groups of flops
# until the chains are stitched. One net of fifteen thousand pins would make
# every timing update in placement crawl.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_tag]
set buffer_master [$db findMaster $scan_enable_buffer]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set tie_count 0
set buffer_count 0

proc add_scan_tie {} {
  global block tie_master tie_count tie_net
  set tie [odb::dbInst_create $block $tie_master scan_tie_low_$tie_count]
  set tie_net [odb::dbNet_create $block scan_tie_low_$tie_count]
  [$tie findITerm L] connect $tie_net
  incr tie_count
}

proc add_enable_buffer {} {
  global block buffer_master scan_enable_net buffer_count enable_net
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$buffer_count]
  set enable_net [odb::dbNet_create $block scan_enable_$buffer_count]
  [$buffer findITerm A] connect $scan_enable_net
  [$buffer findITerm Y] connect $enable_net
  incr buffer_count
}

# swap plain flops for scan flops of the same drive and flavour
set swapped 0
set swapped_by_domain {}
set left_by_pattern {}
set left_by_clock {}
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive tag]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend other_flops "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]

  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend left_by_pattern $name
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists roots($clock_net)]} {
    set roots($clock_net) [clock_root $clock_net]
  }
  set root $roots($clock_net)
  if {[lindex $root 0] ne "cell" || [lindex $root 1] ni [dict values $scan_domains]} {
    lappend left_by_clock "$name [lindex $root 1]"
    continue
  }
  dict incr swapped_by_domain [lindex $root 1]

  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$swapped % $scan_group_size == 0} {
    add_enable_buffer
  }
  if {$swapped % $scan_tie_group_size == 0} {
    add_scan_tie
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set report [open $output_dir/reports/scan_swap.txt w]
puts $report "swapped to SDFH: $swapped"
dict for {domain root} $scan_domains {
  puts $report "  $domain ($root): [expr {[dict exists $swapped_by_domain $root] ? [dict get $swapped_by_domain $root] : 0}]"
}
puts $report "left by name: [llength $left_by_pattern]"
foreach name $left_by_pattern {
  puts $report "  $name"
}
puts $report "left by clock: [llength $left_by_clock]"
foreach entry $left_by_clock {
  puts $report "  $entry"
}
puts $report "other sequential cells: [llength $other_flops]"
foreach entry $other_flops {
  puts $report "  $entry"
}
puts $report "scan inputs tied low by $tie_count tie cells until stitching, SE buffered by $buffer_count buffers"
close $report
puts [exec cat $output_dir/reports/scan_swap.txt]

if {$swapped == 0} {
  error "no flop was swapped"
}

write_db $output_dir/2_1_scan.odb
