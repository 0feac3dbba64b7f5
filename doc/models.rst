Protocol models
===============

The reorder protocol of scoreboard_pipe and descriptor_store is checked in
two Murphi models before their RTL is written. The message model
(``model/messages.m``) treats the units as agents that exchange messages in
any interleaving. The pipeline model (``model/pipeline.m``) steps the same
units one core_clk edge at a time, with the bypasses, queues and stalls of
the specification. Both are explicit-state models checked with rumur. The
rules that they establish are collected below and belong in the
specification. Each counterexample names the testbench case that repeats
it.

Running the models
------------------

``make model`` generates the C verifier of each model with rumur, compiles
it with ``cc -O2 -mcx16``, runs it with four threads and a five-minute limit,
and fails when a verifier reports an error or runs out of time. Output goes
to ``build/model/``, one log per run. The target needs the Debian package
rumur and is not part of CI. The pipeline model is run twice, as described
below.

The results of the current models, with four threads on the shared 15-core
machine at a load average of about 7, are:

======================  ===========  =============  ========  ===========
run                     states       rules fired    time (s)  result
======================  ===========  =============  ========  ===========
messages                5,119,916    21,606,386     74        no error
pipeline, scoreboard    1,725,197    21,549,130     175       no error
pipeline, descriptors   685,834      8,756,303      64        no error
======================  ===========  =============  ========  ===========

Run times vary with the load of the machine. The scoreboard half took
between 131 s and 175 s in the runs made so far. If it runs out of time,
setting EXPORT_WAIT to 1 cuts it to 1,132,685 states (112 s in one run).

Size
----

Both models use the smallest scoreboard with the structure of the design.
The window has eight sequence numbers in four rows of two bits, and the
reorder ring has four slots, so an MPDU can be inside the window and still
four or more ahead of the head. The sequence space is 32, so half of it lies
behind the window start, as 2048 of 4096 do in the design.

============================  ==================  ====================================
item                          design              models
============================  ==================  ====================================
sequence space                4096                32
scoreboard window             1024                8
rows per session              16 of 64 bits       4 of 2 bits
reorder ring                  32 slots            4 slots
head advance                  sn - 31             sn - 3
window move past its end      sn - 1023           sn - 7
sessions                      24 to 40            1
links                         3                   2 (messages), 1 stream (pipeline)
command queue                 not yet sized       2
write queue                   16 beats or more    2
export wait before a bubble   16 cycles           2 cycles
============================  ==================  ====================================

Adding a multiple of the ring size (messages) or of two (pipeline, with rows
and slots turned along) to every sequence number leaves each model
unchanged, so the window start is kept small after every move. This removes
states that differ only in their lap and does not remove any behaviour.

Message model
-------------

The message model contains the match stage of two links, the arbiter, P1
with the session state (window start, head and reserved bits), the ordered
command queue, the write queue, the descriptor banks with written and
unread bits per slot, the release engine, and the ring and the timeout wheel
as sources of requests. P1 takes one operation at a time. Every unit acts
whenever it can, in any order, so a beat that is not taken for any number of
steps stands for rel_tready held low.

The environment brings frames on either link for one session, BlockAck
requests, timeout skips of the hole at the head, session close and open
from the ring, and core resets. A frame is chosen when P1 takes it, among
an MPDU one behind the head, at the head and at the four numbers after it,
an MPDU one past the window end, and BlockAck requests to the middle of the
window and past its end. Frames that are held on a link while the session
moves therefore need no separate values.

The model checks the following properties:

- Every accepted descriptor is released exactly once, and each release is
  the oldest descriptor still owed by its session.
- No MPDU is accepted while an earlier copy of it is still owed, so
  duplicates, late MPDUs and MPDUs of unmatched sessions are never
  released.
- A release read finds the descriptor that its command expects in the slot.
- A unit never receives a message that its state does not expect (a frame
  for a closed session, an open of a session that still owes descriptors, a
  store into a reserved slot, or a push into a full command queue).
- The head slot is never reserved, and the head stays inside the window.
- Once traffic stops, every state can finish its work. A state with nothing
  enabled before everything is released is reported as a deadlock. After
  traffic stops every step completes some work, so the model cannot cycle
  without progress.

