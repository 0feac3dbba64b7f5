Murten-ROB interface
====================

This document specifies what is seen at the ports and registers of
murten_rob. It is written so that the block can be verified from it alone.
Times are in core_clk cycles unless a clock is named. An edge is a rising
edge of the clock of the port concerned.

Ports
-----

Every input port goes straight into a register and every output port comes
straight from a register, except the clocks, the resets, test_mode and
scan_en. ring_in_valid also feeds the ring node's choice of a cycle for its
response, since a response needs the cycle after the word in the input
register to be free as well (Configuration ring).

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - clock
     - use
   * - mac_clk
     - in
     -
     - MAC PLL clock, 900 MHz (1.111 ns)
   * - sys_clk
     - in
     -
     - system PLL clock, 400 MHz (2.5 ns), asynchronous to mac_clk
   * - ring_clk
     - in
     -
     - configuration ring clock, 100 MHz, asynchronous to all
   * - scan_clk
     - in
     -
     - test clock, 100 MHz
   * - core_rst_n
     - in
     - async
     - core reset, active low
   * - ring_rst_n
     - in
     - async
     - ring reset, active low
   * - test_mode
     - in
     - static
     - 1 selects scan_clk for every core and ring register
   * - scan_en
     - in
     - scan_clk
     - 1 shifts the scan chains
   * - scan_in[SCAN_CHAINS-1:0]
     - in
     - scan_clk
     - chain inputs
   * - scan_out[SCAN_CHAINS-1:0]
     - out
     - scan_clk
     - chain outputs
   * - link\ *l*\ _valid, *l* = 0, 1, 2
     - in
     - core_clk
     - MPDU valid
   * - link\ *l*\ _data[95:0]
     - in
     - core_clk
     - MPDU fields, see below
   * - link\ *l*\ _ready
     - out
     - core_clk
     - the link may transfer
   * - link\ *l*\ _verdict_valid
     - out
     - core_clk
     - one-cycle verdict strobe
   * - link\ *l*\ _verdict[1:0]
     - out
     - core_clk
     - verdict code
   * - rel_tvalid, rel_tready
     - out, in
     - core_clk
     - AXI4-Stream handshake of the release port
   * - rel_tdata[127:0], rel_tkeep[15:0], rel_tlast, rel_tid[5:0]
     - out
     - core_clk
     - release beat
   * - bm_valid
     - out
     - core_clk
     - bitmap beat valid (no ready: MAC-TX takes every beat)
   * - bm_data[63:0], bm_session[5:0], bm_ssn[11:0], bm_last
     - out
     - core_clk
     - bitmap beat
   * - rate_busy
     - out
     - core_clk
     - a rate switch is in progress
   * - rate_high
     - out
     - core_clk
     - 1 while core_clk runs from mac_clk
   * - ring_in_valid, ring_in_data[31:0]
     - in
     - ring_clk
     - ring words from the previous node
   * - ring_out_valid, ring_out_data[31:0]
     - out
     - ring_clk
     - ring words to the next node

The build parameters are NUM_SESSIONS (24, 32 or 40, default 24) and
SCAN_CHAINS. Session indices run from 0 to NUM_SESSIONS - 1 and are carried in
six bits.

Link input
----------

A link transfers one MPDU at an edge where link\ *l*\ _valid and
link\ *l*\ _ready are both high. Once valid is high it stays high, with the
same data, until the transfer. ready does not depend on valid in the same
cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - flags
     - [95:92]
     - bit 92: bar, the word is a BlockAck request. Bit 93: export, send the
       session's bitmap after this word's update. Bits 94 and 95 are ignored.
   * - key
     - [91:76]
     - session key, compared with the match table
   * - sn
     - [75:64]
     - 12-bit sequence number; for a BlockAck request, the starting
       sequence number (ssn)
   * - descriptor
     - [63:0]
     - opaque to the block and released unchanged; by convention buffer
       handle [63:24], length [23:8], link [1:0]

ready is low while the core is in reset, during a rate switch pause, while a
session open or close is being applied, while the link's skid buffer is full,
and for links 1 and 2 whenever rate_high is 0.

Verdicts
--------

