set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/route.tcl

read_db $output_dir/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# M1 serves the cells' pins only, as in the global routes.
set_routing_layers -signal $signal_layers -clock $clock_layers

file delete {*}[glob -nocomplain $output_dir/reports/5_2_route_drc.rpt*]
detailed_route \
  -output_drc $output_dir/reports/5_2_route_drc.rpt \
  -output_maze $output_dir/reports/5_2_route_maze.log \
  -droute_end_iter $route_end_iteration \
  -or_seed $seed \
  -drc_report_iter_step 8 \
  -verbose 1

# The router's own report lists every marker it could not clear.
set violations 0
if {[file exists $output_dir/reports/5_2_route_drc.rpt]} {
  set channel [open $output_dir/reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set summary [open $output_dir/reports/5_2_route.rpt w]
puts $summary "router violations $violations"
close $summary
puts "router violations after $route_end_iteration iterations: $violations"

check_antennas -report_file $output_dir/reports/5_2_antennas.rpt
if {$violations} {
  write_db $output_dir/5_2_route_failed.odb
  error "$violations routing violations remain, see 5_2_route_drc.rpt"
}
if {![design_is_routed]} {
  write_db $output_dir/5_2_route_failed.odb
  error "some nets are not routed"
}
report_design_area

write_db $output_dir/5_2_route.odb
