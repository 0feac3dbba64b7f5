set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/scan.tcl

# timing-driven placement weighs setup only, so the fast corner waits
set corners slow
set input_db $output_dir/2_3_pdn.odb
set sdc_file $::env(FLOW_SDC)
source $flow_dir/scripts/timing.tcl

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# scan ties stay as they are until stitching
set_dont_touch [get_nets scan_tie_low_*]
set_dont_touch [get_cells scan_tie_low_*]

# one tie cell for each constant load
foreach {cell pin} [list TIEHIx1_ASAP7_75t_$primary_tag H TIELOx1_ASAP7_75t_$primary_tag L] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$pin
}

# Synthesis buffers go, the scan enable buffers stay. remove_buffers takes
# every buffer when it is given none, so the list must not be empty.
set synthesis_buffers {}
foreach cell [get_cells -filter "ref_name =~ BUF*" *] {
  if {![string match scan_enable_buffer_* [get_name $cell]]} {
    lappend synthesis_buffers $cell
  }
}
if {$synthesis_buffers ne {}} {
  remove_buffers {*}$synthesis_buffers
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Ports under case analysis are skipped by buffer_ports, so they get their buffer here.
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {[string match *_clk $name]} {
    continue
  }
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$loads eq {}} {
    continue
  }
  set buffered [expr {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]}]
  if {!$buffered} {
    insert_buffer -buffer_cell $port_buffer -net $net -buffer_name input_buffer_$name
  }
}

# placement
set placement_args [list -density $place_density -pad_left 0 -pad_right 0 -force_center_initial_place]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
if {$routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# scan chains by location
unset_dont_touch [get_nets scan_tie_low_*]
unset_dont_touch [get_cells scan_tie_low_*]
source $flow_dir/scripts/scan_stitch.tcl

global_connect
estimate_parasitics -placement

set report $output_dir/reports/3_1_place_gp.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
utl::teeFileAppendBegin $report
report_design_area
utl::teeFileEnd
puts [exec cat $report]

write_db $output_dir/3_1_place_gp.odb
