r17: complete sign-off run on the routed block
==============================================

``signoff run signoff/murten_rob.toml -D stage=6_final -D flow=build/r17 -j 7
--record`` ran every check, in all three modes at the slow, typical and fast
corners, on a copy of the finish stage's database, GDS, netlist and SPEF of
r15 (layout of commit 084ab6d; configuration of commit 61352dc with the
``flow`` variable added). It took 32 minutes. The verdict was SIGNOFF FAIL:
24 checks passed, clocks failed, and rtl, ir and slack were open (each
failing item stood in signoff/pending). This is the first complete sign-off
run of the block; r16 was the same run stopped before its last checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, macros, routing
     - pass
   * - bench, coverage, mutants, goals (997.6 MPDU per 1,000 cycles)
     - pass
   * - equiv, crossings, lvs, drc, gatesim
     - pass
   * - power (53.7 mW), corners, parasitics, electrical
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - clocks
     - fail: 15 of 21 items
   * - slack
     - open: hold in modes high and low at FF, and in mode shift
   * - ir
     - open: 4.21% on VDD, 4.38% on VSS
   * - rtl
     - open: 193 registers and 3 macro inputs
   * - levels, faults, record
     - N/A: the block is flat, no project fault is listed, and this run
       wrote runs/signoff.csv (18 figures) rather than comparing with it
   * - antenna, frozen, rebuilt
     - N/A

The items that failed, as the command printed them (shortened)::

    fail tree/high: mac_clk, scan_clk, sys_clk: drives 8 registers with no tree between
    fail slew/high/TT: 63.832 ps (at most 60), u_clock_control.u_sys_seen_by_scan.stage1$_DFF_PN0_/CLK; 8 of 15924 pins over
    (the same two items in modes low and shift)
    fail hold/high/FF: -0.001853 ns, release_onehot[15]$_DFF_P_/QN to bm_data[9]$_DFF_P_/SI; 7 of 32506 endpoints miss
    fail hold/shift/SS: -0.084277 ns, scan_in[1] to u_config_ring.g_shadow[3].entry[6]$_DFF_P_/SI; 53 of 32567 endpoints miss
    fail hold/shift/FF: -0.055194 ns, scan_in[1] to u_config_ring.g_shadow[3].entry[6]$_DFF_P_/SI; 182 of 32567 endpoints miss
    fail drop/VDD: 4.2129 % (at most 2.5), 29.5 mV at u_scoreboard_pipe.g_bank[2].u_bank.u_macro (121.68, 113.736)
    fail drop/VSS: 4.3829 % (at most 2.5), 30.7 mV at u_scoreboard_pipe.g_bank[2].u_bank.u_macro (121.68, 114.12)
    fail registers: 193 of 15991 registers' next states differ from the RTL: u_bitmap_export.rows[1][63], ...
    fail macros: 3 of 663 macro inputs differ from the RTL: u_descriptor_store.g_bank[2].u_bank.u_macro/addr_in[7], ...

Causes, as read from the run's files
------------------------------------

- clocks: the tree stage takes out the buffers that the tree builder puts on
  the clock port nets, so that the mux gates sit right on the ports. That also
  left the mux's own synchronizers (8 registers) on the port nets, with no
  tree between and 63.8 ps of slew. Fix in the tree stage: one buffer a port
  in front of those registers.
- rtl: points.txt lists the netlist's bitmap_export registers as rows[0..3]
  of 256 bits and row_pair[0..127]: synthesis read the 16 x 64 row buffer as a
  memory and packed it into 256-bit words, so a netlist name such as
  rows[2][36] holds the RTL's rows[8][36]. The three address inputs are bit 7
  of each descriptor bank's head address, a register loaded with a constant
  that synthesis removed while the RTL leaves its start state free
  (u_descriptor_store.g_write[1].oldest_address[7] has no partner). Fix in the
  RTL: sixteen named row registers, and the constant bit taken out of the
  register.
- ir: the current file and the drop map (20 um bins) put the worst drop at
  the macro row, 20 to 30 mV over the scoreboard banks, against 1 to 4 mV
  over most of the core. The run reads M7 to M9 at 0.4 ohm a square; with
  M7 straps 21.6 um apart, each SRAM (16.7 um wide, 3.6 mA) drew its current
  through one 0.544 um M7 strap. Fix in the grid: M7 straps every 5.4 um, and
  M8 and M9 every 10.8 um.
- hold in mode shift: the paths from the scan_in ports to the first flop of
  each chain, which the flow timed against a virtual tester clock with no
  hold check. Fix in the flow constraints: scan_in and scan_out take the
  shift mode's budgets against scan_clk.
- hold at FF in modes high and low: 7 scan inputs 1.9 ps short, which the
  ECO stage was to repair; it had not been run.

runs/r17_routed.png is the same r15 layout drawn by the new picture script
(M3 to M7 in solid colours, M8 and M9 straps as outlines). The macro row lies
along the north edge; the dense M5 and M6 wiring shows over the descriptor
store and the release engine.