Every transferred word gets exactly one verdict, a one-cycle pulse of
link\ *l*\ _verdict_valid with the code on link\ *l*\ _verdict. A link's
verdicts come in the order of its transfers. Without contention (the word is
alone on the link's ingress path and no internal operation or other link is
served ahead of it) the verdict strobe is driven after the fifth edge that
follows the transfer edge, so the link samples it at the sixth, and never
later than the eighth.

Under contention a word waits in its link's three-entry skid buffer behind at
most two earlier words, and the round-robin arbiter grants a requesting link
at least once in every four slots (three links and the internal requester).
The word's own grant, the third of its link counted from the edge before the
transfer, thus comes within 12 slots, at most 9 cycles later than without
contention, and the verdict is sampled at the 15th edge at the latest. Each
pending-clear write and each export bubble in that time adds one edge. A
session operation is admitted only while no transferred word waits, so it
delays no verdict.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - code
     - name
     - meaning
   * - 0
     - accept
     - the MPDU is new; its bit is set and its descriptor will be released
       exactly once, in sequence order. A BlockAck request of a matched
       session is always answered accept.
   * - 1
     - duplicate
     - the bit was already set, or sn lies behind the window (see below).
       Nothing changes and the descriptor is never released.
   * - 2
     - late
     - sn lies inside the window but behind the reorder head, and its bit was
       clear. The bit is set, the link frees the buffer, and the descriptor
       is never released.
   * - 3
     - no session
     - the key matches no enabled session. Nothing changes.

Session state and classification
--------------------------------

Each session holds a window start ``ws``, a reorder head ``h``, the set of
received sequence numbers ``R`` over the 1024-entry window, and up to 32
stored descriptors at slots ``sn mod 32``. Arithmetic is modulo 4096, and
``d(a, b) = (a - b) mod 4096``. The block keeps ``d(h, ws) <= 1024`` and
``d(x, h) < 32`` for every stored descriptor ``x``.

A data MPDU (bar = 0) with sequence number ``sn`` is handled in this order:

1. If ``d(sn, ws) >= 2048`` the MPDU lies behind the window: verdict
   duplicate, nothing changes.
2. If ``1024 <= d(sn, ws) < 2048`` the window moves so that ``sn`` is its
   last entry: ``ws' = sn - 1023``.
3. If ``sn`` is in ``R`` the verdict is duplicate and nothing else changes.
   Otherwise ``sn`` joins ``R``.
4. If ``d(h, sn)`` is between 1 and 2047 (``sn`` is behind the head) the verdict
   is late.
5. Otherwise the verdict is accept. If ``d(sn, h) >= 32`` the head first moves
   to ``sn - 31``. Then the descriptor is released at once if ``sn = h``,
   else stored.

