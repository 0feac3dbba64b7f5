r34: size check at the locked cell count of 48,000
==================================================

The locked limits give cells = 48000, and sign-off's size check allows up to
1.5 times that, 72,000 cells, buffers and ties aside. The check ran on the
synthesized netlists of release 1.1 and of the 1.2 ECO configuration, both
made on this machine by the synthesis of commit 119c0d6 (1.1's settings and
script; 164 s and 160 s). The configurations are those of 119c0d6 with the
new limits file, in a clone of that commit::

   signoff run signoff/murten_rob.toml --only size
   PASS  size         2 of 2 items passed, 26 s
   figures: synth_cells=64723

   signoff run signoff/murten_rob_eco.toml --only size
   PASS  size         2 of 2 items passed, 30 s
   figures: synth_cells=65119

.. list-table::
   :header-rows: 1

   * - configuration
     - cells counted by the check
     - synthesized cells
     - registers
     - verdict
   * - 1.1 (murten_rob)
     - 59,411 (at most 72,000)
     - 64,723
     - 15,924
     - pass
   * - 1.2 ECO (murten_rob_eco)
     - 59,854 (at most 72,000)
     - 65,119
     - 16,024
     - pass
   * - the mended design (murten_rob at fcd2a74, synthesis of run r35)
     - 59,353 (at most 72,000)
     - 64,551
     - 16,004
     - pass

The third row is the same check on the synthesized netlist of run r35,
which builds the patched copy (1.2's change and the mends) with the flow of
fcd2a74: ``signoff run signoff/murten_rob.toml --only size -D flow=...``,
PASS, synth_cells=64551. Every run is PARTIAL, since only the size check ran.
