Murten-ROB specification
========================

Murten-ROB is the receive reorder engine of the Wi-Fi 7 client SoC. It takes
validated MPDUs from three link receive paths, finds the block-ack session of
each, marks its sequence number in the 1024-bit scoreboard of that session and
answers the link with a verdict. Descriptors that arrive in order go straight
to host DMA. Out-of-order descriptors wait in a 32-slot ring of their session
until the hole before them is filled, skipped by a BlockAck request or aged
out. BlockAck bitmaps are streamed to MAC-TX. The block is one flat level in
ASAP7 with eight SRAM macros and about 48,000 standard cells. It runs at 900
MHz in mode high and at 400 MHz in mode low.

Everything seen at the ports and registers is specified in the Murten-ROB
interface, and this document does not repeat it. Where a rule here appears to
differ from that document, the interface holds.

The build parameter NUM_SESSIONS takes 24 (the default), 32 or 40. Every eight
sessions add one scoreboard bank and one descriptor bank. The block is built at
24 sessions, the setting whose synthesized size lies nearest the 48,000 logic
cells of the requirements (51,509 at 24, 58,856 at 32). Figures below are for
32 sessions where they say so, as the plan was first sized for them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - unit
     - function
     - clock
   * - link_ingress (x3)
     - input register with a three-entry skid buffer, key match against
       the match table
     - fine gates on load enables
   * - match_table
     - NUM_SESSIONS keys with enable bits, written from the ring
     - fine gate on writes
   * - link_arbiter
     - round robin over the three links and the internal operations,
       admission by credits, pending-clear insertion
     - ungated
   * - scoreboard_pipe
     - P1 and P2, session state, reorder head, reserved bits, lap tags,
       pending clears, verdicts
     - pipe gate
   * - descriptor_store
     - command queue, write queue, unread and written bits, descriptor banks
     - desc gate
   * - release_engine
     - in-order runs, up to two descriptors per beat, AXI4-Stream output
       register
     - desc gate
   * - timeout_wheel
     - one hole timer per session on a 1 us tick, skip requests to the
       arbiter
     - desc gate
   * - bitmap_export
     - reads the 16 rows of a session, aligns them to the window start,
       streams them
     - export gate
   * - config_ring
     - ring node, CLOCK_SELECT, ring-to-core handshake
     - ring_clk
   * - clock_control
     - clock mux, ring test clock mux, root clock gates and their enable
       registers, reset synchronizers
     - mux and root
   * - rate_switch
     - drains and pauses the ports around a clock switch
     - ungated

SRAMs, clock gates, the clock mux and synchronizers are used only through the
wrappers sram_2p_128x64, sram_1p_256x64, clock_gate, clock_mux and sync_2ff.
Each RTL module is one file.

Pipeline
--------

Edge 0 is the rising edge of core_clk at which a link transfers a word.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - edge
     - stage
     - work
   * - 0
     - input
     - the input register of the link takes the word
   * - 1
     - match
     - the key is compared with all enabled match-table entries, giving a
       session index or a miss
   * - 2
     - arbitrate
     - one matched word or one internal operation is admitted
   * - 3
     - P1
     - session state, reorder head and reserved bits are read and updated
       within the cycle, the sequence number is classified, the row address
       goes to the read port of the scoreboard bank, and at most one command
       goes to the command queue
   * - 4
     - P2
     - the row is taken from the bank or forwarded, masked by its lap tag and
       pending clears, tested and set, and written through the write port
   * - 5
     - verdict
     - the verdict register of the link is loaded

An uncontended word therefore has its verdict strobe driven after edge 5 and
sampled by the link at edge 6. The interface fixes this figure, so the pipeline
has no spare stage. The pipe gate opens from the arbitration decision (see
Clock gating) and costs no cycle. A stage added for timing would change the
interface.

The internal operations are a pending-clear write, a session open, a session
close and a timeout skip. The arbiter serves the three links and one internal
requester in round robin. The internal requester offers them in that order of
priority. A BlockAck request is a word from a link and is arbitrated like an
MPDU.

P1 and P2 do not stop, and in particular they do not wait for descriptor work,
because no verdict depends on the descriptor path. The following table is the
complete list of bypasses, queues and stalls. The pipeline model checks exactly
these.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - kind
     - name
     - rule
   * - bypass
     - row forwarding
     - P2 compares the row index {session, sn[9:6]} (9 bits at 24 and 32
       sessions, 10 at 40) with the row written on the previous edge and then
       takes the forwarding register instead of the bank data. The bank write
       and the forwarding register are loaded on the same edge, so an
       operation two behind reads the bank. The old data that a read returns
       on the edge of a write to the same row is not used.
   * - bypass
     - export forwarding
     - an export read of the row that P2 writes on the same edge takes the
       forwarding register, as P2 does
   * - queue
     - command queue
     - P1 to descriptor_store, in order, 32 entries (see Command queue
       size)
   * - queue
     - write queue
     - stores to the descriptor banks, at least 16 entries, up to two writes
       a cycle (see Descriptor path)
   * - stall
     - admission by credits
     - a word takes its credits when ready is raised for it. Ready rises on
       every link that asks for it, or on none, and only while the command
       queue and each write queue have room for every word in the links,
       every word that may arrive under the current and the new ready, and
       every operation in P1 and P2 that can still send a command or a
       store. Credits return when the entry leaves. A transferred word is
       therefore admitted without waiting for credits, backpressure on
       rel_tready reaches the links as ready low, and no word is dropped. An
       internal operation is admitted only while a command credit is free,
       and ready keeps one free for it while it waits.
   * - stall
     - pending-clear insertion
     - an operation of a session is admitted only while that session will
       hold at most one pending-clear register after the current edge,
       counting what P1 loads and P2 retires on that edge. Otherwise the
       internal requester offers a pending-clear write for the older register
       of that session, and other sessions are served meanwhile.
   * - stall
     - export bubble
     - an export reads a bank only in cycles in which P1 does not read it.
       After 16 cycles of waiting it takes the next cycle, and the arbiter
       admits no operation that would read that bank in it.
   * - stall
     - session open and close
     - ready is held low on all links until each transferred word has its
       verdict, then the operation is admitted (see Session open and close)
   * - stall
     - rate switch
     - ready is held low on all links for the pause (see Rate switch)
   * - stall
     - skid buffer
     - ready of a link is low while its skid buffer is full

Command queue size
~~~~~~~~~~~~~~~~~~