The scoreboard bits are not kept in this model. Behind the head an MPDU is
late or a duplicate and sends no command in either case, and from the head
on a bit is set exactly when its slot is reserved, so the descriptor
protocol does not depend on them. The pipeline model checks the bits.

The message model leaves out the following:

- A second session, which would share the command queue, the write queue
  and the release engine with the first. With two sessions the verifier
  explored about 25 million states in five minutes without finishing and
  without finding an error. That run is not part of ``make model``.
- The distinction between late and duplicate verdicts.
- Beats of two descriptors, bank timing and the credit count, which the
  pipeline model covers.
- Reset in the middle of a handshake. A core reset returns the model to its
  start state in one step.
- Hosts that fall far behind. States in which a descriptor still owed lies
  more than 14 numbers behind the window start are discarded, because the
  order of two sequence numbers is ambiguous beyond that in a space of 32.
  In the design this is 2048 numbers, reached only when rel_tready stays low
  through several BlockAck requests.

Pipeline model
--------------

The pipeline model steps core_clk. On each edge the arbiter grants one
operation (an MPDU, a BlockAck request, a timeout skip, an inserted
pending-clear write or an export bubble), P1 updates the session state and
sends the row address to the scoreboard bank and at most one command to the
command queue, and P2 takes the row from the bank or from the forwarding
register, masks it with the lap tags and both pending clears, tests and sets
the bit, and writes it back. Behind P1 the command queue feeds the write
queue, which writes at most one even and one odd slot per edge, and the
release engine, which reads up to two descriptors per beat for a beat
register that the host takes when rel_tready is high. The export reads one
row per request in a cycle in which P1 does not use the read port, and asks
the arbiter for a bubble after two cycles of waiting.

A checker keeps the scoreboard as the operations would leave it one after
the other, and the model checks the following properties against it:

- Every row that P2 reads, and every bit of the bank as P2 and the export
  would see it, equals the checker's scoreboard.
- P1 never accepts a sequence number whose bit is set, and never calls one a
  duplicate whose bit is clear.
- An exported bit whose sequence number is still in the window when the row
  is checked equals the scoreboard.
- The descriptor properties of the message model hold (exactly once, in
  order, and the expected descriptor in every slot read), the command queue
  never overflows, and the head stays inside the window.
- Once traffic stops, the descriptor path drains. A state whose every clock
  edge leads back to itself before everything is released is a deadlock.

The whole model does not finish within five minutes, so ``make model`` runs
it once with the descriptor store switched off and once with the scoreboard
switched off. The two halves share P1 and the arbiter. The scoreboard half
never sees a command, and the descriptor half never reads a row. They
affect each other only through arbiter cycles that carry nothing for the
other half (a frame held back for credits, an export bubble or an inserted
pending-clear write). Both runs allow such a cycle on every edge, so no
behaviour of the whole is lost.

The pipeline model leaves out the following:

- A second session. The forwarding compare over the session bits and the
  bank of each session are not checked.
- The three links. Frames reach the arbiter as one stream and are chosen
  when they are granted, because the link of a frame changes nothing behind
  the arbiter.
- Exports of 16 rows. A full export is a run of single-row reads against the
  start taken when it began, and the model checks each read.
- Session open and close and core reset, which the message model covers. An
  open marks all rows stale, which is the case of a move by a whole window.
- The verdict register and the 8-cycle verdict bound, the descriptor banks'
  read latency, and queue depths above two.

Rules
-----

The models establish the following rules, which the specification states
and the RTL implements.

Arbiter and P1

- The arbiter admits an MPDU, a BlockAck request or a timeout skip only when
  the command queue has room for it and for the operation in P1.
- Before a move (a BlockAck request ahead of the window start or an MPDU
  past the window end) the arbiter inserts one pending-clear write when the
  old-start clear is held and no pending-clear write is already in P1 or
  P2, or when the operation in P1 is itself a move of the session. The move
  may follow the inserted write in the next cycle.
- On an edge on which P2 writes a row, P1 treats the pending clears of that
  row as already applied. It merges into a new clear only the clears that
  P2 does not retire on that edge.
