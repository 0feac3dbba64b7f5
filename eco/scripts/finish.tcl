set flow_dir [file dirname [file dirname [file normalize [info script]]]]/../flow
source $flow_dir/settings/common.tcl
source $flow_dir/settings/finish.tcl
source [file dirname [file normalize [info script]]]/../settings.tcl

set stage $::env(ECO_FINISH_OUTPUT)
set input_db $output_dir/$::env(ECO_FINISH_INPUT).odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/net_names.tcl
set block [ord::get_db_block]

# fill and supplies
filler_placement $fill_cells
check_placement -verbose -report_file_name $output_dir/reports/${stage}_legality.rpt
global_connect
rename_clashing_nets

write_db $output_dir/$stage.odb
write_def $output_dir/$stage.def
write_verilog -remove_cells [physical_masters] $output_dir/$stage.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/$stage.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file

# reports
set report $output_dir/reports/$stage.rpt
file delete $report
report_slack $stage $report
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 >> $report