Each link holds at most three words between its ready and the arbiter, so the
links hold up to 9 credits, P1 and P2 two more and a waiting internal
operation one. The other 20 entries hold the commands that arrive while the
release engine is busy with a run of up to 16 beats or held by rel_tready. At
full load about 0.7 operations in each cycle send a command and the release
port is busy in about 85% of the cycles, so these bursts are absorbed rather
than passed back to the links. The workload run of the testbench measures
974 MPDUs per 1000 cycles with 16 entries, 994 with 24 and 998 with 32. Other
random seeds of the same mix give 969 to 974, 989 to 994 and 996 to 999, so 24
entries leave no margin.

Session state
-------------

Window starts, reorder heads and reserved bits are read and written by P1
within one cycle, so they need no forwarding. P1 is the only writer of the
window start and the head. The state per session is held in flops.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - field
     - bits
     - use
   * - window start ``ws``
     - 12
     - first sequence number of the BlockAck window
   * - reorder head ``h``
     - 12
     - next sequence number to be released
   * - reserved
     - 32
     - one per slot, set by P1 when it keeps a descriptor, cleared by P1 when
       the head passes the slot
   * - written, unread
     - 2 x 32
     - one pair per slot in descriptor_store, both set by the bank write and
       both cleared by the release read
   * - lap tags
     - 16
     - one per row, set when the row leaves the window, cleared by a write
       of the row
   * - pending clears
     - 2 x 69
     - two registers, each with a valid bit, a row (4 bits) and a 64-bit mask
   * - total
     - 274
     - 8,768 flops at 32 sessions

The scoreboard of a session is 16 rows of 64 bits. The bit for sequence number
``sn`` is bit sn[5:0] of row sn[9:6].

Head decisions (release now, runs, advances and skips) treat a reserved slot as
filled, whether or not its descriptor has reached the bank. The written bit
allows the release read and the unread bit holds back a new write, so a slot
whose descriptor is still queued is not read and a descriptor that has not been
read is not overwritten.

Window moves
~~~~~~~~~~~~

A move from ``ws`` to ``ws'`` with ``1 <= d(ws', ws) < 1024`` removes the
sequence numbers ``ws`` to ``ws' - 1`` from the window. Rows wholly inside that
range get their lap tags set and read as zero until they are written. The two
partial rows at the ends get clears:

* the old start's row loses its bits from ``ws`` upward, and keeps the bits
  below ``ws``, which hold the top of the window
* the new start's row loses its bits below ``ws'``.

When both ends fall in one row, the two masks are merged into one. A move of
1024 or more sets all 16 lap tags and drops both pending-clear registers.

