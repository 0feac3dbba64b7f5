Murten-ROB integration notes
============================

Murten-ROB is delivered as one hard block for the Wi-Fi 7 client SoC. These
notes cover what the chip must provide around it and what the released block
measures. Port behaviour, formats and registers are specified in the
Murten-ROB interface, and the design itself in the Murten-ROB specification.
Release 1.1 is the layout of run r28 (commit 9316c50, NUM_SESSIONS = 24, 56
scan chains), a fresh-clone ``make signoff`` on which the release run passed
(SIGNOFF PASS). It was built again from a fresh clone of ecd81ad on a
replacement machine as run r29, which gave the same figures. The clock
arrivals, the switching on the routed netlist, the power and the views below
come from r29. Figures that name release 1.0's runs (r23, r24) were not
measured again on 1.1; the RTL, the ports, the constraints and the outline
are the same in both releases.

Release 1.2
-----------

Release 1.2 changes one register field. HOLE_TIMEOUT is 12 bits wide
([11:0], bits [31:12] read 0) where 1.0 and 1.1 have 8, so that a host can
set a 100 ms reorder timeout at either rate (Murten-ROB interface, Timeouts
and Register map). Software tells 1.2 from 1.1 by writing 0xFFF and reading
it back, since RING_ID is the same. Ports, pins, pin order, outline, clocks,
modes and the other registers are those of 1.1.

The change is an ECO on 1.1's routed database. It adds 100 flops (bits
[11:8] of HOLE_TIMEOUT and of each of the 24 timers), each on the clock net
of the bit below it, so no clock gate or clock buffer is added. The flops
join 13 existing core chains, the longest of which then holds 298 flops
(run r32), and the scan ports stay as they are. Release 1.1 holds no spare cells, so the ECO
places new cells in the free sites and changes the base layers. A change
made this way after masks would need every layer.

