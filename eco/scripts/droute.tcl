set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source $flow_dir/settings/route.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl

# detailed routing of the nets that route.tcl left without wires
set stage $::env(ECO_ROUTE_OUTPUT)
read_db $output_dir/${stage}_global.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router stops with DRT-1231 on a pin that has no access point, also on
# nets that no step touched. The cells named in an earlier attempt lose the
# wires of all their nets, which the router then makes again within their
# global routes.
set stuck_file $output_dir/reports/${stage}_stuck.txt
set stuck {}
if {[file exists $stuck_file]} {
  set channel [open $stuck_file]
  set stuck [split [string trim [read $channel]] "\n"]
  close $channel
}
set cleared 0
foreach name $stuck {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "stuck cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "cells without pin access in earlier attempts: [llength $stuck], nets cleared: $cleared"

file delete {*}[glob -nocomplain $output_dir/reports/${stage}_drc.rpt*]
set route_log ""
if {[catch {
  tee -variable route_log [list detailed_route \
    -output_drc $output_dir/reports/${stage}_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -or_seed $seed \
    -verbose 1]
} message]} {
  set found {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend found [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  set found [lsort -unique $found]
  set channel [open $stuck_file a]
  foreach name $found {
    if {$name ni $stuck} {
      puts $channel $name
    }
  }
  close $channel
  puts "detailed routing stopped: $message; cells without pin access: [join $found { }]"
  exit 2
}

set violations 0
if {[file exists $output_dir/reports/${stage}_drc.rpt]} {
  set channel [open $output_dir/reports/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
check_antennas -report_file $output_dir/reports/${stage}_antennas.rpt
if {$violations} {
  write_db $output_dir/${stage}_failed.odb
  error "$violations routing violations remain, see ${stage}_drc.rpt"
}
if {![design_is_routed]} {
  write_db $output_dir/${stage}_failed.odb
  error "some nets are not routed"
}
write_db $output_dir/$stage.odb