- When P1 sets a lap tag or a pending clear on the same edge on which P2
  writes that row, P1's value is kept.
- After the head advances to sn - 31 it goes on over every stored slot and
  releases it. If it reaches sn, the MPDU is released at once and not
  stored. The head slot is never reserved.
- P1 applies a timeout skip only if the head is a hole with a descriptor
  stored behind it, and drops the skip otherwise. It should also drop a
  skip whose timed head is no longer the head, so that no hole is skipped
  before it has aged. The models do not check ageing.

Descriptor store

- Each bank writes its oldest queued entry, so writes to one slot leave in
  command order. A write to an unread slot waits, and the bank is then free
  for the release read. Otherwise the write goes first.
- The written and unread bits of a slot are set by the same bank write and
  cleared by the same release read, so they always agree and one flop per
  slot is enough.

Session open and close

- Close disables the key at once. The close operation waits at the arbiter
  until no link holds a frame matched to the session, then P1 releases the
  stored descriptors in order.
- Open waits at the arbiter until the command queue, the write queue and
  the unread bits hold nothing of the session.

Export

- The export reads a row in a cycle in which P1 does not use the read port
  and takes P2's row when P2 writes the same row on that edge. The masks are
  applied when the row is used, in the next cycle.
- A bit whose sequence number leaves the window between the start of an
  export and the read of its row may be reported either way.

Counterexamples
---------------

Each trace is given at model size, and the bench case repeats it at full
size.

MSG-1, close overtakes a matched frame (message model)
   :Trace: A frame of the session is matched on link 0 and waits for the
      arbiter. The ring closes the session, and the close passes the arbiter
      first.
   :Fault: The frame reaches P1 for a session that no longer exists. Close
      was specified to drain the session's MPDUs without saying how.
   :Rule: The close waits until no link holds a frame matched to the
      session.
   :Bench case: test=ring. Frames of session s arrive on link 1 while links
      0 and 2 stream and the ring closes s. Every frame transferred before the
      close gets the verdict of the open session and its descriptor is
      released. The frames after it, and a frame sent once the close has
      completed, get no session.

MSG-2, the advance stops on a stored slot (message model)
   :Trace: Window start and head 0, with sn 1 stored. sn 4 arrives four
      ahead of the head, the head moves to 1 (skipping the hole at 0), and sn
      4 is stored.
   :Fault: The head stands on the stored sn 1, which only a later frame or a
      timeout can release, and the timeout wheel times holes only.
   :Rule: After the advance the head runs over stored slots and releases
      them, and an MPDU that the run reaches is released at once.
   :Bench case: test=races. sn 1 is stored, then sn 32 arrives. sn 1 leaves
      at once, and sn 32 waits for 2 to 31.

MSG-3, open while the closed session still owes a descriptor (message model)
   :Trace: sn 0 is accepted at the head while rel_tready is low, so its
      release stays in the command queue. The ring closes and reopens the
      session, and the open reaches P1 with that release still queued.
   :Fault: Open clears the slot state that queued releases read, and the new
      session starts while the old one still sends.
   :Rule: Open waits until the command queue, the write queue and the
      unread bits hold nothing of the session.
   :Bench case: test=ring. With rel_tready low, session s accepts sn 0 in
      order and stores sn 2, 3 and 4, and the ring closes s and opens it again
      at once. When rel_tready rises, sn 0, 2, 3 and 4 leave in that order
      before any descriptor of the new session.

MSG-4, a timeout skip after its hole changed (message and pipeline models)
   :Trace: In an earlier version of the message model the wheel's request
      carried the head that it timed and waited at the arbiter. The head
      went a full lap of the sequence space and came back to the same number
      with nothing stored, and the skip moved the head past the window end.
      At full size that needs a wait of 4096 numbers, but the pipeline model
      gives the same fault within two cycles when P1 does not re-check the
      skip. There a skip granted from the flops while the MPDU that filled
      the hole was in P1 skipped the next, untimed slot, and a later skip
      took the head to 10 with the window ending at 8.
   :Fault: A skip acts on a hole that is no longer the one the wheel timed.
   :Rule: P1 applies a skip only if the head is a hole with a descriptor
      stored behind it (see Rules).
   :Bench case: test=holes. The MPDU that fills the timed hole is sent one
      cycle later in each of 24 rounds, so that it reaches the arbiter before
      the timeout skip, in the same cycle and one cycle after it. The
      descriptors leave in order, and the next hole is not skipped early.

