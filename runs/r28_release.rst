r28: release 1.1, ``make signoff`` in a fresh clone and the release run
=========================================================================

Commit 9316c50 (design and flow of 8ba88be) was cloned into an empty folder
and ``make signoff`` ran there with build/ empty and a clean environment, at
the Makefile's thread counts. It ended with exit 0 in about 2 hours (09:32 to
11:31); the flow from synthesis to the GDS took 5,679 s by its stage times
(tree repair 1,177 s, detailed route 917 s, ECO 1,061 s in one attempt).

- ``signoff run --record`` (the Makefile's signoff-run): SIGNOFF PASS, 28
  passed; the record check wrote 18 figures (runs/signoff.csv, committed).
  Setup +4.4 ps (high, SS), hold +2.7 ps (FF), hold in mode shift at SS
  +20.2 ps, clock slew 47.2 ps at TT, static drop 1.74%, cell area 11,072
  um2, sign-off power 51.75 mW at TT.
- ``signoff run signoff/murten_rob.toml -j 12 --release`` on the same
  database, with that record: SIGNOFF PASS, 29 passed, record 20 of 20, in
  1,105 s.
- Project checks (build/signoff_checks.log): all passed. Insertion 375.8 /
  378.2 ps (high / low), skew 67.0 ps, SLVT 2.14%, utilization 53.98% /
  56.02%, idle ratio on the netlist activity 12.29% at SS and 7.67% at TT
  (15,924 of 15,924 registers toggle as in the RTL run), clock network 3.881
  mW at full load at TT (1.0: 5.263, -26.3%) and 0.208 mW of leakage at SS
  idle (1.0: 1.367), switching-netlist slow and fast pass and both faults
  fail at the mux.
- Clock tree (scripts/clock_tree_stats.tcl on 7_eco.odb): 2,191 cells, 227
  SLVT, no dummy loads, 1,426 leaf nets of 11.0 sinks; the same as r27.
  Routed picture: runs/r28_routed.png.

The ECO stage is the only stage whose scripts differ from r27's (10c716d to
8ba88be changes flow/scripts/eco.tcl, flow/settings/eco_reroute.tcl and
flow/backend.mk's ECO inputs); its result repeats the trial of runs/r27_release.rst.
The power tables by group repeat r27's within 0.01 mW. CI on a clean clone at
9316c50 passed in 624 s beside this run.

The full before-and-after tables against release 1.0 (power by group at SS
and TT on the netlist activity, clock tree, arrivals) are in
runs/r29_repeat.rst: r29 rebuilt this release from a fresh clone of ecd81ad,
the same design and flow, on a replacement machine, and every figure of
this record came out the same. The per-group figures of r28 itself were in
its clone's build/signoff_checks.log, which was lost with that machine.