The new start's row is always written by the operation that moves the window. A
data MPDU that moves the window has ``sn = ws' + 1023``, so it sets its bit in
row ``(ws' - 1)[9:6]``, which is the new start's row whenever ``ws'[5:0]`` is
not zero (when it is zero that clear is empty). A BlockAck request that moves
the window writes the new start's row back with the clear applied and no bit
set. The clear for the new start's row therefore travels with the operation
into P2 and is applied by the write of that operation. The clear for the old
start's row is loaded into a free pending-clear register, unless the same write
goes to that row.

P2 and the export apply all valid registers of the session to the row they
read. The first write to the row retires the register. A mask that P1 loads or
merges on the same edge is not retired by that write, because the write did not
apply it. A clear for a row that already has a register is merged into that
register.

An operation loads at most one register, and the admission rule above leaves at
most one held when it enters P1, so two registers per session are enough. Only
one pending-clear write per register is in flight at a time. In steady
streaming (each new MPDU moving the window by one or two) the clears fall on
the row that the MPDU writes, so no register is held and nothing is inserted.

Descriptor path
---------------

P1 sends at most one command per operation, in arbitration order. A late,
duplicate or unmatched word sends none.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - command
     - sent when
     - descriptor path
   * - release now
     - an MPDU is accepted at the head and the next slot is not reserved
     - the descriptor goes to the release engine without a bank access
   * - fill
     - an MPDU is accepted at the head and reserved slots follow it
     - the release engine sends the descriptor, then reads the run that
       follows from the banks
   * - store
     - an MPDU is accepted between ``h + 1`` and ``h + 31``
     - the write queue writes slot ``sn mod 32``
   * - advance
     - the head moves with no descriptor (BlockAck request, timeout skip,
       window move, session close)
     - the release engine reads the reserved slots that the head passes, in
       sequence order
   * - advance and store
     - an MPDU is accepted at ``h + 32`` or beyond
     - the head first moves to ``sn - 31`` as an advance, then the descriptor
       is stored in slot ``sn mod 32``

Commands leave the command queue in order. The release engine takes the release
part of each into its input register, and a store moves on into the write
queue. Every head move ends past the run of reserved slots on which it lands,
and those are read as part of the same command. For an advance and store, the
slot of the new descriptor is one that the advance passes. If it held a
descriptor, the unread bit makes the new write wait until that descriptor has
been read.

The write queue drains up to two writes a cycle, one to an even-slot bank and
one to an odd-slot bank, into banks that the current release beat does not
read. Writes leave in command order within each bank. A write that the release
engine is waiting for goes before the reads of its bank, and a write to a slot
whose unread bit is set waits for the release read. Because a run only waits
for writes commanded before it, and a held write only waits for a run commanded
before it, the two rules cannot block each other. The 16 entries and the head
register give 17 write credits, of which the words in the links and the
operations in P1 and P2 may hold 11. The rest absorbs the stores that wait
while a run reads their banks, so a long run during stores to the two banks
that it reads can hold ready low for a few cycles.

The release engine reads up to two descriptors per beat, the even slot and the
odd slot of the run, which are always in two different banks. A beat with two
descriptors of the same parity (possible after skipped slots) carries one.

The timeout wheel keeps one timer per session, started when a hole appears and
counted in ticks of TICK_RELOAD_HIGH or TICK_RELOAD_LOW cycles by rate, so that
timeouts keep their real time across a rate switch. From release 1.2 each timer
counts 12 bits, loaded from HOLE_TIMEOUT[11:0] (8 bits in 1.0 and 1.1). An expired timer sends a
skip to the internal requester. Expired timers are taken in round robin,
starting after the session of the last skip sent, so a skip waits behind at
most NUM_SESSIONS - 1 others even while their next holes keep falling due. The
skip carries the head it was set for. P1
acts on it only if the head is still that one and the hole is still there, so a
skip that was overtaken by a fill, a BlockAck request or a session open does
nothing. An open or close also clears the timer of the session.

Bitmap export
~~~~~~~~~~~~~

An export reads the 16 rows of the session, starting at the row of ``ws``,
applies lap tags and pending clears, and collects them in a 16-row buffer. The
beats start when the buffer is complete, so the 16 beats are consecutive
whatever the read slots were. Beat ``k`` takes bits ``ws[5:0]`` and up of row
``ws[9:6] + k`` and the bits below ``ws[5:0]`` of the following row. The first
row read supplies the upper part of beat 15. Export requests wait in arrival
order, one per session.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 30 22

   * - bank
     - macro
     - count
     - address
     - ports
   * - scoreboard
     - fakeregfile_128x64, two-port, 8.36 x 33.6 um
     - 4
     - bank ``s / 8``, row {``s mod 8``, sn[9:6]}
     - read by P1 and export, write by P2
   * - descriptor
     - fakeram_256x64, single-port, 16.72 x 42.0 um
     - 4
     - see below
     - write queue and release engine

Scoreboard rows are always written whole, so the write mask of the register
file is tied high. In the descriptor banks, group ``g = s / 8`` keeps its even
slots in bank ``g`` at address {0, ``s mod 8``, slot[4:1]} and its odd slots in
bank ``(g + 1) mod B`` at address {1, ``s mod 8``, slot[4:1]}, with ``B =
NUM_SESSIONS / 8``. Each bank thus holds the even slots of one group and the
odd slots of the group before it, and an even and an odd slot of one session
are in two different banks for B = 3, 4 and 5.

All pins of both macros are on their west edge on M4 in R0, with clock, enables
and address at the north end and read data at the south end. Each scoreboard
bank has two clock pins (rclk and wclk), so the eight macros have twelve clock
pins. The kit provides one typical Liberty view per macro (218 ps
clock-to-output, 50 ps setup and hold) and no slow or fast corner. Timing
derates both macros by 10%, and the results that rest on them (the P2 budget,
hold at the SRAM inputs, their share of IR drop) are estimates. The project
keeps behavioural models of both macros because the models in the kit have
other ports or OR their writes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - clock
     - source
     - period
     - clocks
   * - mac_clk
     - MAC PLL pin
     - 1.111 ns
     - its side of the clock mux
   * - sys_clk
     - system PLL pin
     - 2.5 ns
     - its side of the clock mux
   * - core_clk
     - clock mux output
     - 1.111 ns (high), 2.5 ns (low)
     - all core logic and the eight SRAMs
   * - ring_clk
     - ring pin
     - 10 ns
     - config_ring
   * - scan_clk
     - test pin
     - 10 ns
     - every scanned register in mode shift

core_clk is a generated clock (``-combinational``) on the mux output, with
mac_clk as its master in mode high and sys_clk in mode low. mac_clk, sys_clk
and ring_clk are asynchronous to each other and are defined in both rate modes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - mode
     - core_clk
     - links
     - case analysis
   * - high
     - mac_clk
     - 0, 1 and 2
     - test_mode = 0, scan_en = 0, the mux's sys_clk input (u_or/B) at 0
   * - low
     - sys_clk
     - 0 only, 1 and 2 hold ready low
     - test_mode = 0, scan_en = 0, the mux's mac_clk input (u_or/A) at 0
   * - shift
     - scan_clk
     - none
     - test_mode = 1, scan_en = 1 (sign-off only, see Test)

The clock mux has three inputs (mac_clk, sys_clk and scan_clk), each through a
latch-based gating cell of its own, and an OR of the three gated clocks. The
enable of each gate is made in the clock of that gate from the select and from
synchronized copies of the other two gates' active flags, so one source stops
before the next starts. A gate opens and closes only while its clock is low, so
a pulse that passes is whole. An active flag rises with its enable and falls
one edge after it, when the gate has already closed. test_mode forces the scan_clk gate open and
the other two shut, and a second mux of the same kind puts scan_clk on the
ring_clk tree.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four root gates sit just below the mux, for the pipe, desc and export groups
and for the configuration registers. Each gate takes its enable from a register
with no logic after it, placed beside the gate. That register is a normal leaf
of the tree, so its clock comes about 250 ps after the clock of the gate. The
long path from the wake-up logic ends at the enable register with a full cycle,
and the path into the gate is only the clock-to-output of the register and a
short wire (budget under Sizes and timing budgets). The pipe gate's register is
loaded on the arbitration edge whenever an operation is admitted or one is in
P1 or P2, so the gate passes the P1 edge without delay.

Fine gates from the clock_gate wrapper cover each register group that loads on
an enable. These include the data, skid and match registers of each
link_ingress, session state, reserved bits, lap tags, pending clears and the
match table. The synchronized core reset forces all root and fine gates open.

Idle means all sessions configured and no traffic. The root gates are then shut
and only these registers are clocked:

* the clock mux, the ungated branch of the tree and the root gate enable
  registers
* a few control flops of each link_ingress (valid, skid count)
* link_arbiter and rate_switch
* config_ring on ring_clk.

Idle standard-cell power must stay at or below 15% of full-load power at high
rate. The idle power script measures both on the idle and full-load windows
that the workload run marks, at the slow corner (SS, 0.63 V, 100 C), where the
targets stand, and at the typical corner, and judges both. At the slow corner
leakage is most of the idle power, so the flow moves cells with setup slack to
spare to a slower threshold voltage after routing, and the tree's delay
buffers are LVT.

The ratio is judged on the netlist's own activity: the workload run of the
testbench on the routed netlist gives every net its toggles in both windows
(see Clock tree for power for the tree that this measure asked for).

Clock tree for power
~~~~~~~~~~~~~~~~~~~~

Release 1.0 met its clock targets with a tree that was SLVT except for the
balance's delay buffers. On
the netlist's own activity its clock network (tree buffers, clock gates and
mux) took 1.37 mW of leakage at SS in the idle window, 54% of the idle
standard-cell power, and the idle ratio at SS was 19.2% (run r25). The tree
had 2,705 cells on the core_clk network: 1,899 SLVT BUFx12f, 269 SLVT BUFx8,
9 SLVT BUFx16f trunk repeaters, 217 LVT BUFx12f delay buffers and 311 SLVT
clock gates, plus 1,238 dummy loads that the tree builder hangs on its
branches to even their load and that drive nothing. Each of the 307 fine
gates had a builder's tree of its own, three levels of BUFx12f even for 16
registers, so a gated register sat 12 to 14 levels below the mux. The tree
below is built for power within the same clock targets: insertion at most
420 ps from each PLL pin in both rate modes, skew at most 80 ps with the SRAM
clock pins in, and slew at most 60 ps at TT.

