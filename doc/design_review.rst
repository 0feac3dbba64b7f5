Murten-ROB design review
========================

The plan was examined by working concrete cases through it step by step, in
normal operation, at its limits, across mode changes and against its budgets.
Rows DR-1 to DR-15 come from the first examination and rows SR-1 to SR-6 from
a second one of the revised plan. Rows RT-1 to RT-3 are faults that the
testbench and the switching simulation found in the RTL, where the fix changed
the plan. Rows CT-1 to CT-12 come from an examination of the clock plan as
changed for power (Clocks and modes, Clock tree for power), given only the
requirements and that section. Rows ER-1 to ER-25 come from an examination of
release 1.2's change (Timeouts, Register map, and Release 1.2 with its ECO
steps), given only the requirements and those sections. Each row gives the failing case, the fix now
in the Murten-ROB specification and the test or run that covers it. The
results of those tests are reported in the README.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Head 0, slot 0 empty. sn 1 (link 1) enters P1 one cycle before sn 0
       (link 0). sn 0 finds slot 1 not yet written and moves the head to 1,
       and slot 1 is written at the head later with nothing to release it.
       An advance, a BlockAck request or a timeout can likewise pass a
       descriptor that is still queued, which is then released 32 numbers
       late.
     - high
     - Reserved bit set by P1 and written bit set by the bank write. Head
       decisions treat reserved slots as filled, and the release engine
       reads only written slots.
     - make model (both models), test=races, test=holes
   * - DR-2
     - The release engine fills holes while P1 decides bypasses, so sn 3 can
       leave before the queued run 0 to 2. A timeout that writes the head in
       the same cycle as P1 loses one of the two writes.
     - high
     - P1 is the only writer of the head. Timeout skips enter through the
       arbiter. One ordered command stream, with the hole filler travelling
       with its run.
     - make model (message model), test=holes (MSG-4), test=races
   * - DR-3
     - One session on two links arriving 1, 0, 3, 2. With one bank write per
       cycle free of release reads, throughput falls to 667 MPDUs per 1000
       cycles.
     - high
     - The filler goes to the release engine without a bank write. The write
       queue drains two writes a cycle into banks the current beat does not
       read and holds a 16-beat release.
     - test=workload (bench_mpdu_per_kcycle of at least 990)
   * - DR-4
     - Window [0x03F, 0x43E] full. sn 0x440 moves it and writes row 1, while
       bit 63 of row 0 (now sn 0x43F) keeps its old 1. sn 0x43F is then
       judged a duplicate, and its write-back restores the stale bit.
     - high
     - Pending clear applied to every read of the row by P2 and the export,
       retired by the first write (extended by SR-1).
     - make model (pipeline model), test=blockack, test=bitmap
   * - DR-5
     - An A-MPDU of sn 0 to 63 loses sn 0 and sn 32 moves the head past
       slot 0. The retry of sn 0 is inside the window with its bit clear but
       behind the head, and neither accept nor duplicate is right.
     - medium
     - Fourth verdict, late. The bit is set and the descriptor is never
       released.
     - make model (message model), test=duplicates
   * - DR-6
     - rel_tready held low while a link streams in order. Every descriptor
       bypasses, the write queue stays empty, the arbiter keeps admitting
       and the output overflows. Stopping P1 instead would push verdicts past
       8 cycles.
     - high
     - P1 and P2 do not stop for descriptor work. Admission by credits on the
       command queue, the write queue and the release engine input.
     - test=backpressure, verdict latency assertion in every run
   * - DR-7
     - Low rate with the MAC PLL stopped. A core reset returns the mux to
       mac_clk and core_clk stops for good. A reset that sets one enable and
       clears the other in their own domains also ORs two clocks for about
       1.8 ns.
     - high
     - The mux, its select and its synchronizers are reset only at power-up,
       by asynchronous flops outside the chains. The select is a ring
       register and the ring reads the mux enables.
     - test=reset, switching simulation, and the same switching cases on
       the routed netlist with the SDF at SS and FF
       (check-switching-netlist)
   * - DR-8
     - At 40 sessions bank = session[4:3] puts session 32 in the rows of
       session 0, the 9-bit compare aliases them, and a 32-entry table does
       not match sessions 32 to 39. At 24 sessions entries 24 to 31 map to
       banks that do not exist.
     - high
     - bank = session / 8, forwarding compares every session bit (10 bits at
       40 sessions), the match table has NUM_SESSIONS entries and refuses
       writes above them.
     - NUM_SESSIONS 24 and 40 simulations in CI
   * - DR-9
     - Core reset in idle. The clock gates are shut, the synchronous reset
       misses the match table, windows and lap tags, and an old key still
       matches afterwards.
     - medium
     - The synchronized core reset forces every gate open. The shortest core
       reset is stated (8 cycles).
     - test=reset
   * - DR-10
     - A core reset shorter than two ring cycles in the middle of a ring
       write. The core sees the request still high after its reset and
       performs the write a second time.
     - medium
     - After its reset the core side ignores a request until it has seen it
       low once.
     - test=reset
   * - DR-11
     - Switch from high to low right after two accepts. The verdicts come out
       while the partners change clocks, and an MPDU of link 2 that was not
       yet arbitrated is stranded in low rate.
     - high
     - rate_switch holds ready low and drains every stage up to the last
       verdict, a started export and an open beat before rate_busy rises and
       the select changes.
     - switching simulation, test=lowrate
   * - DR-12
     - Mux gate, OR and a separate test mux cost 125 to 170 ps at SS in RVT,
       so a 300 ps tree gives 430 to 495 ps against 420 ps. A 3 x 2 tap grid
       over the whole core puts taps inside the macros, and R0 macros have
       their clock pins at the far north.
     - high
     - scan_clk is the third mux input, mux and root gates in LVT or SLVT,
       budget 120 ps plus 290 ps, taps below the macro row, macros R180 and
       MX with clock pins to the south.
     - insertion delay and skew script after clock tree synthesis and at
       sign-off
   * - DR-13
     - In shift, scan_en = 1 holds every gate's test enable at 1, so OpenSTA
       passes no edge through the gates. The flow does not repair shift hold,
       which sign-off then fails at FF.
     - medium
     - The flow's shift constraints leave scan_en free, and sign-off's shift
       mode holds it at 1.
     - sign-off timing in mode shift at the fast corner, scan shift
       simulation
   * - DR-14
     - link_ingress on the ungated clock keeps 580 to 1,100 flops toggling in
       idle, which puts the idle ratio near 20 to 25%.
     - medium
     - Fine gates on the data, skid and match registers of link_ingress.
     - idle power script
   * - DR-15
     - A register stage in the scoreboard channels adds a cycle before the
       bank. With A (row R), B, C (row R), C reads on the edge of A's write,
       gets the old row and erases A's bit.
     - medium
     - The channels hold only hold buffers and repeaters, and address and
       write data come straight from P1 and P2.
     - make model (pipeline model), test=races
   * - SR-1
     - A window move leaves old bits in the row of the new start, below the
       new start, and a single pending clear for the old start does not
       cover them.
     - high
     - Two pending clears per session, for the old start's row from the old
       start upward and for the new start's row below the new start. Each is
       retired by the first write to its row, and masks on one row are
       merged.
     - test=blockack (PIPE-1, PIPE-2), make model (pipeline model)
   * - SR-2
     - A fill moves the head past a stored slot whose release read is still
       pending, and a new descriptor for that slot overwrites it first,
       because queued writes go before release reads.
     - high
     - Unread bit per slot, set by the bank write and cleared by the release
       read. A queued write to an unread slot waits and the read goes first.
     - test=backpressure (MSG-5), make model (pipeline model)
   * - SR-3
     - An MPDU 32 or more ahead of the head has no valid command. Its slot
       belongs to a sequence number that the head has not passed yet, and no
       command both moves the head and stores.
     - high
     - The head first moves to sn - 31, and one command (advance and store)
       carries the new head and the descriptor.
     - test=races (MSG-2)
   * - SR-4
     - No operation opens a session at its starting sequence number or
       empties a reused one, so a reopened session keeps its old window,
       head and bits.
     - high
     - Session open and close are ordered operations through the arbiter and
       P1.
     - test=ring (MSG-1, MSG-3)
   * - SR-5
     - An export reads a stale row on the edge on which P2 writes it. The
       bank returns the old row, the lap tag is already cleared, and the
       bitmap acknowledges MPDUs that never arrived.
     - high
     - Export reads are forwarded from P2 like P2's own reads.
     - test=bitmap
   * - SR-6
     - Software cannot switch back from a PLL that never starts, because the
       core that must answer the pause handshake has no clock.
     - high
     - While a switch is unfinished and all mux enables are low, the ring
       node changes the select without a new handshake.
     - switching simulation
   * - CT-1
     - The plan said that six leaf buffer inputs and the wire between
       clusters up to 60 um apart load a gate about as much as an ICGx5 (16
       fF). Six clusters tiled around the gate need 75 um of wire when they
       touch (16.9 fF with the inputs) and 300 um at 60 um spacing (49.5
       fF), over ICGx5 in every case and over ICGx8DC at that spacing.
     - medium
     - The rule is stated as a load: six inputs leave 22 fF of ICGx8DC's 28
       fF for about 150 um of wire. Each flattened gate is sized from ICGx1
       to ICGx8DC on the slew at its leaf buffers' inputs, and the tree
       stage lists the gates still over 45 ps at ICGx8DC.
     - tree stage of r26 (gates over the target), sign-off clock slew at TT
   * - CT-2
     - The 75 ps that flattening saves lies on the flattened branches only.
       Gates that keep a builder's tree keep every level and get an LVT gate
       and leaf, so they set the insertion, and the balance pads the
       shallower flattened branches back up with delay buffers.
     - medium
     - The insertion and the delay buffers are measured, not argued: the
       run record gives the latest sink of each class in both modes and the
       delay buffer count, against 420 ps.
     - check-clock in modes high and low, r26
   * - CT-3
     - The plan showed no estimate that the tree cuts enough leakage. With
       r25's figures the idle ratio at SS needs about 0.65 mW less idle
       leakage, so at most 0.72 mW of clock network leakage, and a smaller
       full-load power raises the ratio. TT was not addressed.
     - medium
     - Acceptance is measured on the netlist's activity at SS and TT by
       check-power: the idle ratio at most 15% at both corners and the clock
       network's leakage at SS at most 0.6 mW. The tree stage's cell counts
       by flavour are in the run record.
     - check-power on the routed database, r26
   * - CT-4
     - A hole left at the end of a burst followed by idle would never age if
       idle shut the timeout wheel's clock, and a ring write in idle would
       need a synchronizer on a shut branch.
     - none
     - None needed: the desc root gate's wake-up includes wheel_busy (a
       timer counting or expired, or a skip waiting), and the configuration
       gate's wake-up comes from the ring node (config_wake). In the
       workload run's idle window no descriptor waits: none of the
       descriptor store's registers is clocked there (r25).
     - test=holes, test=ring, workload run's idle window
   * - CT-5
     - A flattened gate's clock pin now sits close to its registers'
       latency, so a gate enable launched from an early register has less
       hold margin than under three builder levels.
     - medium
     - Hold repair after the tree sees the gates' enable checks like any
       other hold check.
     - sign-off hold at FF in modes high, low and shift, r26
   * - CT-6
     - Flattened branches get their delay from LVT gates, leaves and delay
       buffers, while builder levels and the SRAM feeds stay SLVT, so skew
       balanced at SS shifts at FF.
     - medium
     - The tree is balanced at SS, and hold repair works at FF; the
       remaining skew shows as hold slack at FF in every mode.
     - sign-off slack at SS, TT and FF in every mode, r26
   * - CT-7
     - A chain link from a ring flop to a core flop sees the difference
       between the ring tree's and the core tree's latency in mode shift.
     - none
     - None needed: chains stay within one clock tree (Test), and the ring
       tree is delayed to the middle of the core's window (Clock tree).
     - sign-off hold in mode shift at FF, check-scan, r26
   * - CT-8
     - If an active flag rose one edge after its enable, a reversed select
       arriving during a switch could open both mux gates at once.
     - none
     - None needed: each active flag rises with its enable and falls one
       edge after it (the plan now says so).
     - check-switching, check-switching-netlist
   * - CT-9
     - "Two levels above the nearest register leaf" is undefined where the
       nearest registers hang directly from a fine gate, and could reach up
       to the mux.
     - low
     - The SRAM clock pins sit on the desc and pipe root gates' nets, and
       the feed is taken two builder levels above the nearest leaf of that
       net without passing a gate; the plan now says so.
     - check-clock, SRAM clock pins within the register window, r26
   * - CT-10
     - The mux's enable and synchronizer flops, clocked at the PLL pins,
       would give some 400 ps of skew if counted among the sinks.
     - none
     - None needed: they have no synchronous path to core_clk registers and
       are not counted in the skew (Clock tree).
     - check-clock
   * - CT-11
     - "Mux on mac_clk" cannot be set as case analysis on the select, which
       passes through flops.
     - low
     - The mode files set the unused input of the mux's OR to 0 (u_or/B in
       mode high, u_or/A in mode low); the mode table now names the pin.
     - sign-off timing in modes high and low
   * - CT-12
     - The plan called release 1.0's tree SLVT throughout, although its
       delay buffers are LVT, and said a full cluster is BUFx6f's load,
       where 20.2 fF leaves 0.3 fF of margin.
     - low
     - Wording corrected; a full cluster may take a BUFx8.
     - none needed
   * - RT-1
     - Credits taken at admission, as DR-6 first fixed it, come too late for
       a word that the link has already transferred. With the command queue
       full, that word waits in the skid buffer for a credit, and its verdict
       misses the 8-cycle limit under rel_tready backpressure.
     - high
     - A word takes its credits when ready is raised for it. Ready rises on
       all links that ask, or on none, and only while the command queue and
       both write queues have room for every word that may then arrive. The
       skid buffer holds three words, and the command queue 32 entries.
     - test=backpressure, verdict latency assertion in every run
   * - RT-2
     - A rate switch under full traffic stops the release engine on pause
       while words in the skid buffers still wait for release credits, so
       the pipeline never drains and the switch hangs before rate_busy rises.
     - high
     - Release pauses only once the links, P1, P2 and the verdict ports are
       empty.
     - switching simulation
   * - RT-3
     - A core reset asserted in mid-traffic reaches the port ready and valid
       flops only through the synchronizer, so for two cycles a link can
       transfer a word into a core that is already in reset.
     - medium
     - The port ready and valid flops take the synchronized core reset
       asynchronously.
     - test=reset
   * - ER-1
     - The plan counts 100 new registers, while a block of 32 sessions would
       need 4 + 32 x 4 = 132 and at least nine chains with room.
     - low
     - None needed for the change. The block is built with NUM_SESSIONS = 24,
       so 4 x (24 + 1) = 100 registers. The chains have 795 free places,
       enough at 40 sessions too.
     - ECO run r30 (scan chain table)
   * - ER-2
     - A rate switch from low to high in mid-tick runs the rest of a
       400-cycle tick at 900 MHz, so a hole can be skipped about 0.56 us
       before HOLE_TIMEOUT ticks have passed, and a switch from high to low
       delays it by up to 1.25 us. The text claimed a delay of the pause at
       most.
     - medium
     - Specified as built: each tick takes the reload that rate_high shows
       when it starts, and the table gives both bounds. No RTL change, since
       the change must keep 1.1's timing of ticks.
     - test=timeouts (switch in both directions)
   * - ER-3
     - The reload of a tick that starts during the switch's pause was
       undefined.
     - low
     - A tick takes the reload of rate_high at its start, and rate_high
       changes as rate_busy falls.
     - test=timeouts
   * - ER-4
     - The longest timeout was given as 4,095 x 65,535 cycles, the earliest
       skip, while the latest is 4,096 ticks plus 64 cycles.
     - low
     - The text gives the latest skip, 298.3 ms and 671.1 ms.
     - none needed
   * - ER-5
     - A tick was called one microsecond, and the 100 ms example set only one
       reload, so a host could leave TICK_RELOAD_LOW at 400 and get 4.1 ms at
       rate low.
     - low
     - A tick is defined as the reload in cycles, and the example sets both
       reloads.
     - none needed
   * - ER-6
     - A TICK_RELOAD of 0 was undefined.
     - medium
     - A reload of 0 counts as 1, as built.
     - test=timeouts (TICK_RELOAD_HIGH of 0)
   * - ER-7
     - What the tick counter does while HOLE_TIMEOUT is 0 was undefined, so a
       skip could differ by a tick.
     - low
     - The counter is held at the start of a tick while no hole counts or the
       value is 0, so the tick in progress is dropped.
     - test=timeouts (0 then 7)
   * - ER-8
     - A hole that appears while HOLE_TIMEOUT is 0 is never skipped if its
       session then goes quiet after a non-zero write.
     - medium
     - Specified as built, with the advice to set HOLE_TIMEOUT before
       sessions are opened. Timing such holes at the write would need a new
       per-session request in the wheel, outside this change.
     - test=timeouts (hole that appeared at 0)
   * - ER-9
     - A skip granted after a session open but ahead of the open's event can
       act on the reopened session when an MPDU has left a hole at the same
       head.
     - medium
     - Not changed: the race exists in 1.1 as well and is outside this
       change. Listed as open in the README.
     - none (open)
   * - ER-10
     - The 64-cycle bound after the tick cannot be checked when many timers
       expire in one tick under traffic on three links.
     - medium
     - Not changed: 1.1's bound and arbitration stay, and the holes run
       expires a hole in every session under traffic within it.
     - test=holes
   * - ER-11
     - When a HOLE_TIMEOUT write takes effect is tied to an internal
       handshake, so a bench cannot tell which value a hole that appears
       around the write gets.
     - low
     - Not changed: the collision table's rule of 4 cycles after the
       handshake stands, and the bench allows either value in that window.
     - test=timeouts
   * - ER-12
     - A core register access in the first ring cycles after core_rst_n rises
       may get status 1 or 0.
     - medium
     - Not changed: the Resets section gives the rule for the first access,
       which 1.1's reset run tests.
     - test=reset, test=timeouts (access in the first ring cycle)
   * - ER-13
     - A core register access while core_clk is stopped (a clock that never
       starts) has no defined response.
     - medium
     - Specified as built: the request gets status 1 and has no effect, as
       in core reset (Murten-ROB interface, Configuration ring).
     - switching simulation (a read and a write of RATE_PAUSE with sys_clk
       selected and stopped, then a read back on mac_clk)
   * - ER-14
     - Whether bits above a field are ignored or refused, and what the
       response returns, was ambiguous.
     - low
     - Bits above the field are ignored with status 0, and the response
       carries the word as written.
     - test=timeouts (0xFFFF_FFFF, 0x1000, 0xA5A5_A5A5)
   * - ER-15
     - Software cannot tell 1.1 from 1.2, since RING_ID is the same.
     - medium
     - A write of 0xFFF reads back 0xFF on 1.1 and 0xFFF on 1.2. RING_ID
       stays, since the change keeps every other register.
     - test=timeouts (field width)
   * - ER-16
     - The signed-off database is full of filler cells, so new cells could
       not be legalized with every start cell locked.
     - high
     - The placement step removes the fillers first, and the final step fills
       again.
     - ECO run r30 (8_2_place)
   * - ER-17
     - Chains were chosen by location before the new flops were placed.
     - medium
     - The steps are reordered: placement, then scan stitching, then repair.
     - ECO run r30
   * - ER-18
     - The chain table was not rewritten, so lengths and inversion would not
       match the shift simulation.
     - high
     - The scan step traces every chain after the insertions and writes a new
       table.
     - check-scan on the ECO database
   * - ER-19
     - Hold on the new scan links in shift mode at FF was not planned.
     - high
     - The repair step repairs hold at both corners with the flow's
       constraints, which leave scan_en free, and sign-off checks mode shift
       at SS, TT and FF.
     - sign-off of the ECO (slack, mode shift)
   * - ER-20
     - No timing or antenna repair after the incremental routing.
     - medium
     - The ECO extracts the routed result, repairs setup and hold on the
       extracted wires, routes the changed nets again and extracts once
       more. Its sign-off checks timing, antennas and routing.
     - ECO stages 8_6 to 8_9 (not run to the end in r30), sign-off of the
       ECO
   * - ER-21
     - The gated clocks of the timers gain sinks, and insertion, skew and
       slew were not rechecked.
     - medium
     - Clock tree cells are never resized (only new cells and flavour swaps),
       and check-clock runs on the ECO database.
     - check-clock on the ECO database, [frozen] clock_tree
   * - ER-22
     - The clock gate enable of each timer, now fed by the 12-bit compare,
       starts late and ends at a gate with almost no clock latency, and the
       budget gave no slack figures.
     - medium
     - The setup repair covers the enable paths, and the ECO's sign-off gives
       their slack.
     - sign-off of the ECO (slack, mode high)
   * - ER-23
     - Copied gate and net names can collide with the database's.
     - medium
     - Copied cells and nets take the prefix eco12. Only registers keep their
       names.
     - ECO run r30 (8_1_patch)
   * - ER-24
     - Removed and resized start cells conflict with [frozen].
     - low
     - Every removed cell is listed with its cone under [frozen] except. A
       start cell may only change flavour, which keeps its outline, and any
       other resize is taken back.
     - [frozen] in the ECO's sign-off
   * - ER-25
     - The ECO plan ended at the GDS, with no verification.
     - medium
     - The ECO has its own sign-off configuration, and make signoff runs it
       with the project's checks on the ECO database.
     - make signoff