MSG-5, a newer write to a slot passes an older one (message model)
   :Trace: The order of writes within a bank was not specified, so the model
      was also run with the newest write first. sn 4 is stored in slot 0 and
      its write waits. sn 8, past the window end, moves the head over sn 4,
      which queues its read, and is stored in slot 0 too. The bank takes the
      write of sn 8 first, because slot 0 is not unread yet.
   :Fault: The release read for sn 4 returns sn 8.
   :Rule: Each bank writes its oldest entry.
   :Bench case: test=backpressure. While a 16-beat run of another session
      of the group reads both banks, sn x is stored and then sn x + 32
      arrives. Both leave in order with their own descriptors.

PIPE-1, a merged clear that P2 retires on the same edge (pipeline model)
   :Trace: Window start 0. sn 8, past the window end, moves the start to 1,
      which sets the new-start clear on bit 0 of row 0, and sn 8 is accepted
      into that bit. On the edge on which P2 writes row 0 and retires that
      clear, P1 takes a BlockAck request to 4 and merges the clear, as the
      flops still show it, into the old-start clear of row 0.
   :Fault: The merged mask clears the bit of sn 8, which is in the window.
   :Rule: P1 merges only clears that P2 does not retire on that edge.
   :Bench case: test=blockack. From start 0, sn 1024 arrives on one link and
      a BlockAck request with ssn 4 on the other in the same or the next
      cycle, and then sn 1024 again. The retry is a duplicate, and an export
      shows 1024 as received.

PIPE-2, two moves back to back (pipeline model)
   :Trace: Window start 1. sn 10, past the window end, is in P1 and moves the
      start to 3, which sets the old-start clear on row 0. On that edge the
      arbiter grants a BlockAck request to 5. It looked at the flops, which
      did not hold the clear yet, and inserted no pending-clear write.
   :Fault: One cycle later the request needs the old-start clear for row 1
      while row 0 still holds it.
   :Rule: The arbiter counts a move in P1 as holding the old-start clear.
   :Bench case: test=blockack. sn 10 to 63 are received from start 10, then
      sn 1100 and a BlockAck request with ssn 150 arrive on two links on the
      same edge, once in each link order, and then sn 1034 and sn 1070. Their bits were cleared by the
      moves, so sn 1034, which lies behind the head at 1069, is late and not
      a duplicate, and sn 1070 is accepted.

Rules that the models confirm
-----------------------------

Each model was also run with one rule of the specification left out or
turned the other way. The traces below show why each rule is needed, and
each becomes a bench case.

=====================================  =====================================
rule left out                          trace and bench case
=====================================  =====================================
P1's lap tag wins over P2's write on   sn 0 is in P2 while a BlockAck
the same edge                          request moves the start from 0 to 4,
                                       so row 0 keeps the bit of sn 0 for
                                       sn 8. Bench (test=blockack): sn 5,
                                       at once a request with ssn 128,
                                       then sn 1029, which is accepted.
P1's new clear wins over P2's retire   sn 0 is in P2 while sn 8 moves the
on the same edge                       start to 1, so bit 0 of row 0 keeps
                                       sn 0 for sn 8. Bench
                                       (test=blockack): sn 0 and sn 1024
                                       back to back, both accepted.
the export takes P2's row on the       sn 0 is written on the edge of the
edge on which P2 writes it             export's read of row 0, and the
                                       export reports it missing. Bench: an
                                       export read in the cycle of an
                                       accept in that row, and in the cycle
                                       of a write that retires a pending
                                       clear.
P2 forwards the previous write         Back-to-back updates of one row lose
                                       the first bit (DR-15).
the credit count includes the          sn 0 to 3 in order with rel_tready
operation in P1                        low overflow the command queue
                                       (DR-6).
a write waits for the unread bit       A slot is overwritten before its
                                       release read.
=====================================  =====================================