Leaf clusters. A leaf is LVT and sized to its load. A register clock pin
(SDFHx1) loads 0.45 fF at SS and clock wire about 0.145 fF/um (the platform's
clock RC). At SS an LVT BUFx6f gives 27 ps of output slew at 11.5 fF and 50
ps at 23 fF, and reaches the target of 45 ps at about 21 fF; a BUFx4f
reaches it at about 14 fF. A cluster of 24 sinks whose box has a width plus
height of 30 um holds 10.8 fF of pins and about 65 um of wire (a rectilinear
Steiner tree over 24 points in a 15 by 15 um box is about 0.75 sqrt(24 x
225) = 55 um, plus 10 um to the buffer), 9.4 fF, 20.2 fF in all, just under
BUFx6f's 20.5 fF at the target, so a full cluster may take a BUFx8. The
cluster limits are therefore 24 sinks and a span of 30 um,
and each leaf takes the smallest LVT buffer (BUFx4f, BUFx6f, BUFx8, BUFx10,
BUFx12f) at which every pin it drives reads at most 45 ps at SS. The average
density of 0.62 register pins per um2 of core (15,726 pins on 25,194 um2)
puts some 140 pins in such a box, so a gate's cluster is limited by how far
its own registers spread, not by density. The target of 45 ps at SS keeps
the TT slew, about two thirds of it, well under the limit of 60 ps.

Clock gates. Each fine gate moves to the middle of the registers that it
clocks before the tree is built. An LVT ICGx5 reaches 45 ps at SS at about
16 fF, ICGx8DC at about 28 fF, so a gate drives its registers directly when
they fit one leaf cluster (24 sinks within 30 um, 20.2 fF at most), sized
from ICGx1 to ICGx8DC, all LVT. A gate whose registers form at most six leaf
clusters drives one LVT leaf buffer for each. Six buffer inputs of about 1
fF leave 22 fF of ICGx8DC's load for wire, about 150 um, which six clusters
tiled around the gate need (75 um when the clusters touch, 150 um when
their centres lie 30 um apart). Each such gate takes the smallest size at
which its leaf buffers' inputs read at most 45 ps, and the tree stage lists
every gate still over the target at ICGx8DC. Gates with more than six
clusters (the bitmap rows, the scoreboard's lookup and modify stages, the
link ingress entries and the session state) keep a builder's tree, whose
leaves become LVT like the others. A direct gate that misses the target at
ICGx8DC gets leaf buffers instead.

