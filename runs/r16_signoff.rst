r16: first sign-off run on the routed block
===========================================

``signoff run signoff/murten_rob.toml -D stage=6_final -j 7`` was started on
the finish stage's database and GDS of r15 (commit 084ab6d, all three modes,
slow, typical and fast corners). The ECO stage was stopped to give it the
machine. When these figures were taken, 31 minutes in, the run had finished
the checks below, and clocks, sdc, constrained, exceptions, goals, levels,
faults and record were still running.
Those have no result here, and the run is not a complete sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, macros, routing
     - pass
   * - bench, coverage
     - pass
   * - equiv (routed against synthesized netlist), crossings
     - pass
   * - lvs, drc
     - pass
   * - gatesim (synthesized and routed netlists), mutants
     - pass
   * - power
     - pass
   * - corners, parasitics, electrical
     - pass
   * - slack
     - fail: hold in modes high and low at FF, and hold in mode shift
   * - ir
     - fail: 4.21% on VDD, 4.38% on VSS
   * - rtl
     - fail: 193 registers and 3 macro inputs
   * - antenna, frozen, rebuilt
     - N/A (no antenna rules in the kit, nothing frozen, no committed views)

The failing items, as the command printed them::

    fail hold/high/FF: -0.001853 ns (at least 0), release_onehot[15]$_DFF_P_/QN to bm_data[9]$_DFF_P_/SI; 7 of 32506 endpoints miss
    fail hold/shift/SS: -0.084277 ns (at least 0), scan_in[1] to u_config_ring.g_shadow[3].entry[6]$_DFF_P_/SI; 53 of 32567 endpoints miss
    fail hold/shift/FF: -0.055194 ns (at least 0), scan_in[1] to u_config_ring.g_shadow[3].entry[6]$_DFF_P_/SI; 182 of 32567 endpoints miss
    fail drop/VDD: 4.2129 % (at most 2.5), 29.5 mV at u_scoreboard_pipe.g_bank[2].u_bank.u_macro (121.68, 113.736)
    fail registers: 193 of 15991 registers' next states differ from the RTL: u_bitmap_export.rows[1][63], u_bitmap_export.rows[2][0], ...
    fail macros: 3 of 663 macro inputs differ from the RTL: u_descriptor_store.g_bank[2].u_bank.u_macro/addr_in[7], ...

Setup passes in every mode at every corner. Every failure stands in
signoff/pending with its figure.

Diagnosis so far
----------------

- Hold in modes high and low: 7 SI endpoints at -1.9 ps, the same that the
  finish stage reported. The ECO stage repairs such endpoints on the routed
  database, but it was not run to its end.
- Hold in mode shift: the worst paths start at the scan_in ports. The flow's
  constraints time the scan ports against a virtual tester clock with the
  hold check off, so no stage puts delay on them, while the shift constraints
  time them against scan_clk with an input delay of 0. The flow must give the
  scan ports a hold check against scan_clk.
- IR drop: the worst point is at scoreboard bank 2 in the macro row. The drop
  map has not been read yet.
- rtl: the routed netlist equals the synthesized one (equiv passes), so the
  difference is between the RTL and synthesis, in bitmap_export's row
  registers and in bit 7 of the descriptor banks' address. The points file
  of the check has not been read yet, so it is not known whether these are
  real synthesis differences or points that the random runs decided.