A BlockAck request with ``ssn`` moves the window when ``1 <= d(ssn, ws) < 2048``
(``ws' = ssn``) and is otherwise ignored. Its verdict is accept.

Whenever the window moves, every sequence number that enters the window
leaves ``R``, and if the head is now behind the new window start it moves to
it. Whenever the head moves forward (to ``sn - 31``, to a BlockAck request's
ssn, by a window move, or by a timeout), every stored descriptor that it
passes is released in sequence order and every empty slot that it passes is
skipped. After an MPDU is released or stored at the head, the head moves past
it and past the run of stored descriptors that follows, releasing them.

Timeouts
--------

A hole is an empty head slot with at least one stored descriptor behind it.
The timeout wheel counts ticks of one microsecond (TICK_RELOAD_HIGH or
TICK_RELOAD_LOW core_clk cycles, by rate). A hole that persists is skipped
between HOLE_TIMEOUT and HOLE_TIMEOUT + 1 ticks after it appears, plus an
allowance. The head then moves to the first stored descriptor, skipping the
empty slots, and the run there is released. A HOLE_TIMEOUT of 0 disables
timeouts.

The allowance is 64 cycles for one skip. Skips that fall due on one tick are
granted one after another, and under full load the internal requester gets
one arbiter slot in four, so each further skip adds at most 4 cycles. With
every session's hole due on one tick the allowance is
64 + 4 x (NUM_SESSIONS - 1) cycles (156, 188 and 220 at 24, 32 and 40
sessions), and a skip waits beyond it while the descriptor path is full,
because an internal operation is admitted only while a command credit is
free.

A tick is TICK_RELOAD_HIGH or TICK_RELOAD_LOW cycles of core_clk, one
microsecond at the reset values, and a reload of 0 counts as 1. The tick
counter runs only while a hole counts and HOLE_TIMEOUT is not 0. Otherwise it
is held at the start of a tick, so the first tick after it starts again ends
one full reload later. A new reload value applies from the next tick that
starts.

HOLE_TIMEOUT is 12 bits wide from release 1.2 (8 bits in releases 1.0 and
1.1). The latest skip at the widest setting is 4,096 ticks of 65,535 cycles
plus the allowance, 298.3 ms at rate high and 671.1 ms at rate low. A host
that follows the 100 ms reorder timeout of common Wi-Fi stacks sets both
reloads to the same tick length, for example 4,095 ticks with
TICK_RELOAD_HIGH at 21,978 and TICK_RELOAD_LOW at 9,768 (24.42 us at either
rate). Software tells 1.2 from 1.1 by writing 0xFFF to HOLE_TIMEOUT, which
reads back 0xFFF on 1.2 and 0xFF on 1.1, since RING_ID is the same.

A hole appears with the operation on its session (an MPDU of any verdict, a
BlockAck request, a skip, an open or a close) that leaves a stored
descriptor behind an empty head, while the head differs from the one that
the session's count was started for or no count runs. The count then starts
from the value of HOLE_TIMEOUT at that operation. Later operations that leave
the same head with a hole keep the count running, and every tick counts
whatever the traffic on the session. An operation that leaves no hole stops
it. The cases below are stated for release 1.2 and hold for 1.1 with its
8-bit field.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - HOLE_TIMEOUT written with a non-zero value while a hole counts
     - the hole keeps the count that it started with. The new value applies
       to holes that appear after the write has taken effect.
   * - HOLE_TIMEOUT written with 0 while a hole counts
     - no tick is counted and no new skip is requested while the value is 0.
       A skip that the wheel requested before the write took effect is still
       carried out when it is arbitrated. An operation on the session while
       the value is 0 stops its count. If a non-zero value is written before
       such an operation, the hole goes on from the ticks it had left, with
       the tick in progress dropped, and a hole whose count had already run
       out is skipped.
   * - a hole that appeared while HOLE_TIMEOUT was 0
     - it is not timed. It is timed from the first operation on its session
       after a non-zero value was written that leaves a hole. A host should
       therefore set HOLE_TIMEOUT before it opens sessions.
   * - rate switch while a hole counts
     - the count is kept. Each tick takes the reload of the rate that
       rate_high shows when the tick starts, and rate_high changes as
       rate_busy falls at the end of the switch. A tick that started before
       then is counted on whichever clock core_clk runs, and no cycle is
       counted while core_clk is stopped. With one-microsecond reloads, a
       switch from low to high can bring the skip forward by up to 0.56 us
       for such a tick (400 cycles at 900 MHz), and a switch from high to
       low can delay it by up to 1.25 us (900 cycles at 400 MHz) plus the
       time core_clk is stopped.
   * - core reset while a hole counts
     - every count stops and HOLE_TIMEOUT reads 0 again, together with the
       session clearing of a core reset. After the reset no skip is made
       until a session is opened, a non-zero value is written and a hole
       appears.

Release port
------------

The release port is an AXI4-Stream master without tuser or tdest. A beat
carries one or two descriptors of one session.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - content
   * - rel_tdata[63:0]
     - first descriptor (the lower sequence number)
   * - rel_tdata[127:64]
     - second descriptor, or zero
   * - rel_tkeep
     - 16'h00FF for one descriptor, 16'hFFFF for two
   * - rel_tid
     - session index
   * - rel_tlast
     - 1 on the last beat of a run

The descriptors that one operation (an MPDU, a BlockAck request, a skip or a
close) releases form one run. No beat of another run comes between its beats,
and rel_tvalid may be low between them. Between sessions the order of runs is
free. Within a session, descriptors come out in sequence order and each
accepted descriptor exactly once. rel_tvalid, once high, stays high with the
same beat until rel_tready.

Bitmap port
-----------

An export sends the session's 1024-bit scoreboard in 16 beats, one per cycle
with bm_valid high for 16 consecutive cycles. Beat ``k`` (0 to 15) carries in
bm_data bit ``i`` whether ``ws + 64k + i`` is in ``R``. bm_ssn is the window
start after the word of the latest request that the export answers.
bm_session and bm_ssn are the same on every beat, and bm_last marks beat 15.

An export is requested by a word with the export flag, after that word's own
update. One export request per session is held, so a second request for a
session whose export has not started yet is merged with the first. Exports of
different sessions go out in the order requested.

Configuration ring
------------------

The ring carries 32-bit words, one per ring_clk edge with ring_in_valid high.
A packet is two words in consecutive cycles: a header, then a data word. The
ring master keeps at most one request outstanding on the ring.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - header bits
     - content
   * - [31:30]
     - kind: 1 read request, 2 write request, 3 response, 0 forwarded as is
   * - [29:24]
     - node id; murten_rob answers node id RING_NODE_ID (default 6'h05)
   * - [23:22]
     - status in a response: 0 done, 1 core in reset, 2 no such register
   * - [21:12]
     - tag, returned unchanged
   * - [11:0]
     - register word address

The node forwards every packet that is not a request for its id, unchanged,
two ring_clk cycles later. It replaces a request for its id by a response
packet with node id RING_NODE_ID and the same tag and address. The data word
holds the read data (for a write, the data that was written). The response
goes out in the first two consecutive cycles in which no word passes, so
passing packets delay it.

The response leaves within 64 ring_clk cycles of the request's data word,
plus three for each packet that passes the node meanwhile, except while a
write waits. A CLOCK_SELECT change waits for its drain, which waits for
rel_tready, and a SESSION write waits for room in the descriptor path and for
the end of a rate switch pause. A request to a core register
while the core is in reset or core_clk is stopped gets status 1 and has no
effect.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 10 42

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - RING_ID
     - RO
     - 0x524F4201
     - block identification
   * - 0x001
     - CLOCK_SELECT
     - RW
     - 0
     - [0] 0 selects mac_clk (rate high), 1 selects sys_clk (rate low)
   * - 0x002
     - CLOCK_STATUS
     - RO
     - 1
     - [0] mac_clk gate enable, [1] sys_clk gate enable, [2] scan_clk gate
       enable, [3] switch unfinished (clears two to three ring_clk edges
       after rate_busy falls), [4] core in reset
   * - 0x010
     - RATE_PAUSE
     - RW
     - 64
     - [15:0] core_clk cycles that the pause is kept after the new clock runs
   * - 0x011
     - TICK_RELOAD_HIGH
     - RW
     - 900
     - [15:0] core_clk cycles per timeout tick at rate high
   * - 0x012
     - TICK_RELOAD_LOW
     - RW
     - 400
     - [15:0] core_clk cycles per timeout tick at rate low
   * - 0x013
     - HOLE_TIMEOUT
     - RW
     - 0
     - [11:0] ticks before a hole is skipped; 0 disables. Bits [31:12]
       read 0. Releases 1.0 and 1.1 have [7:0] and read 0 in bits [31:8].
   * - 0x100 + s
     - SESSION[s]
     - RW
     - 0
     - [15:0] key, [27:16] ssn, [31] enable. Bits [30:28] are ignored and
       read 0.
   * - 0x200 + s
     - SESSION_STATE[s]
     - RO
     - 0
     - [11:0] window start, [23:12] reorder head, [31] enable

A write sets only the register's field and ignores the bits above it, with
status 0, and its response carries the data word as written. Addresses 0x000
to 0x002 are ring-domain registers and answer in any core
state. The others are core registers. An address that is not listed, or a
session index at or above NUM_SESSIONS, gets status 2. Writes to RO registers
get status 2 and change nothing. Status 2 is given in any core state.

A write to SESSION[s] with enable 1 opens the session: if it was enabled it is
first closed, then ``ws`` and ``h`` are loaded with ssn, ``R`` is emptied, and
the key is enabled. A write with enable 0 closes it. The key is disabled and
every stored descriptor is released in sequence order, while ``ws`` and ``h``
stay as they were, so SESSION_STATE reads them with enable 0. A read of
SESSION returns the key and enable last written and the ssn field as
written. Software must not enable two sessions with the same key.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two links on one session in one cycle
     - the arbiter serves them in round-robin order; each sees the state left
       by the one before it. Which link goes first is free.
   * - BlockAck request against MPDUs in flight
     - words are handled in arbitration order. An MPDU arbitrated after the
       request is classified against the moved window and head.
   * - timeout against a hole fill
     - the timeout skip is an operation in the arbitration order. If the hole
       is filled first, the skip finds no hole and does nothing. If the skip
       goes first, the filling MPDU is late.
   * - export against updates
     - the export shows every update arbitrated before its request's word
       and that word's own. An update arbitrated later, to a session being
       exported, may show in the rows read after it, and a row shows such an
       update entirely or not at all. A window move of that session during
       the export leaves the remaining rows free but never sets a bit for a
       sequence number that is not in ``R``.
   * - export against a SESSION write
     - a close leaves ``R`` as it was, so an export requested before it
       follows the rules above. An export requested before an open of its
       session is still sent, with its window start and bits free, except
       that it never sets a bit for a sequence number that was not in ``R``.
   * - ring write against traffic
     - a SESSION write holds every link's ready low, waits until the words
       already transferred have their verdicts, applies the open or close, and
       then lets traffic resume. Words transferred before the write see the
       old session, words after it the new one. Other core register writes
       take effect within 4 cycles of the handshake and need no ordering.
   * - release backpressure
     - rel_tready low holds the beat. When the descriptor path is full, ready
       drops on every link; no transferred word is ever dropped.
   * - rate switch against traffic
     - see Rate switch.

Rate switch
-----------

A write to CLOCK_SELECT that changes it starts a switch. The core drops ready
on every link and keeps releasing until every transferred word has its
verdict, because those words may wait for room in the descriptor path. It then
lets an export that has started finish and a release beat that is valid be
taken, starts no new beat, raises rate_busy and acknowledges. The select then
changes, the clock mux stops the old clock and starts the new one. After the
new clock runs, the core keeps the pause for RATE_PAUSE cycles, drops
rate_busy and sets rate_high to the new rate. The write's response is sent
once the select has changed. A SESSION write that arrives during the pause
waits and completes after it.

The clock mux adds no phase shorter than those of the clock it passes, which
for mac_clk are 555 ps at a 50% duty cycle at the pin, less the duty-cycle
distortion of the path.

A core reset does not cancel a rate switch in progress. The switch
completes, and rate_busy stays high until core_clk runs from the newly
selected clock. rate_high changes only as rate_busy falls, so while rate_busy
is low rate_high is 1 exactly while core_clk runs from mac_clk.

If the newly selected clock never starts, core_clk stays stopped with all
three gate enables low (CLOCK_STATUS reads 0 in bits [2:0] and 1 in bit 3).
A write to CLOCK_SELECT in that state changes the select without a new
pause handshake, and the switch completes once a clock runs.

Resets
------

core_rst_n and ring_rst_n are asynchronous. Each is synchronized in its own
domain, asserting at once and releasing in two edges of that domain's clock.
The core reset must be held low for at least 8 cycles of the running
core_clk.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - reset
     - effect
   * - both together
     - power-up: everything below. core_clk stops while both are low, and
       after their release the clock mux starts mac_clk through the normal
       handover, so the first core_clk edge comes a few mac_clk cycles
       later.
   * - core alone
     - clears every session, the match table, the core registers and all
       queues. Every ready and valid output of a core_clk port goes low as
       the reset is asserted, without waiting for a clock edge, and stays
       low until the reset ends, so no transfer is taken while the core is
       in reset. The clock select is kept. A rate switch in progress is
       not cancelled and completes (see Rate switch), and otherwise the
       running clock is kept. The ring node answers core registers with
       status 1.
   * - ring alone
     - the node drops ring_out_valid, forgets a partial packet, and keeps
       CLOCK_SELECT. The core keeps running on its configuration. A
       ring-to-core access in progress is neither lost from the core's
       view nor repeated. A response that the reset cuts is not sent.

After the release of core_rst_n, ready rises at the third core_clk edge, two
edges for the synchronizer and one for the ready register. During a rate
switch it rises once rate_busy has fallen. After a ring reset the node takes
a request from the first cycle in which its handshake allows it.

Scan
----

With test_mode at 1 every scanned register runs on scan_clk. With scan_en at
1 the chains shift, one bit per scan_clk edge, from scan_in[c] to
scan_out[c]. Each chain holds at most 300 registers. The scan flop has an
inverting output, so a chain inverts the data an odd number of times or an
even number, as stated by the chain table that the layout flow writes.