Flavours. The levels from the mux to the builder's last level above the
leaves (mux, root gates, trunk repeaters, the builder's BUFx12f levels, the
SRAM feeds) stay SLVT, since the insertion budget needs them; fine gates,
leaves and the balance's delay buffers are LVT. The tree builder inserts no
dummy loads. The flattened gated branches take two or three levels of
BUFx12f out of each gated path (about 75 ps at SS in r24's latest path),
which pays for the slower LVT gates and leaves.

The tree is shared by both rate modes from the mux output and by scan shift,
where test_mode opens every gate through its test enable, so the same
branches and sizes serve all three modes. The SRAM clock pins hang on the
desc and pipe root gates' nets, not behind a fine gate, and keep their own
feeds from two builder levels above the nearest register leaf of that net,
so the flattening below the fine gates does not reach them. The balance
lifts them into the registers' window as before.

Built from release 1.0's placement (run r26), the tree has 2,191 cells, 227
of them SLVT (1.0: 2,705 and 2,488, and 1,238 dummy loads), and 1,426 leaf
nets of 11.0 sinks on average, 68 of them driven by a gate. 74 gates drive
their registers directly or through a delay buffer of the balance, 155 drive
484 leaf buffers and 78 keep a builder's tree. The routed block reads 374.3
ps of insertion in mode high and 379.8 ps in mode low, with 66.5 ps of skew
in both (1.0: 376.7, 384.9 and 66.6 ps). On the netlist's own activity its
clock network leaks 0.207 mW at SS in the idle window (1.0: 1.367 mW) and
takes 3.88 mW at full load at TT (1.0: 5.26 mW, 26% less), and the idle
ratio is 12.03% at SS and 7.44% at TT (1.0: 19.21% and 8.48%).

Resets
------

core_rst_n and ring_rst_n are asynchronous inputs. Each reset synchronizer
asserts at once and releases on the second edge of its clock. No ASAP7 scan
flop has an asynchronous reset, so all registers except the clock mux flops,
the synchronizers and the port flops below are reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - internal effect
   * - both asserted
     - power-up reset. The clock mux flops, CLOCK_SELECT and the mux
       synchronizers are reset asynchronously, so all three gates are shut.
       When either reset is released, mac_clk starts through the normal
       handover, within five mac_clk cycles.
   * - core alone
     - the synchronized reset opens all gates and clears sessions, the match
       table, core registers, queues and slot bits. The port ready and valid
       flops clear at once. The clock select is kept. A rate switch in
       progress completes, and otherwise the running clock is kept. The
       ring node answers core registers with status 1 and keeps the ring
       running.
   * - ring alone
     - the ring node stops, forgets a partial packet and keeps CLOCK_SELECT.
       The core keeps running on its configuration.

The shortest core reset is 8 cycles of the running core_clk. The reset needs
two edges once the synchronizer has asserted, one to load the root gate enable
registers open and one to reset the registers behind them, and one more cycle
covers a pulse that starts just after an edge.

Every ready and valid output of a core_clk port must fall as the core reset is
asserted, also at power-up, when core_clk stops. These eight flops therefore
take the synchronized core reset asynchronously, which asserts with core_rst_n
and releases with the rest of the core, and they stay out of the scan chains.
In the RTL their names begin with ``port_``. Synthesis names each after the
output port that it drives (for example ``link0_ready$_DFF_PN0_``), and they
are the only DFFASRHQN cells outside clock_control and config_ring.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - RTL register
     - netlist instance
   * - g_link[l].u_ingress.port_ready
     - link\ *l*\ _ready
   * - u_scoreboard_pipe.port_verdict_valid[l]
     - link\ *l*\ _verdict_valid
   * - u_release_engine.port_valid
     - rel_tvalid
   * - u_bitmap_export.port_valid
     - bm_valid

The ring-to-core handshake is four-phase with both sides reset to idle. After
its reset the core side ignores a request until it has seen the request low
once, so a reset of either side neither creates nor repeats an access.

In test_mode the reset synchronizers are bypassed, so the tester drives the
resets of the scanned registers directly.

Rate switch
-----------

A ring write that changes CLOCK_SELECT starts a switch. The steps are:

1. The ring node asks rate_switch, through the handshake, to pause.
2. rate_switch holds ready low on all links and waits until the input, skid,
   match, arbiter, P1, P2 and verdict registers are empty and the last verdict
   is out. It lets a started export finish and a valid release beat be taken,
   and starts no new beat.
3. rate_switch raises rate_busy and acknowledges.
4. The node changes the select. The select synchronizer of the side that
   loses it is cleared at once, so that side cannot open after the select has
   left it, even if its PLL starts just then. The old gate closes in the old
   clock, and the new one opens in the new clock after a third select stage,
   once it has seen the old one inactive.
5. Once the new clock runs, rate_switch keeps the pause for RATE_PAUSE cycles,
   then drops rate_busy and sets rate_high to the new rate.

The ring response is sent when the select has changed. The link partners switch
their own clocks while rate_busy is high.

If the newly selected PLL does not start, core_clk stays stopped with all three
gate enables low. CLOCK_STATUS reads 0 in bits [2:0] and 1 in bit 3. A write of
CLOCK_SELECT in that state changes the select at once, without a new handshake,
because the core cannot answer one and the pause from step 3 still holds. The
original clock then restarts through the normal handover, and step 5 completes.

Session open and close
----------------------

A SESSION write becomes one internal operation, which passes through the
arbiter and P1 like any other and is therefore ordered against all words and
internal operations. Ready is held low on all links until each transferred word
has its verdict. The operation is admitted next, and ready is released when P1
has applied it.

A close disables the key and sends an advance over all 32 slots, so each stored
descriptor is released in sequence order. An open of an enabled session is a
close followed by an open. The open waits until the descriptor path holds
nothing of the session (no command, queued write, release beat or unread slot).
P1 then loads ``ws`` and ``h`` with the ssn, sets all 16 lap tags, drops both
pending-clear registers, clears the slot bits and enables the key.

Test
----

Every register in the core_clk and ring_clk domains is scanned, except the
clock mux flops, CLOCK_SELECT and the reset synchronizers, which control the
clock and reset that scan uses, and the port flops with an asynchronous reset
(see Resets). Flops are swapped to SDFH by an odb script after floorplan and
stitched by location after global placement. A chain holds at most 300 flops,
stays within one clock tree and does not end on the first stage of a
synchronizer. Once the clock tree is built, the middle of each chain is ordered
again by clock leaf: the flops of one leaf buffer follow each other, and each
next leaf is the nearest one, preferring a leaf with the same parent. A shift
path between two leaves of different branches sees their skew, and hold repair
had put a delay cell on 58% of them (run r18, 7,500 of 9,168 cells). A chain
keeps its flops, length, inversion count and its two first and two last flops. SDFH has only an inverting output, so chains invert, and the
layout flow writes a chain table with the inversion count of each chain. Clock
gates take scan_en on their test enable.

SCAN_CHAINS is fixed as ``ceil(F_core / 300) + ceil(F_ring / 300) + 2``, where
``F`` is the number of scanned flops on each tree. The two spare chains keep the
port width when a later RTL change adds up to about 600 flops. With the
32-entry command queue, F_core is about 15,900, which gives 56 chains.

The shift constraints of the flow leave scan_en free, so that hold repair sees
the shift paths behind the clock gates. Sign-off's shift mode holds scan_en at
1.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 54% utilization at
floorplan (standard cells, taps and macros over the core area) from the first
full-size synthesis. The requirements fix it at RTL freeze. The core is inset
from the die by the margin in the floorplan settings, and each core edge holds
a whole number of rows (0.27 um) and sites (0.054 um).

Macro row
~~~~~~~~~

At 24 sessions the six macros form one row along the north edge, which
carries no pins, from west to east scoreboard banks 0 and 1, scoreboard bank 2
with descriptor bank 0, and descriptor banks 1 and 2, about 105 um in all. The
row is built by the same query at 32 or 40 sessions. At 32 sessions the eight
macros form the row described next. The macros stand in pairs whose pin edges face a shared
channel of 10 um. The western macro of each pair is placed R180 and the eastern
one MX, which keeps the M4 pins on horizontal tracks and brings clock, enables
and address to the south end, next to the logic and the clock tree.
Neighbouring pairs stand back to back. From west to east the row holds
scoreboard banks 0 and 1, scoreboard banks 2 and 3, descriptor banks 0 and 1
and descriptor banks 2 and 3, with descriptor bank 3 flush with the east edge
of the core.

The channels are buffer-only, so they hold hold buffers, repeaters and the tie
cells of the write masks. Address and write data of the scoreboard banks come
straight from P1 and P2, because a register stage in the channel would defeat
one-deep forwarding. Signals cross the macros on M5 to M7. At 24 or 40 sessions
the macro row is laid out again before placement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - content
   * - west strip
     - link_ingress 0, 1 and 2 from north to south, match comparators,
       link_arbiter on its east side
   * - centre, under the scoreboard pairs
     - scoreboard_pipe, session state, lap tags, forwarding register,
       bitmap_export towards the east
   * - east, under the descriptor pairs
     - command queue, write queue, release_engine, timeout_wheel, output
       registers along the east edge
   * - south centre
     - clock_control with the mux and root gates, rate_switch, config_ring
       near the ring pins

Pins
~~~~

Pins on the west and east edges are on M4, those on the south edge on M5.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - edge
     - pins, in order
     - count
     - length available
   * - west
     - link0, link1, link2 from north to south, each group in the order of
       the interface's port table
     - 303
     - 112 um
   * - east
     - release (rel\_), then bitmap (bm\_) from north to south, below
       descriptor bank 3
     - 237
     - about 66 um
   * - south
     - scan and test pins to the west, resets and the four clocks side by
       side at the centre, ring and rate pins to the east
     - 76 + 2 x SCAN_CHAINS
     - 168 um
   * - north
     - none
     - 0
     - macro row

Power grid and taps
~~~~~~~~~~~~~~~~~~~

The grid uses M1 and M2 rails along the rows, M5 and M6 straps over the core
and the macros every 5.4 um, M7 straps every 5.4 um that join M6 to M8, and
M8 and M9 straps every 10.8 um that carry the supply pins of the block. The
macros' supply pins are on M4 and are reached from the M5 straps. Signals
use M1 to M7; the signal wiring on M7 is under 1% of its tracks at global
route (runs r14), so the dense M7 straps cost the router little. With M7
straps every 21.6 um, each SRAM drew its 3.6 mA through one M7 strap, and
the drop at the macro row was 4.2% (run r16). Static IR drop must stay at or below 2.5% on each rail, with 3.0
mW for each scoreboard macro and 2.5 mW for each descriptor macro.

Tap cells (TAPCELL_ASAP7_75t_R) are placed every 25 um in each row and serve as
end caps at the row ends and along the macro halos. They count in the
utilization.

Clock tree
----------

Insertion delay from either PLL pin to every sink must stay at or below 420 ps
and skew at or below 80 ps in both rate modes, to match the link MACs. The
budget is 120 ps from the pin to the output of a root gate and 290 ps from
there to any sink. With 80 ps of skew, the sinks then lie between 330 and 410
ps from the pin. The SRAM clock pins are balanced with the registers on the
same tree. Each SRAM has a buffer at its clock pins, fed from the net two levels
above the nearest leaf of the register tree that its enable gates, through a
driver there and a repeater every 60 um. The balance then lifts the branch into
the registers' window like any early branch. In run r18 each SRAM hung on one
unbuffered wire of 70 to 100 um from a buffer beside a leaf. The tree stage's
estimate put those pins among the latest sinks, but after routing they arrived
50 to 90 ps before the latest register (the wire alone took 57 to 95 ps), and
the skew of the routed block was 89.1 ps. The flops of the synchronizers inside the mux are clocked
from the PLL pins through one buffer a pin, placed among them, have no
synchronous path to core_clk registers and are not counted in the skew. The
buffer keeps the long pin net's slew off their clock pins and gives each a
tree between pin and register; clocked straight from the pins, they read
63.8 ps of clock slew at TT against 60 (run r17).

The four clock pins enter side by side at the middle of the south edge, so the
paths of mac_clk and sys_clk to the mux are matched and one tree serves both
modes. The mux and the root gates are LVT or SLVT cells and sit between the
pins and the centroid of the sinks. The top of the tree runs on the upper
signal layers.

The tree below the root gates may use the flexible H-tree with multiple tap
points of the reference paper "Physical Design Implementation to Enhance
Performance of Ultra-Deep Sub-micron (UDSM) Hard Macro-based Design" (section
4.3.1). The core area is divided into a 3 x 2 grid with a tap driver at the
centre of each cell, and each tap drives the sinks of its cell. Here the grid
covers only the logic area below the macro row (168 x about 70 um, cells of 56
x 35 um), because taps placed over the row would fall inside the macros. The
northern taps lie 18 to 26 um from the macros' clock pins, which face south.
The paper's argument that a symmetric top tree keeps skew nearly constant
across corners (same section) matters here because one tree must meet skew at
SS and hold at FF in both modes. The macros along one edge with pins facing the
logic follow the same paper (section 4.1). Whether the tap grid is used is
decided from the first clock tree run and recorded in runs/. The branch trees
below the root gates met the budget without it, so it was not built.

