set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl

# One corner a session, because with both loaded one corner's delays reach
# the other's file. No constraints are read, since the modes' case analysis
# would leave the idle inputs of the clock mux without delays.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)
read_spef -corner $corner $::env(VIEW_SPEF)

write_sdf -scene $corner -divider / -include_typ -digits 2 -no_timestamp $::env(VIEW_SDF)
