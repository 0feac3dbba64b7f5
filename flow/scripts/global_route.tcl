set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

set input_db $output_dir/4_cts.odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/hold_fix.tcl

# constraints with the tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
set_dont_use $repair_dont_use
unset_dont_use $hold_cells

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
  -congestion_iterations $congestion_iterations \
  -congestion_report_file $output_dir/reports/5_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
set report $output_dir/reports/5_1_grt.rpt
file delete $report
report_slack grt_first $report

# Repairs follow only a miss. Each is routed again incrementally, since the
# legaliser moves cells under existing routes.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design -verbose
  global_route -start_incremental
  detailed_placement -max_displacement $grt_max_displacement
  global_route -end_incremental -congestion_report_file $output_dir/reports/5_1_congestion_repair_design.rpt
  estimate_parasitics -global_routing

  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_tns_end_percent -verbose
  global_route -start_incremental
  detailed_placement -max_displacement $grt_max_displacement
  global_route -end_incremental -congestion_report_file $output_dir/reports/5_1_congestion_repair_timing.rpt
  estimate_parasitics -global_routing

  global_route -start_incremental
  set hold_cells_inserted [bulk_hold_fix $grt_hold_margin $bulk_hold_rounds $grt_max_displacement grt_hold]
  puts "hold delay cells: $hold_cells_inserted"
  global_route -end_incremental -congestion_report_file $output_dir/reports/5_1_congestion_hold.rpt
  estimate_parasitics -global_routing
}

# antennas
set antenna_nets [check_antennas -report_file $output_dir/reports/5_1_antennas.rpt]
if {$antenna_nets} {
  repair_antennas -iterations $antenna_iterations
  check_placement -verbose -report_file_name $output_dir/reports/5_1_legality.rpt
  set antenna_nets [check_antennas -report_file $output_dir/reports/5_1_antennas.rpt]
}
puts "nets breaking the antenna rules after global route: $antenna_nets"

# reports
estimate_parasitics -global_routing
report_slack grt $report
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report

write_db $output_dir/5_1_grt.odb