The ring node's registers have a tree of their own behind the ring test mux.
In mode high and low it is asynchronous to core_clk and its latency is free.
In test mode both trees run on scan_clk and the ring node's registers feed
the core's synchronizers and configuration registers directly, so the ring
tree is delayed at its root to the middle of the core's latency window. The
scan flops' D pins keep a hold check with scan_en at 1, so these paths must
meet hold in mode shift as well.

Sizes and timing budgets
------------------------

Area and outline
~~~~~~~~~~~~~~~~

The four scoreboard macros take 4 x 8.36 x 33.6 = 1,124 um2 and the four
descriptor macros 4 x 16.72 x 42.0 = 2,809 um2, 3,933 um2 in all. An estimate
of 10,200 um2 for cells, taps and macros leaves about 6,270 um2 for cells and
taps (0.13 um2 a cell on average). At 54% the core takes 10,200 / 0.54 = 18,890
um2, and a 3:2 rectangle of that area measures 168.3 x 112.2 um. The core is
set to 168 x 112 um (18,816 um2, 54.2%).

The macro row is 2 x (8.36 + 10 + 8.36) + 2 x (16.72 + 10 + 16.72) = 140.3 um
wide, which leaves 27.7 um at the west end for the west strip. The row is 42.0
um deep under the descriptor pairs and 33.6 um under the scoreboard pairs, so
the logic area below it is 70.0 and 78.4 um deep. A scoreboard channel carries
292 signals and a descriptor channel 278. A 10 um channel holds 277 vertical M3
tracks and about 200 vertical M5 tracks between the straps, which is enough for
either.

Each link has 101 pins (valid, 96 data, ready, verdict_valid, 2 verdict), so
the west edge carries 303 pins on 112 um, about 0.37 um or 7 M4 tracks apart.
The east edge carries 153 release and 84 bitmap pins on the 66 um below
descriptor bank 3 and its halo, about 0.28 um or 6 M4 tracks apart. The south
edge carries 66 ring, 4 clock, 2 reset, 2 test and 2 status pins plus two per
scan chain. Even a hundred chains would leave the south pins more than 0.6 um
apart.

The measured figures come from the synthesis and floorplan of the frozen RTL
(``make flow-floorplan``), and the run table in runs/ gives the run.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - figure
     - derivation
     - planned
     - measured
   * - standard cells
     - synthesis count
     - about 48,000
     - 64,379, of which 59,187 logic cells without buffers and ties
   * - cell area
     - synthesis report
     - about 6,270 um2
     - 12,188 um2 with the six SRAMs
   * - scanned flops and SCAN_CHAINS
     - see Test
     - from synthesis
     - 15,883 (15,705 on core_clk, 178 on ring_clk), 56 chains
   * - core size
     - area / 0.54, 3:2
     - 168 x 112 um
     - 194.400 x 129.600 um (25,194 um2)
   * - die size
     - core plus margin
     - from floorplan
     - 197.640 x 131.760 um (26,041 um2)
   * - utilization at floorplan
     - (cells + taps + macros) / core
     - 54%
     - 53.83%

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. The time
left inside the block is the period less the external delay and the setup
uncertainty. It must hold the input buffer and wire and the register's setup,
or the clock-to-output and wire, all with 5% OCV. A port register whose clock
comes late by up to half the skew loses that too.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 22 18

   * - port
     - high, external
     - high, left
     - low, external
     - low, left
   * - link valid and data, rel_tready
     - 500 ps in
     - 581 ps
     - 45% (1125 ps) in
     - 1300 ps
   * - link ready and verdict, bm\_, rate\_
     - 445 ps out
     - 636 ps
     - 40.05% (1001 ps) out
     - 1424 ps
   * - rel_tvalid, rel_tdata and the rest
     - 555 ps out
     - 526 ps
     - 49.95% (1249 ps) out
     - 1176 ps
   * - ring_in, ring_out
     - 4.0 ns each way
     - 5970 ps
     - 4.0 ns each way
     - 5925 ps

