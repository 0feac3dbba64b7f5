set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/finish.tcl

set input_db $output_dir/5_2_route.odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/net_names.tcl
set block [ord::get_db_block]

# fill and supplies
filler_placement $fill_cells
check_placement -verbose -report_file_name $output_dir/reports/6_final_legality.rpt
global_connect

rename_clashing_nets
# Database, DEF and netlist come before extraction, which drops the
# router's patches.
write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def
write_verilog -remove_cells [physical_masters] $output_dir/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file

# reports
set report $output_dir/reports/6_final.rpt
file delete $report
report_slack final $report
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 >> $report
sta::redirect_file_append_begin $report
report_power -scene slow
report_cell_usage
sta::redirect_file_end
