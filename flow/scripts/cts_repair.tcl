set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/cts.tcl

set input_db $output_dir/4_1_tree.odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/hold_fix.tcl

# constraints with the tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# timing repair
set_dont_use $repair_dont_use
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_tns_end_percent -verbose
set hold_cells_inserted [bulk_hold_fix $cts_hold_margin $bulk_hold_rounds $cts_max_displacement cts_hold]
puts "hold delay cells: $hold_cells_inserted"

# The mux, root gates and their enable drivers stand firm beside the clock
# pins, but repair may have upsized one into its neighbour, so the legalizer
# may move them now.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement $cts_max_displacement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $output_dir/reports/4_cts_legality.rpt
estimate_parasitics -placement

# reports
set report $output_dir/reports/4_cts.rpt
file delete $report
report_slack cts $report
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report

write_db $output_dir/4_cts.odb