Mode low leaves more time on each port, so mode high sets the port paths. In
mode shift each timed port has 4.0 ns each way against scan_clk, which leaves
5700 ps after 300 ps of uncertainty.

P2 read-modify-write
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period at high rate
     - 1111
   * - setup uncertainty
     - -30
   * - bank clock-to-output, 218 + 10%
     - -240
   * - bank write setup, 50 + 10%
     - -55
   * - left for lap and clear masks, forward select, bit set, wire and hold
       buffers
     - 786
   * - the same at 5% OCV
     - about 750

The bank is read and written through clock pins of the same macro, so the path
has no skew term. The row index compare uses registered values and is settled
long before the bank data arrive, so only the 64-bit select lies on the bank
path. Paths from the bank to the forwarding register and to the verdict logic
have the same budget less the skew to those registers.

Root gate enable
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period at high rate
     - 1111
   * - setup uncertainty
     - -30
   * - enable register later than the gate (290 below the gate plus about 30
       for the gate), worst case
     - -320
   * - enable register clock-to-output at SS
     - about -100
   * - gate enable setup at SS
     - about -65
   * - left for the wire from the register to the gate
     - about 600

Clock-to-output and setup are read from the kit's SS tables for SDFHx1 and
ICGx1. A path from distant logic straight into the gate would need its logic
and long wire to fit in that 600 ps. With the register, that logic ends at a
leaf and has the full period.

Clock
~~~~~

The clock budget is 120 ps to the root gate output plus 290 ps below it, 410 ps
against the limit of 420 ps, with 80 ps of skew. In RVT and with a separate
test mux the mux alone costs 125 to 170 ps at SS (design review, DR-12), which
is why scan_clk is the third mux input and the mux and root gates are LVT or
SLVT.

Hold
~~~~

Hold is checked at FF with 8 ps of uncertainty. Between neighbouring registers
the clock-to-output at FF (about 40 ps for DFFHQNx1 and SDFHx1) less their hold
time (under 10 ps) and the uncertainty leaves about 25 ps, so a path whose
capture clock is later than that needs hold buffers. The SRAM inputs need 50 +
10% = 55 ps of hold, so each path into a macro needs at least about 25 ps of
added delay plus the amount by which the macro's clock pin trails the launching
register. These buffers are placed in the channels. The SRAM outputs have 196
ps of clock-to-output at -10% and need nothing.

Released block
~~~~~~~~~~~~~~

The sizes and margins of release 1.0 follow from the block as built. Every
figure in this section comes from run r23, the signed-off layout of the
frozen RTL at 24 sessions; its rebuild from a clean clone, run r24, on which
the release run passed, repeated each of them.

The outline is set by the cell area at floorplan. Synthesis and scan give
10,556 um2 of standard cells (15,924 flops, 317 clock gates and 49,724 other
cells), the 3,210 taps take 94 um2 and the six SRAMs 2,949 um2, 13,599 um2 in
all. At 54% this needs 13,599 / 0.54 = 25,183 um2 of core, which as a 3:2
rectangle measures 194.36 x 129.57 um. Rounded up to whole sites (3,600 x
0.054 um) and rows (480 x 0.27 um), the core is 194.400 x 129.600 um (25,194
um2, 53.98%). A margin of 1.62 um at the west and east edges and 1.08 um at the
south and north edges gives the die of 197.640 x 131.760 um (26,041 um2). The
tree, hold repair and the ECO add 963 um2 of cells, so the routed core is at
57.80%.

The clock budget is 120 ps from the pin to a root gate output and 290 ps below
it. At SS the mux output is reached at 72.8 ps in mode high and 81.0 ps in mode
low, and the root gate outputs at 97.6 to 112.2 ps. The registers lie between
310.1 and 384.9 ps, so the latest sink leaves 35.1 ps of the 420 ps limit, and
the skew of 66.6 ps leaves 13.4 ps of the 80 ps limit. The SRAM clock pins
arrive 312.0 to 343.2 ps after the pins, inside the registers' window. Setup
closes at +6.2 ps (mode high, SS) and hold at +4.7 ps (FF). The worst clock
slew at a register is 40.7 ps at TT against 60 ps.

The grid holds the static drop to 1.74% (12.2 mV on VSS, at scoreboard bank
2), with the assumed 3.0 mW for each scoreboard macro and 2.5 mW for each
descriptor macro. That leaves 0.76% of the 2.5% limit to the chip grid up to
the block's pins.

Release 1.1 (runs r28 and r29) keeps the outline, the grid and the chains
and changes the clock tree for power (Clock tree for power). At SS the mux
output is reached at 69.4 / 71.7 ps (modes high / low) and the root gate
outputs at 93.2 to 102.0 ps; the registers lie between 308.8 and 378.2 ps
and the SRAM clock pins between 320.2 and 333.4 ps, so the latest sink
leaves 41.8 ps of the 420 ps limit and the skew of 67.0 ps leaves 13.0 ps of
the 80 ps limit. The tree, hold repair and the ECO bring the routed core to
56.02%. The table gives both releases.

The chains hold 15,705 flops on the core tree and 178 on the ring tree. The
formula under Test gives ceil(15,705 / 300) + ceil(178 / 300) + 2 = 56 chains.
The 55 core chains hold 285 or 286 flops and the ring chain 178, against the
limit of 300.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - figure
     - limit or plan
     - 1.0 (r23)
     - 1.0 margin
     - 1.1 (r28, r29)
     - 1.1 margin
   * - utilization at floorplan
     - 54%
     - 53.98%
     - 0.02 point
     - 53.98%
     - 0.02 point
   * - insertion delay, latest sink (mode low, SS)
     - 420 ps
     - 384.9 ps
     - 35.1 ps
     - 378.2 ps
     - 41.8 ps
   * - root gate output (mode low, SS)
     - 120 ps
     - 112.2 ps
     - 7.8 ps
     - 102.0 ps
     - 18.0 ps
   * - skew (modes high and low, SS)
     - 80 ps
     - 66.6 ps
     - 13.4 ps
     - 67.0 ps
     - 13.0 ps
   * - setup slack (mode high, SS)
     - 0 ps
     - +6.2 ps
     - 6.2 ps
     - +4.4 ps
     - 4.4 ps
   * - hold slack (FF)
     - 0 ps
     - +4.7 ps
     - 4.7 ps
     - +2.7 ps
     - 2.7 ps
   * - static IR drop, worse rail
     - 2.5%
     - 1.74%
     - 0.76 point
     - 1.74%
     - 0.76 point
   * - longest scan chain
     - 300 flops
     - 286 flops
     - 14 flops
     - 286 flops
     - 14 flops

