set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/finish.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

# Both corners with the views' parasitics, so that each port budget refers
# to the register nearest the mean clock arrival at both.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}

# The project's mode constraints place the port budgets with the sign-off
# helper. write_sdc gives the same constraints as plain SDC, with each
# reference pin named, so that the hand-off file stands alone.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set sdc $views_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc

# write_sdc gives no units; the kit's libraries are in ps and fF
set channel [open $sdc]
set text [read $channel]
close $channel
set channel [open $sdc w]
puts -nonewline $channel [string map [list "current_design $design\n" "current_design $design\nset_units -time ps -capacitance fF\n"] $text]
close $channel
