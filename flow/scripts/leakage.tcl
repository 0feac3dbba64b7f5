# Leakage recovery on the routed database: cells with setup slack to spare
# move to a slower threshold voltage of the same outline (see
# leakage_recovery.tcl). No wire changes, so the finish stage's parasitics
# stay valid, and the ECO that follows times the result in a session of its
# own and repairs what the swaps left.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/eco.tcl

set input_db $output_dir/6_final.odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/leakage_recovery.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file
set report $output_dir/reports/6_1_leakage.rpt
file delete $report
report_slack leakage_before $report

proc flavour_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
      dict incr counts $tag
    }
  }
  return $counts
}
set flavours_before [flavour_counts]
set moved [recover_leakage $leakage_steps $leakage_thresholds $leakage_setup_floor $eco_hold_margin \
  $leakage_max_reverts]
set flavours_after [flavour_counts]
puts "cells moved to a slower flavour: $moved"
puts "cells by flavour before: $flavours_before; after: $flavours_after"

# The swaps change neither outline nor pins: the placement must stay legal.
check_placement -verbose -report_file_name $output_dir/reports/6_1_leakage_legality.rpt
write_db $output_dir/6_1_leakage.odb