Against 1.1's views (run r32, ``make eco-report-views`` on the ECO database
that ``signoff`` passed in every check but its record):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - change from 1.1
   * - LEF
     - none: the abstract is the same file (pins, layers, outline and
       obstructions)
   * - Liberty, SS and FF
     - the same pins and the same 20 arcs (the reset inputs' setup against
       each clock, and the clock inputs' tree paths); arc values at most
       0.36 ps apart at SS and 0.15 ps at FF, all of them earlier in 1.2;
       pin capacitance at most 0.30 fF apart (scan_out[28]), and at most
       0.055 fF on a functional pin (ring_in_data[3])
   * - netlist, SPEF, SDF
     - new: 3,455 cells added, 2,590 removed and 19 resized, 9,619 nets
       routed again
   * - SDC of modes high, low and shift
     - none

Release 1.2 is not handed off: the ECO was not released, and make now
builds the mended design by the flow instead (run r35), whose views are not
released either. Once the ECO's views were released, chip integration would
rerun the following with them, since the netlist and the parasitics change
while the LEF does not: chip timing with the new
Liberty, SPEF and SDF views in every mode and corner, gate-level simulation
with the new netlist, scan pattern generation and the chain table (lengths,
order and inversion of those 13 chains change), power with the new netlist,
and chip DRC and LVS with the new GDS. Floorplan, pin assignment, port
budgets and the block's power hookup need no change. Firmware that sets
HOLE_TIMEOUT above 255 needs 1.2.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - pin
     - source
     - frequency
     - notes
   * - mac_clk
     - MAC PLL
     - 900 MHz
     - core clock in mode high, and after power-up
   * - sys_clk
     - system PLL
     - 400 MHz
     - core clock in mode low, asynchronous to mac_clk
   * - ring_clk
     - configuration ring
     - 100 MHz
     - asynchronous to all other clocks
   * - scan_clk
     - tester
     - 100 MHz
     - used only with test_mode at 1

The block switches between mac_clk and sys_clk itself, with a glitch-free mux
that adds no phase shorter than those of the clock it passes. mac_clk's
phases are 555 ps at a 50% duty cycle at its pin, half of its period, and
reach the registers less the duty-cycle distortion of the path (see Rate
switch). No port is on a divided clock.

The block presents at most 420 ps of insertion delay from either PLL pin to
every sink, with at most 80 ps of skew, in both modes. The clock trees of the
link MACs should be balanced to the arrivals below. The port budgets count
from the mean clock arrival at the port registers.

Clock arrivals, from the PLL pin, on the extracted database of release 1.1
(run r29, ``make check-clock`` for SS and ``make report-clock-arrivals`` for
TT and FF, the same SPEF at each corner):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - point
     - high, SS
     - low, SS
     - high, TT
     - low, TT
     - high, FF
     - low, FF
   * - mux output
     - 69.4
     - 71.7
     - 48.8
     - 50.4
     - 37.6
     - 38.8
   * - root gate outputs
     - 93.2 to 99.7
     - 95.5 to 102.0
     - 66.6 to 70.0
     - 68.2 to 71.6
     - 52.4 to 54.4
     - 53.6 to 55.7
   * - register clock pins
     - 308.8 to 375.8
     - 311.2 to 378.2
     - 229.1 to 286.0
     - 230.7 to 287.6
     - 186.5 to 238.6
     - 187.7 to 239.8
   * - SRAM clock pins
     - 320.2 to 331.1
     - 322.5 to 333.4
     - 240.8 to 251.0
     - 242.4 to 252.6
     - 197.7 to 208.0
     - 199.0 to 209.2

Times are in ps. The SS columns are the figures of check-clock (insertion
375.8 ps in mode high and 378.2 ps in mode low, skew 67.0 ps in both; 56.9 ps
at TT and 52.1 ps at FF). Mode low is 2.3 to 2.4 ps later than mode high,
which is the difference of the two pin-to-mux paths. The 16 flops of the mux
synchronizers are clocked from the PLL pins through a buffer of their own
(57.6 to 58.6 ps at SS) and have no synchronous path to the core, so they are
not counted in the skew. Release 1.0 had 376.7 / 384.9 ps of insertion and
66.6 ps of skew at SS, with the SRAM clock pins at 312.0 to 343.2 ps.

The ring node runs on a tree of its own behind the ring test mux. Its latency
is free in modes high and low, because ring_clk is asynchronous to the core.

Resets
------

core_rst_n and ring_rst_n are asynchronous and active low. Each is synchronized
inside the block. No port accepts a transfer while the logic behind it is in
reset.

At power-up both resets are asserted together, with mac_clk running. This is
the only event that resets the clock mux, which then starts on mac_clk when
either reset is released. Release ring_rst_n first and keep core_rst_n low for
at least 13 mac_clk cycles (14.4 ns) after that, which is up to 5 cycles for
the mux to start core_clk and the shortest core reset of 8 core_clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - both
     - power-up. The mux flops, CLOCK_SELECT and the mux synchronizers are
       cleared, and core_clk restarts on mac_clk within five mac_clk cycles
       of the first release.
   * - core_rst_n alone
     - sessions, the match table, the core registers, queues and slot bits
       are cleared, so descriptors waiting in the reorder rings are
       discarded. The
       ready and valid outputs fall as the reset is asserted, without waiting
       for a clock edge. The clock select is kept. A rate switch in progress
       completes, and otherwise the running clock is kept. The ring keeps
       running, and requests to core registers return status 1.
   * - ring_rst_n alone
     - the ring node forgets a partial packet and keeps CLOCK_SELECT. The
       core keeps running on its configuration.

A core reset alone must last at least 8 cycles of the running core_clk, that is
8.9 ns at high rate and 20 ns at low rate. Use 20 ns when the rate is not
known. The core reset acts on core_clk edges, so it has no effect while
core_clk is stopped. A ring reset alone needs no minimum length beyond a clean
pulse, because its synchronizer holds the ring node in reset for two ring_clk
edges after the release. Do not overlap the two resets outside power-up,
because an overlap returns the mux to mac_clk, and core_clk stops if the MAC
PLL is then off.

Rate switch
-----------

Software changes the rate through the ring. The procedure is:

1. Make sure that the target PLL runs and that CLOCK_STATUS bit 3 (switch
   unfinished) is 0.
2. Write CLOCK_SELECT (0 for mac_clk, 1 for sys_clk). The block holds ready
   low on all links, drains its ports, raises rate_busy and changes the
   select. The ring response comes back once the select has changed.
3. Poll CLOCK_STATUS until the enable bit of the new clock is 1 and bit 3 is 0.
   rate_busy falls RATE_PAUSE core_clk cycles after the new clock runs, and
   rate_high then shows the new rate.

The link partners switch their own clocks while rate_busy is high. With
RATE_PAUSE at its reset value of 64, rate_busy stayed high for 76 to 93
core_clk cycles a switch, 66 or 67 of them on the new clock, in the switching
simulation of the RTL (check-switching, run r35).

The same switching cases run on the routed netlist, with the delays of the
hand-off SDF at SS and at FF (``make check-switching-netlist``, run r24 for
release 1.0 and r29 for 1.1). The
bench measures the high and low phases of core_clk at the mux output, at the
clock pin of a register behind no clock gate (rate_switch's settle_count[0])
and at one behind a clock gate (link 0's input_data[0]), in four windows:
mac_clk steady, sys_clk steady, and the two switches from the write of
CLOCK_SELECT until rate_busy falls. The steady windows give the duty-cycle
distortion of each path without a switch, so that a switch is judged against
the same path.

The results of release 1.1, in ps, at SS and at FF (run r29; the bench's
figures of its shortest phase in each window):

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - probe
     - window
     - SS high
     - SS low
     - FF high
     - FF low
   * - mux output
     - mac_clk steady
     - 582
     - 529
     - 569
     - 542
   * - mux output
     - sys_clk steady
     - 1276
     - 1224
     - 1263
     - 1237
   * - mux output
     - switch to sys_clk
     - 582
     - 529
     - 569
     - 542
   * - mux output
     - switch to mac_clk
     - 582
     - 529
     - 569
     - 542
   * - settle_count[0] clock pin
     - mac_clk steady
     - 603
     - 508
     - 574
     - 536
   * - settle_count[0] clock pin
     - sys_clk steady
     - 1297
     - 1203
     - 1269
     - 1231
   * - settle_count[0] clock pin
     - switch to sys_clk
     - 603
     - 508
     - 574
     - 536
   * - settle_count[0] clock pin
     - switch to mac_clk
     - 603
     - 508
     - 574
     - 536
   * - input_data[0] clock pin (gated)
     - mac_clk steady
     - 596
     - 515
     - 575
     - 536
   * - input_data[0] clock pin (gated)
     - sys_clk steady
     - 1291
     - 1209
     - 1270
     - 1230
   * - input_data[0] clock pin (gated)
     - switch to sys_clk
     - 596
     - 515
     - 575
     - 536
   * - input_data[0] clock pin (gated)
     - switch to mac_clk
     - 596
     - 515
     - 575
     - 536

The mux output gives the same figures as release 1.0 (run r24). At the
register clock pins 1.0 gave 606 / 505 ps (ungated) and 601 / 510 ps (gated)
at SS, and 574 / 537 and 577 / 534 ps at FF; the tree for power moved them
by 1 to 5 ps.

No phase during a switch is shorter than the shortest phase of the same level
with mac_clk steady, at any probe and at either corner, so the switch itself
adds no short pulse: the shortest phases while switching equal those of the
steady mac_clk. The path does distort the duty cycle: at SS the mux output
falls 26 ps later after its input than it rises, so mac_clk's 555 ps low
phase reaches the mux output as 529 ps at SS and 542 ps at FF, and the
ungated register's clock pin as 508 ps at SS and 536 ps at FF, with or
without a switch. The gated register's steady windows
also hold the pauses of its clock gate (its usual low phase at SS is 2,737
ps in r29) and are not judged.

The nine switches of each run completed. In r24 (release 1.0), with
RATE_PAUSE at 64, rate_busy
stayed high for 76 to 96 core_clk cycles, 64 to 67 of them on the new clock;
the two switches made with RATE_PAUSE at 6 took 34 to 41 cycles. The bench's
checks found no MPDU lost, duplicated or reordered in 1,831 transfers at SS
and 1,816 at FF. r29's runs passed the same checks; their cycle and
transfer counts were not read. A short mac_clk phase injected during a
switch and one injected with mac_clk steady each fail the run, as they must
(in both runs).

The run puts the SDF's delays into run-time copies of the netlist and the
kit's cell models (tb/netlist_delays.py), since Icarus's own SDF annotation
searches the flat netlist's 70,000 instances one by one and had not finished
after 30 minutes. Each timed run took about 5 minutes. The copies differ from
sign-off's view of the block in these ways:

- every flop and latch starts at 0, and a plain flop keeps its state when its
  clock settles from unknown to 0 or its data changes under a steady clock;
  without this the registers that the design does not reset start unknown,
  and the gates pass that on where the RTL's conditions do not,
- there are no timing checks, so a setup or hold miss would show as a wrong
  value, not as an unknown,
- the wire delay at a register or clock gate clock pin is added to the
  cell's output delay, so the cell samples at its pin without it (1.9 ps on
  average over the 16,241 clock pins at SS, 16.5 ps at most, at a clock gate
  of link 1),
- the wire delays into the SRAM pins (up to 36.3 ps) and to the output ports
  (up to 21.3 ps) are left out, and the SRAMs' clock-to-output delay is one
  figure for all bits, the largest at SS and the smallest at FF,
- a cell arc with conditions takes one delay for all of them, as Icarus's
  own SDF annotation does.

If CLOCK_STATUS still reads 0 in bits [2:0] and 1 in bit 3 about 1 us after the
response, the new PLL has not started. Write the old value back to
CLOCK_SELECT. The block then restarts on the old clock without a new drain and
completes the switch there. A PLL whose output stops low while it is the
running clock can only be recovered by a power-up reset. The gates of the mux
are latches that follow their enable only while their clock is low, so an
output that stops high keeps its gate passing 1 and core_clk high through the
power-up reset, and no core_clk edge follows until that PLL runs again.

Link partners and port timing
-----------------------------

Each link is a valid/ready port. valid, once high, stays high with the same
data until the transfer, and ready does not depend on valid in the same cycle.
Each transferred word gets one verdict pulse, in transfer order. Without
contention the partner samples it at the sixth edge after the transfer and
never later than the eighth. Under contention it can come later, up to the
bound derived in the Murten-ROB interface, Verdicts. The verdict has no
backpressure, so the partner must take a pulse in any cycle.

All verdicts have been sent and ready is low on all links before rate_busy
rises. In mode low only link 0 is served, and links 1 and 2 keep ready low.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - port
     - mode high (mac_clk)
     - mode low (sys_clk)
     - mode shift (scan_clk)
   * - link valid and data, input delay
     - 500 ps
     - 45% of the period
     - 4.0 ns
   * - link ready and verdict, output delay
     - 445 ps
     - 40.05% of the period
     - 4.0 ns
   * - release data, output delay
     - 555 ps
     - 49.95% of the period
     - 4.0 ns
   * - rel_tready, input delay
     - 500 ps
     - 45% of the period
     - 4.0 ns
   * - bitmap and rate status, output delay
     - 445 ps
     - 40.05% of the period
     - 4.0 ns
   * - ring, each way
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns

The block is timed with its inputs driven by BUFx2_ASAP7_75t_R and its outputs
loaded with 10 fF. Every port path meets these budgets at SS, TT and FF in all
three modes (sign-off, run r23). The SDC files of the hand-off hold the same
budgets.

Release and bitmap ports
------------------------

The release port is an AXI4-Stream master. Host DMA may hold rel_tready low at
any time. The block then drops ready on the links once its descriptor path is
full, and loses no word. rel_tid carries the session index. Runs of different
sessions may come in any order, while the descriptors of one session come in
sequence order.

The bitmap port has no ready. MAC-TX must take a beat in every cycle in which
bm_valid is high, 16 consecutive beats per export, with exports in the order
requested.

Configuration ring
------------------

The ring master must keep at most one request outstanding. The block answers
requests for node id RING_NODE_ID (6'h05 unless set otherwise at build time)
and forwards all other packets two ring_clk cycles later. Its response leaves
within 64 ring_clk cycles of the request's data word, plus three for each
packet that passes the node meanwhile, except while a CLOCK_SELECT or SESSION
write waits for the core (Murten-ROB interface, Configuration ring). While the core is in reset or core_clk is stopped,
requests to core registers return status 1 and have no effect.

Scan
----

test_mode is static and set to 1 only for test. It puts all scanned registers
on scan_clk and bypasses the reset synchronizers, so the tester drives the
resets directly. scan_en at 1 shifts the chains. The block has 56 chains of at
most 286 flops (check-scan, run r23). The scan flop has an inverting output,
and the chain table that the layout flow writes (build/flow/scan_chains.list)
gives the inversion count of each chain. The clock mux flops, CLOCK_SELECT and the reset
synchronizers are not in any chain.

Pins and outline
----------------

The die measures 197.640 x 131.760 um. Signal pins are on the west, east and
south edges, and the north edge, along the SRAM row, has none.

.. list-table::
   :header-rows: 1
   :widths: 12 12 50 26

   * - edge
     - layer
     - pins, north to south or west to east
     - span
   * - west
     - M4
     - link0, link1, link2 (303 pins)
     - y = 12.0 to 128.7 um
   * - east
     - M4
     - rel\_ (153 pins), then bm\_ (84 pins)
     - y = 84.7 down to 5.1 um
   * - south
     - M5
     - scan_in, scan_out, test_mode and scan_en to the west, the resets
       and the four clocks at the centre, ring and rate pins to the east
       (188 pins)
     - x = 3.6 to 190.7 um
   * - north
     -
     - none
     -

VDD and VSS are on M8 and M9 straps across the whole block, every 10.8 um,
and the chip grid connects to the M9 shapes. Signals in the block use
M1 to M7.

Power
-----

The idle ratio is judged on the routed netlist's own activity. check-power
runs the workload test of the testbench on the netlist of the final database
in Verilator, without delays, and gives every net its toggles and time high
in the full-load window (3077 to 14187 ns) and the idle window (14364 to
16464 ns). Every register must toggle exactly as in an RTL run from the
same state, which shows that no register behind a gate samples data that an
ungated register changed on the same edge. Glitches are not counted. Mode
high, extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure, mode high
     - 1.0, SS
     - 1.0, TT
     - 1.1, SS
     - 1.1, TT
   * - standard cells, full load
     - 13.10 mW
     - 14.00 mW
     - 10.80 mW
     - 12.60 mW
   * - standard cells, idle
     - 2.52 mW
     - 1.19 mW
     - 1.33 mW
     - 0.97 mW
   * - idle over full load
     - 19.21%
     - 8.48%
     - 12.29%
     - 7.67%
   * - clock network (tree buffers, gates, mux), full load
     - 5.73 mW
     - 5.26 mW
     - 3.39 mW
     - 3.88 mW
   * - clock network leakage, idle
     - 1.367 mW
     - 0.202 mW
     - 0.208 mW
     - 0.026 mW
   * - SRAMs (Liberty, estimate), full load / idle
     - 22.6 / 0.77 mW
     - 22.6 / 0.77 mW
     - 22.6 / 0.77 mW
     - 22.6 / 0.77 mW

Release 1.0's figures are from run r25 on its database (r24), and 1.1's
from check-power in run r29 (the same as r28's). By group at full load at
TT, 1.1 gives 3.70 mW to the tree buffers, 0.18 mW to the clock gates, 3.98
mW to the registers and 4.73 mW to the combinational cells (1.0: 5.07,
0.18, 3.97 and 4.71 mW). At SS in the idle window the largest leakage is in
the combinational cells (0.254 mW, 0.119 mW of it SLVT) and the tree
buffers (0.194 mW, 0.125 mW of it in the 227 SLVT cells that the insertion
budget keeps).

The RTL register activity that OpenSTA propagates through the logic, the
measure of release 1.0, gave 21.4 mW at full load at TT on 1.0's database,
7.4 mW more than the netlist's own activity: 5.8 mW in the combinational
cells and 1.7 mW in the registers, whose data pins the propagated activity
toggles too often (run r25). It is still printed beside the judged figure as
an estimate. Sign-off's power check simulates the same netlist over the same
full-load window with its own extraction and gave the standard cells 14.2 mW
at TT on 1.0's database, 1.8% above check-power's 13.95 mW; it gives the
SRAMs 39.2 mW, from their Liberty and the assumed macro power below together.
The SRAM figures rest on their typical-only model and are estimates. The SS
corner of the kit runs at 0.63 V and 100 C, so leakage is most of the idle
power there.

For static IR analysis each scoreboard macro (fakeregfile_128x64) is assumed
to draw 3.0 mW and each descriptor macro (fakeram_256x64) 2.5 mW, 16.5 mW for
the six macros at 24 sessions. The worst static drop inside the block is
1.74% (12.2 mV, VSS) and 1.58% (11.1 mV, VDD), both at scoreboard bank 2, with
ideal supplies on the M9 pin shapes (sign-off ir, run r23). The limit of 2.5%
on each rail is shared between the levels, because the drop of the chip grid
up to the block's supply pins adds to the drop inside the block. The chip
grid must therefore stay within about 0.76% at the block's pins.

Hand-off views
--------------

``make views`` builds the views from the routed database into build/views/.
For release 1.1, run r29's ``make signoff`` built the abstract, the netlist
and the Liberty, SPEF and SDF views of both corners at commit ecd81ad from
its routed database (check-switching-netlist needs them); the GDS and the
constraint files are copies that ``make views`` makes and that r29 did not
make. The views of release 1.0 were built at commit 8c16353 from run r24's
database in 9 minutes 25 seconds. Views are built, not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 24 16 40 20

   * - file
     - corner or mode
     - content
     - commit, run
   * - murten_rob.gds
     -
     - layout, with the two SRAM masters as empty cells
     - 1.0: 8c16353, r24; 1.1: a copy, not made in r29
   * - murten_rob.lef
     -
     - abstract, signal pins on M4 and M5, supply pins on M8 and M9
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob.v
     -
     - netlist with scan, without fillers, taps and decaps
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob_slow.lib
     - SS, mode high
     - timing model of the block
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob_fast.lib
     - FF, mode high
     - timing model of the block
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob_slow.spef
     - SS
     - parasitics
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob_fast.spef
     - FF
     - parasitics
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob_slow.sdf
     - SS
     - cell and interconnect delays for gate-level simulation
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob_fast.sdf
     - FF
     - cell and interconnect delays for gate-level simulation
     - 1.1: ecd81ad, r29 (1.0: 8c16353, r24)
   * - murten_rob_high.sdc, murten_rob_low.sdc, murten_rob_shift.sdc
     - high, low, shift
     - constraints of each mode in plain SDC (ps and fF), read alone
     - 1.0: 8c16353, r24; 1.1: a copy, not made in r29; mended design, written by write_sdc: 0e0dd4f, r35

Each Liberty view is written in an OpenROAD session of its own, with one
corner loaded, and from a copy of the mode's SDC without set_driving_cell, so
that the driving cell is not counted into every arc. One set of extraction
rules serves both corners, so the two SPEF files are the same. Each SDF is
written the same way, one corner a session, from that corner's SPEF and
without the modes' constraints, since a mode's case analysis would leave the
idle inputs of the clock mux without delays.

The SDC file of each mode is written by OpenSTA's write_sdc from the routed
database with both corners' parasitics, after the mode's constraints have
placed each core port budget against the register nearest the mean clock
arrival. Each such budget therefore names its reference pin, and the file
needs no script of the project or of the sign-off tool. The ring ports'
budgets count from the ring_clk port, as in sign-off. ``make
check-handoff-sdc`` reads each file in OpenSTA on the hand-off netlist and
fails on a warning, a source command or a call of the placement helper.

Estimates and open items
------------------------

The SRAMs (fakeram_256x64, fakeregfile_128x64) have a typical Liberty view
only and no layout. The following figures rest on those models and are
estimates:

- setup and hold slack on every path to or from an SRAM pin, at SS and FF,
- the arcs through the SRAMs in the block's Liberty views,
- the SRAMs' share of the power figures and of the drop, which rests on the
  assumed macro power above,
- the SRAM clock pin arrivals, as far as they depend on the pins' load,
- the SRAMs' clock-to-output delays in both SDF views, and so in the
  switching run on the routed netlist.

Other items that are open or estimated:

- Power takes its activity from simulations without cell delays, so glitch
  power is left out.
- The clock arrivals at TT and FF in the table above come from the project's
  clock report (``make report-clock-arrivals``) and are not a sign-off
  figure. Sign-off judges clock slew and port skew at its own corners.
- Sign-off counts 40 timing exceptions where the mode files hold 28
  commands. ``make report-exceptions`` lists each command with its reason and
  its endpoints.
- The worst clock gate clock-pin slew read 54.3 ps at TT in the project's own
  analysis of release 1.0 (an input gate of link 1); it was not read again on
  1.1's tree. Sign-off judges the register clock pins (47.2 ps at most in
  1.1, limit 60 ps).