Models
------

Two Murphi models precede the RTL of scoreboard_pipe and descriptor_store and
run with ``make model``. The message model checks that every accepted
descriptor is released once and in sequence order per session, that duplicates
and late MPDUs are never released, and that no state deadlocks, over arrivals
in any order on two links, BlockAck requests, timeouts, backpressure, session
open and close, and resets. The pipeline model runs the arbiter, P1, P2, lap
tags, pending clears, slot bits, the command and write queues and the export
reads cycle by cycle, with the bypasses, queues and stalls of the table under
Pipeline and no others.

RTL freeze
----------

The RTL is frozen at commit 1b87053, whose only RTL change set SCAN_CHAINS to
56. The outline is fixed from the synthesis and floorplan of that RTL.

One change followed the freeze, with its reason from the sign-off run r16,
whose RTL comparison failed on 193 registers and three SRAM address inputs:
bitmap_export's row buffer became sixteen named row registers, since read as
a memory it was packed into 256-bit words whose bit names differ from the
RTL's; and the constant top bit of the descriptor banks' head address is no
longer held in a register that synthesis removes. Neither changes the
behaviour at the ports.

A second change followed a failing test. The reset run sweeps a core reset of
8 cycles across a CLOCK_SELECT write, and at 19 of 41 offsets a link's ready
stayed high for 10.9 ns while rate_busy was high. The ring node still saw the
core in reset for two ring_clk edges after it had left, changed the select at
once, and rate_switch then raised pause and rate_busy on the last edge of the
old clock, while ready, registered in link_ingress, fell only on the first
edge of the new one. Ready is now gated by pause as well, so it falls on the
edge that raises the pause.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die
     - 197.640 x 131.760 um, 26,041 um2
   * - core
     - 194.400 x 129.600 um, 25,194 um2
   * - utilization at floorplan
     - 53.83% (standard cells, taps and the six SRAMs over the core)

The floorplan settings hold this core size, so that a later synthesis does not
move the outline. After the freeze an RTL change needs a reason from a report,
a review or a failing test, and its commit names it. The testbench reaches
98.1% of the RTL's lines and 97.5% of its branches with no exclusion, and the
coverage check runs in CI.

Release 1.2
-----------

Release 1.2 widens HOLE_TIMEOUT from 8 to 12 bits, so that a host can set the
100 ms reorder timeout of common Wi-Fi stacks with ticks of at most 25 us at
either rate. The register map and the timeout cases are given in the
interface specification (Timeouts, Register map). No port, clock, mode or
other register changes.

The change is made as a functional ECO on the routed database of release 1.1
(stage 7_eco), whose RTL, testbench and flow stay as they are, so that make
still rebuilds 1.1. The RTL and testbench changes are patches in eco/ that
make applies to a copy under build/eco/src. The RTL change is in three
modules:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - change
   * - config_ring
     - cfg_hole_timeout becomes 12 bits, written from data bits [11:0] and
       read back in bits [11:0] of the HOLE_TIMEOUT word
   * - timeout_wheel
     - each timer's ticks_left becomes 12 bits, with a 12-bit decrement and
       zero compare. The wheel is enabled when any of the 12 bits is set.
   * - murten_rob
     - the 12-bit cfg_hole_timeout between the two

With NUM_SESSIONS = 24 this adds 100 registers: bits [11:8] of
cfg_hole_timeout and of each of the 24 timers' ticks_left.

ECO steps
~~~~~~~~~

Each step is a script of its own that saves its database (stage 8).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - action
   * - synthesis
     - the patched RTL with 1.1's synthesis script and settings
   * - cones
     - the changed endpoints are the registers, clock gate enables and
       outputs of the new netlist whose fan-in cone reaches a new register,
       and the new registers. Their cones are traced back to register
       outputs, macro pins, ports and constants, and stop early at any net
       that the new netlist computes exactly as 1.1's netlist did and that
       1.1's database still holds. Buffers are not copied.
   * - patch
     - on 1.1's database each changed endpoint's input is disconnected,
       the gates that then drive nothing are removed (only gates of the old
       cones can become unloaded), and the cones are copied in. Registers
       keep their names, and copied cells and nets take the prefix eco12.
       Each new register is a scan flop of its drive and flavour on the
       clock and scan enable nets of the next lower bit of its register, so
       it hangs on its timer's clock gate. No clock gate or clock buffer is
       added.
   * - placement
     - filler cells are removed and every start cell is locked. New cells
       start at the mean place of the pins that they connect to; the global
       placer then spreads them, with the start cells fixed, to 1.1's
       placement density, and the legalizer puts them into free sites.
       Legalized straight from the mean places, the new cone packed into
       bins of up to 94% cell area and its global routing did not converge.
   * - scan
     - each new flop goes into the core chain with fewer than 300 flops
       that passes nearest to it, just ahead of that chain's nearest flop,
       and the chain table is written again. No scan port is added.
   * - repair
     - slew and capacitance on every net; setup on the nets that the ECO
       touched, every other net held; hold wherever it misses. All on
       placement estimates, which the resizer uses for every net that it
       judges. A start cell may only change its threshold-voltage flavour,
       which keeps its outline; any other resize is taken back.
   * - routing
     - the touched nets, and those of every cell within 0.5 um of a new
       one, lose their wires and are routed again by incremental global and
       detailed routing. A net that an earlier step made or whose pins it
       changed is made again inside the routing session, since the
       incremental router takes only nets that change there; the others keep
       1.1's global routes. The global result is saved, and the detailed
       router gets up to three attempts, each clearing the wires of the
       cells whose pins the one before could not reach (DRT-1231).
   * - extraction
     - filler cells and extraction of the routed result
   * - repair round
     - the repair step again, on the extracted wires, then the routing step
       for the nets that it changes
   * - finish
     - filler cells, extraction, reports and the GDS

Budgets
~~~~~~~

The core chains hold 285 or 286 flops in 1.1 (55 chains, 15,705 flops). The
100 new flops need at least seven chains with room, and no chain may pass
300, so a chain takes a new flop only while it holds fewer than 300. The
ticks_left bits [11:8] load from HOLE_TIMEOUT and decrement on the timer's
gated clock like bits [7:0], so their paths are those of the 1.1 timers with a
12-bit decrement and compare, two more levels of logic than the 8-bit ones at
900 MHz. The ring read path gains bits [11:8] of HOLE_TIMEOUT in the read mux
ahead of core_read_data, which is held for the ring node by the access
handshake as in 1.1.
