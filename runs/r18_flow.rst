r18: the flow again from synthesis, with the fixes that r17 called for
=====================================================================

``make flow-eco FLOW_THREADS=8``: synthesis to placement from commit
539e550 (the RTL, grid and constraint changes of cf558b0, and the scan ports
false against the functional clocks), the tree and routing stages from
ffbf307 (a buffer between each clock port and its registers), and the ECO
stage from f55dd45. The stage hashes of f55dd45 equal those of the inputs
that built these databases. Detailed routing ran on 14
threads (ROUTE_THREADS=14) and the ECO's router on 10. The stage databases
are build/flow/*.odb; signoff ran on copies (build/r18: the finish stage,
build/r19: the ECO stage).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - placement
     - 253
     - +28.8
     - +5.0
     - ideal clocks, placement parasitics
   * - tree (4_1_tree)
     - 320
     - not timed
     - not timed
     - 21 trunk nets under the rule; 8 mux synchronizers behind one buffer
       for each of mac_clk, sys_clk and scan_clk; ring tree lifted by 14
       delay buffers
   * - timing repair (4_cts)
     - 892
     - +8.1
     - -8.5 (1 endpoint)
     - 9,168 hold delay cells; the one miss is a scan_clk path into a ring
       synchronizer's first stage
   * - global route (5_1_grt)
     - 1,050
     - +0.8
     - -0.5 (1 endpoint)
     - no overflow; M7 carries 0.72% of the signal demand; 267 hold cells
   * - detailed route (5_2_route)
     - 1,178
     - not timed
     - not timed
     - no marker after four passes
   * - finish (6_final)
     - 323
     - +6.1
     - -3.7 (4 endpoints)
     - OpenRCX; the misses are scan_in paths; 24 slew violations on one
       114-pin net (place8631)
   * - ECO (7_eco)
     - 1,338
     - +6.1
     - +2.1
     - 10 hold cells and one buffer; 321 nets routed again, no marker; no
       slew or capacitance violation

Area after the ECO: 14,819 um2 of cells and macros, 59% of the core.

Two ECO attempts before this one stopped in detailed routing with DRT-1231
(no access point) on the SE pins of g_link[0].u_ingress.entry_sn[6] and
u_scoreboard_pipe.clear_row_q[47], both on scan-enable nets that no edit
touched. A retry inside the same session began from 22,730 markers and was
stopped. Routing those two cells' nets and their neighbours' again from the
start of the stage (eco_reroute_cells) cleared it.

Project checks on the finish stage of r18 (build/r18/6_final.odb):

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - check-clock
     - insertion 390.3 ps (high), 392.0 ps (low); skew 89.0 ps in both,
       over the 80 ps limit: the SRAM clock pins arrive at 301 to 339 ps,
       the latest register (u_scoreboard_pipe.modify_zero) at 390 ps
   * - check-slvt
     - 10.24%
   * - check-utilization
     - 53.84% at the floorplan, 58.82% at the end
   * - check-scan
     - 56 chains shifted over 500 edges, pass
   * - check-power
     - idle power ratio 6.15% (22.4 mW standard cells at full load, 1.38 mW
       idle)
   * - check-xcheck, check-switching
     - pass; shortest core_clk pulse 555 ps

A sign-off run restricted to the checks that r17 failed (``--only
ir,drc,clocks,rtl`` on build/r18) passed all four: IR drop 1.58% on VDD and
1.74% on VSS, over 18 pin shapes per net on M9; clocks 21 of 21; drc 3 of 3;
rtl 7 of 7, with 25 of 48,808 compare points resting on random cycles. A
complete run on the same finish stage was stopped after its timing checks,
once the ECO database existed; before the stop it had failed electrical (24
slew violations on net8623, worst 334.4 ps at FF against 320) and hold in
mode shift at FF (-3.0 ps on 28 link data inputs).
