read_db $::env(SCAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Fault for the bench's own test, in this copy only: "invert N" puts an
# inverter in front of the middle flop of chain N, "break N" ties that
# flop's scan input low.
if {$::env(SCAN_FAULT) ne {}} {
  lassign $::env(SCAN_FAULT) kind chain
  set bterm [$block findBTerm scan_out\[$chain\]]
  if {$bterm eq "NULL"} {
    error "no scan_out\[$chain\]"
  }

  # flops of the chain, from scan_out back
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {[llength $flops] < 2} {
    error "chain $chain has [llength $flops] flops"
  }
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  set scan_input [$victim findITerm SI]
  set old_net [$scan_input getNet]
  set fault_net [odb::dbNet_create $block scan_fault_net]
  $scan_input disconnect
  $scan_input connect $fault_net
  switch $kind {
    invert {
      set cell [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_fault_inverter]
      [$cell findITerm A] connect $old_net
      [$cell findITerm Y] connect $fault_net
    }
    break {
      set cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
      [$cell findITerm L] connect $fault_net
    }
    default {
      error "unknown fault $kind"
    }
  }
  puts "fault: $kind at [$victim getName], flop [expr {[llength $flops] - [llength $flops] / 2}] of [llength $flops] in chain $chain"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
