set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/place.tcl

set input_db $output_dir/3_1_place_gp.odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# electrical repair
repair_design -verbose

# legal placement
detailed_placement -max_displacement $max_displacement
improve_placement -random_seed $seed
optimize_mirroring
estimate_parasitics -placement

# Setup is repaired at the slow corner and hold at the fast one, both loaded,
# so neither repair breaks the other corner.
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# slew and load again after the upsizing
repair_design -verbose
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_connect

check_placement -verbose -report_file_name $output_dir/reports/3_place_legality.rpt
estimate_parasitics -placement

# reports
set report $output_dir/reports/3_place.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::teeFileAppendBegin $report
report_design_area
utl::teeFileEnd
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
puts [exec head -8 $report]

write_db $output_dir/3_place.odb

# Congestion estimate only: the routes are not kept.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
utl::teeFileBegin $output_dir/reports/3_place_congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets $congestion_skip_fanout \
  -congestion_report_file $output_dir/reports/3_place_overflow.rpt -verbose
utl::teeFileEnd
