set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/scripts/backend.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# abstract and netlist
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [physical_masters] $views_dir/$design.v
  exit
}

# One corner a session, because with both loaded the fast view takes the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The model must not add the clock sources' latency a second time.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
