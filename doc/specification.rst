=========================
Coquina-BSE specification
=========================

Design
======

Coquina-BSE is the book snapshot capture engine of a market-data recorder.
It keeps the top four price levels per side for 256 instruments and, at
every accepted interval tick, writes out one consistent snapshot of every
instrument that changed since the previous accepted tick. The block is
hardened flat as one level, ``coquina_bse``, in ASAP7 on a seven-metal stack
(M1 to M7).

Updates arrive on two lanes. Lane 0 carries the even instruments and lane 1
the odd ones, so the lanes own disjoint halves of the book and never meet
on one instrument. Each lane has its own ingress register, update pipeline,
forwarding window, epoch table half, sweeper and eight 128x64 live-book
macros. An update reads the whole record of its instrument, merges into one
side, and writes the whole record back.

The epoch counter advances at each accepted tick. The first update of an
epoch to an instrument that is changed but not yet copied first copies the
old record into the filling snapshot set. The sweeper of each lane copies
the remaining changed instruments in free macro cycles. Both lanes' copies
pass through the copy arbiter, one record per cycle, into the filling set
of the snapshot buffer. When a snapshot is complete, the drain reads its set
and sends a header beat and four beats per record on the snapshot stream,
while the other set fills with the next snapshot.

A register port on its own clock (``reg_clk``) carries enables, status and
counters. Its requests cross into the main clock domain, where the register
file lives.

.. list-table:: Units
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``bse_lane``
     - one lane, built from the five modules below
   * - ``bse_lane_ingress``
     - ingress register at the lane port, field decode and checks, epoch tag
   * - ``bse_lane_pipe``
     - stages D, F and W, forwarding window, macro port schedule, lane ready
   * - ``bse_book_merge``
     - set, insert and delete on one side of a record
   * - ``bse_epoch_table``
     - copied and modified epochs of the lane's 128 instruments, in flops
   * - ``bse_sweeper``
     - finds changed, uncopied instruments of its lane and issues copy reads
   * - ``bse_snap_ctrl``
     - epoch counter, tick acceptance, snapshot completion, set states
   * - ``bse_copy_arb``
     - two-entry copy queue per lane, one record per cycle into the buffer
   * - ``bse_snap_buffer``
     - two sets of four 256x128 macros, append pointer, order tables
   * - ``bse_drain``
     - reads the full set, forms header and record beats, drives the stream
   * - ``bse_reg_port``
     - register handshake in ``reg_clk`` and its crossing into ``clk``
   * - ``bse_regs``
     - register file and counters in ``clk``
   * - ``bse_sram_128x64``, ``bse_sram_256x128``, ``bse_clock_gate``,
       ``bse_sync``
     - wrappers of the macros, the clock gate cell and the synchronizer
   * - ``coquina_bse``
     - the top, which connects units and holds the two reset synchronizers

The ports, the bit layout of every word on them, the register map and the
outcome of every collision seen from outside are given in the interface
specification. This document gives the structure behind them.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1,111 ps (900 MHz) in ``func``, 10 ns in ``shift``
     - every register except the ``reg_clk`` side of the register port
   * - ``reg_clk``
     - 10 ns in both modes
     - the ``reg_clk`` side of the register port

The two clocks are asynchronous in both modes. Every signal that crosses
between them passes a two-flop synchronizer (``bse_sync``), or is a data
field held stable while a synchronized level qualifies it. Setup uncertainty
is 30 ps and hold uncertainty 8 ps on both clocks in both modes. Timing is
signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF; the
sign-off run times both modes at SS, TT and FF. The block is a single level
with no hardened partition inside it, so its sign-off timing is already
flat: every path is timed through the final netlist with its own extracted
parasitics, and no timing view of a sub-block stands in for one.

The mode is set by ``scan_en``. In ``func`` (``scan_en`` low) the block runs
normally. In ``shift`` (``scan_en`` high) the scan chains shift, every clock
gate is forced open through its test enable, and every macro chip enable is
forced low in its wrapper, so no macro is read or written while the chains
shift. Scan capture uses the functional clocks with ``scan_en`` low.

Resets
======

Each reset pin passes a two-flop synchronizer clocked by its own domain's
clock. The synchronizer flops have no reset. The output of the second flop,
inverted, is the domain's reset, which clears every register of the domain
synchronously. No register in the block has an asynchronous
reset, because no ASAP7 scan flop has one. The exact cycles in which a
domain is in reset are defined in the interface specification, section
Resets.

The main reset (``rst_n``) clears the epoch counter, the epoch table (every
entry clean), the lane pipelines, windows and copy queues, the snapshot
state (no snapshot open, both sets empty, set A filling first), the drain,
the control register, every counter, ``MAX_LATENCY`` and the ``clk`` side of
the register handshake but its response register. The book macros are not cleared by the reset itself. When the
main domain leaves reset, each lane writes the empty record to all 128
addresses of its macros, one per cycle, before its ready can rise.

The register reset (``reg_rst_n``) clears only the ``reg_clk`` side of the
register port, but not its request fields. The control register, the
counters and all state in ``clk`` are kept.

The ``reg_clk`` side also holds a two-flop synchronized copy of the main
domain's reset. While that copy is set the port takes no new request and
gives no acknowledge. The copy rises two or three ``reg_clk`` edges after
the main domain enters reset, so an acknowledge can still be given in that
time, but only for an access made before the reset and with the value read
then. What the requester sees in each phase of a transfer is given in the
interface specification, section Register transfer and reset.

Minimum length
--------------

Either reset can be applied alone, or both together, at any phase of the
clocks. The minimum pin low time is set by the longest chain that a reset
must pass before every register it clears has seen it, and before the
register handshake that it cuts has returned to idle on both sides.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Need
     - Length
   * - The ``clk`` synchronizer captures ``rst_n``, and the main domain
       sees one reset edge
     - 2 ``clk`` cycles (2.2 ns)
   * - The ``reg_clk`` side captures the main domain's reset register. That
       register can be one ``clk`` cycle shorter than the pin, and must span
       two ``reg_clk`` edges because the first may resolve either way
     - 2 ``reg_clk`` + 1 ``clk`` cycles (21.1 ns)
   * - The register reset stays set until the ``reg_clk`` side sees the
       handshake idle. The request level clears at the first reset edge, the
       ``clk`` side sees it fall and lowers its acknowledge level within 4
       ``clk`` cycles (4.4 ns), and the acknowledge synchronizer shows that
       within two more ``reg_clk`` edges, three if the first is metastable
     - 4 ``reg_clk`` cycles (40 ns)
   * - Minimum for each pin
     - 4 ``reg_clk`` cycles (40 ns), which is 36 ``clk`` cycles

The same length serves the main reset with a margin. At 40 ns the main
domain's reset register stays set for at least 35 ``clk`` cycles, and the
``reg_clk`` copy of it for at least three ``reg_clk`` cycles. That covers
the two or three ``reg_clk`` cycles in which the acknowledge synchronizer
flushes the level that the main reset cleared, so no stale acknowledge is
seen when the copy clears.

Formats
=======

The update word, the snapshot beats and the header are laid out bit by bit
in the interface specification. This section defines the entry and the
record, which the book, the copy path and the snapshot stream share.

An entry is 64 bits, the price in bits 31:0 and the quantity in bits 63:32.
A quantity of zero marks an empty level. A record is the whole book of one
instrument, eight entries in 512 bits, with entry *k* at bits
64\ *k*\ +63 to 64\ *k*. Entries 0 to 3 are bid levels 0 to 3 and entries 4
to 7 are ask levels 0 to 3. Level 0 is the best. The empty record is all
zeros.

An update changes one side of one record. For update level *L* on that
side's entries e[0] to e[3]:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Operation
     - Result
   * - set
     - e[L] gets the new entry
   * - insert
     - e[3] down to e[L+1] take the entry above them, and e[L] gets the new
       entry. The old e[3] is lost
   * - delete
     - e[L] up to e[2] take the entry below them, and e[3] is cleared. The
       price and quantity of the update are ignored

The other side is unchanged. The block does not check that a side is sorted
or that a deleted level was occupied. An update whose instrument bit 0
differs from its lane number, or whose operation code is 3, is dropped in
the ingress. It changes nothing, not even the epoch table, and is counted.

Update pipeline
===============

Each lane owns eight 128x64 macros, one per side and level, addressed by
``instrument[7:1]``. The macros have one port and are accessed together, so
each lane makes exactly one record access per cycle, a read or a write.

.. list-table:: Stages of one lane
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I
     - the ingress register behind the lane port. Decodes fields, drops
       malformed words, tags the update with the current epoch
   * - D
     - reads and writes the epoch table, compares the instrument with the
       window, and issues the record read on a miss
   * - F
     - selects the newest copy of the record, merges the update into one side,
       and loads the result into the result register and the window
   * - W
     - writes the op's window entry, the whole record, to all eight macros

Port schedule
-------------

A free-running two-bit phase counter, cleared by the main reset, splits the
cycles of a lane into even cycles, which are read slots, and odd cycles,
which are write slots. Cycle numbers below are the cycles in which an op is in a stage.

* An op in D in an even cycle *d* issues the record read at *d*, unless its
  instrument is in the window. The macro data is at F in cycle *d*\ +1.
  The slot belongs to that op either way.
* In F, the record is taken from the result register if the op in F in the
  previous cycle had the same instrument, else from the window entry of the
  instrument, else from the macro data. The merge result is loaded into the
  result register and into the op's window entry at the same edge.
* In every odd cycle *t*, if the op that was in D in even cycle *t*\ −3 was
  an update, its window entry is written to all eight macros. The whole record is written even though the update
  changed one side, so a later replacement of a pending window entry never
  loses the other side's change.
* An update may enter D in an odd cycle only if it has the same instrument
  as the update in D in the previous even cycle. It makes no read, takes its
  record from the result register, merges into the same window entry, and is
  written back by the same write as the update before it.
* A sweeper op enters D in an even cycle, makes its read there unless its
  instrument is in the window, and writes nothing. It re-checks the epoch
  table in D and is a no-op if the entry is no longer dirty for the
  snapshot. The forwarded record of a copy, unmerged, is loaded into the
  lane's copy register at the end of F and leaves the lane in the next
  cycle.
* While the sweeper has work, every second even slot (phase 0, one port
  cycle in four) is reserved for it. The reservation of slot *t*\ +4 is
  decided in cycle *t*, so ready already accounts for it. A reserved slot
  that the sweeper does not use stays idle. The sweeper also takes any even
  slot that no update uses, lowest instrument first.

The lane accepts an update in cycle *t* only when it can enter D within the
bound without crossing a reserved slot. Ready is high when the lane is
enabled, its init pass is done, the main domain is not in reset, I is empty
or the op in I enters D at *t*\ +1, and the even slot among *t*\ +2 and
*t*\ +3 is not reserved. The op in I enters D at *t*\ +1 when *t*\ +1 is
an even slot that is not reserved, or an odd slot and its instrument equals
that of the update in D at *t*. Otherwise it enters at *t*\ +2, which the
ready at its acceptance guaranteed.

Ready depends on registers only, never on the valid or data of the same
cycle. An update accepted at the end of cycle *c* is in I in *c*\ +1, in D
in *c*\ +2 or *c*\ +3, and is written back by *c*\ +6. An assertion in
``bse_lane_pipe`` checks this six-cycle bound on every update, and the lane
pipeline model proves it.

A burst on one instrument runs at one update per cycle, since each update
after the first takes its record from the result register or the window.
Misses on different instruments run at one per two cycles, a read in an even
slot and a write in an odd slot. The loop from the result register through
the merge back into the result register closes in one cycle.

Forwarding window
-----------------

The window holds ``FWD_DEPTH`` entries per lane, each an instrument and a
record. An update in D that misses allocates the lowest free entry, and an
update that hits merges into the entry of its instrument. Sweeper ops never
allocate. An entry stays valid while the op in D hits or allocates it, while
the update in F owns it, and while the result register holds an even-slot
update of it whose write-back is due. It is freed only when its write-back
has landed and no op in D or F has hit on it. Freeing it any earlier would
let an op that hit in D merge into a stale record in F, as in the pattern B,
A, B.

Under this schedule, at most one other entry is valid when an entry is
allocated, so two entries never overflow and a burst on one instrument runs
at one update per cycle with ``FWD_DEPTH`` = 2. Entries beyond the second
are never allocated, so ``FWD_DEPTH`` is set to 2. It may be set to 3 or 4,
which adds about 1,100 cells a lane that serve nothing.
An assertion in ``bse_lane_pipe`` checks that an allocation always finds a
free entry.

Epoch rules
===========

The epoch counter E (32 bits) is cleared by the main reset and increments at
each accepted tick. An update belongs to the epoch in which its lane port
accepted it. An update accepted in the cycle of an accepted tick belongs to
the old epoch. The ingress tags each update with the low two bits of its
epoch, T, and D applies the rules below with that tag.

The epoch table holds, per instrument, a two-bit copied epoch C and a
two-bit modified epoch M. An entry is clean when C equals M and dirty
otherwise. The main reset leaves every entry clean (C = M = 0). All
arithmetic is modulo 4.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Op at D and entry state
     - Table action
     - Copy
   * - update tagged T, clean
     - C := T−1, M := T
     - none
   * - update tagged T, dirty with M = T−1
     - C := T−1, M := T
     - pre-merge record into snapshot T−1
   * - update tagged T, dirty with M = T
     - none
     - none
   * - sweeper op for snapshot S, dirty with M = S
     - C := S
     - record
   * - sweeper op, any other state
     - none
     - none

The read-modify-write of the table happens in D, so the next op in D sees
it. The pre-merge record is the record that F selected, before the merge.
Only one op enters D per lane per cycle and the lanes own disjoint
instruments, so an update and a sweeper never both copy one instrument.

Why two-bit fields never alias
------------------------------

The clean test compares C with M and does not involve E, so an entry that
has been idle for any number of epochs is recognised as clean, whatever E
has become. Only dirty entries are compared with an epoch, and for them two
invariants hold:

* A dirty entry has C = M − 1. Every rule that makes an entry dirty sets
  C := M − 1, and the sweeper rule makes it clean.
* A dirty entry has M = E or M = E − 1, and M = E − 1 only while snapshot
  E − 1 is open. A snapshot completes only when no entry is dirty with its
  epoch, and the next tick is accepted only after completion.

An update tagged T reaches D while E is T or T+1, and D is in order within a
lane, so every dirty entry it meets has M = T or M = T − 1. A sweeper op for
S meets dirty entries with M = S or M = S+1. Each comparison therefore
separates two adjacent values, which two bits modulo 4 always tell apart.

Snapshot protocol
=================

Ticks
-----

``ts_tick`` is accepted in a cycle when tick enable is set, no snapshot is
open, and the set that will fill holds no undrained snapshot. An accepted
tick that closes epoch S opens snapshot S in the next cycle, stores
``ts_time`` and S for the header, and advances E to S+1. Any other tick is
dropped and counted, E does not advance, and the next accepted snapshot
covers every update since the last accepted tick. Ticks come at least 2,048
cycles apart in normal operation.

Sets
----

The two sets, A and B, fill in turn, A first after the main reset. The
filling set changes when a snapshot completes. A set holds an undrained
snapshot from the completion of that snapshot until the last beat of its
drain is taken. Sets drain in the order in which they completed, so
snapshots leave in epoch order. Each set has an order table of 256 entries
of 8 bits that records the instrument of each appended record, and an
append pointer that gives the record count.

Copies
------

A copy is a read of the record through the same forwarding path as an
update, so updates of epoch S still in F or W are included. The sweeper of a
lane starts only once no update tagged S is left at or ahead of D in that
lane, the ingress register included. Each lane has a two-entry copy queue.
The copy arbiter takes one record per cycle into the filling set and
alternates between the lanes when both have one. A lane sends at most one
copy per cycle and gets no back-pressure from the arbiter, so a copy never
holds up its lane.

Every copy is made by an op in D, and only an even slot holds a miss or a
sweeper op, so a lane makes at most one copy per two cycles and both lanes
together at most one per cycle, which is the rate of the arbiter. The main
reset clears both phase counters, so the two lanes' even-slot copies arrive
in the same cycle and one of them waits a cycle in its queue. The only
odd-slot copy is made by an update tagged T that coalesces behind an update
tagged T − 1 of the same instrument at the tick. It finds the entry dirty
with M = T − 1, while the update ahead of it made no copy. Each lane makes
at most one such copy per snapshot, and the queues are empty at every
accepted tick, because the previous snapshot completed with its copy path
empty. When both lanes make it in the same cycle and then copy in every even
slot, one queue holds two records until the copies pause. Two entries are
therefore needed and enough. The lane pipeline model checks
the queue against a rival lane that may compete for the arbiter in every
cycle. The snapshot protocol model has no timing and lets D wait for queue
space instead.

Completion
----------

Snapshot S is complete when, for both lanes, no op tagged S is at or ahead
of D, D's last table write has landed, no entry is dirty with M = S, and no
copy is in the lane pipe, and when the copy queues, the arbiter and the
buffer write path are empty. The lane reports its part through a registered
done flag. The snapshot control ignores that flag for the first two cycles
after the tick, because it still shows the previous snapshot, and takes it
through one more register so that a copy leaving the lane in the cycle it
reports done is already counted in the queues. A tick with no changed
instrument therefore completes a few cycles after the tick with a count of
zero.

Drain
-----

The drain starts when the oldest undrained set is complete and drain enable
is set. It sends the header beat, then the records in append order, four
beats each, reading one 128-bit slice per beat. Reads run four cycles ahead
of the stream through a four-beat output queue, so the drain sends one beat
per cycle while ``snap_ready`` is high. A drain in progress always
finishes. Clearing drain enable only stops the next drain from starting.

Protocol models
===============

The epoch rules, the snapshot completion and the lane pipeline are checked
in two Murphi models, run by ``make model``. Each is sized at the smallest
point at which two misses, a hit, an odd-cycle update and a sweeper op of a
third instrument meet: three instruments and two-entry queues. Each has
deliberate faults that the run must catch, and the run fails on any model
that passes with a fault switched on or runs past five minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Model
     - Scope and checks
     - Left out
   * - snapshot protocol
     - both lanes at the message level, the epoch counter modulo 4 so that
       every count and every wrap is covered, the two-bit fields, an
       in-order queue of two updates per lane for I and the way to D, one
       sweeper op and a two-entry copy queue per lane, the arbiter, the
       buffer write and the two sets. Checks the table rules at D, that
       every copy lands once in its open snapshot and equals the book at
       the tick, that no modified instrument is missed at completion, the
       two dirty-entry invariants of Epoch rules, and that every snapshot
       completes once input stops
     - update timing (D is one atomic step), merge semantics, the stream
       format, malformed updates, enables, dropped ticks, the init pass,
       resets and the register port
   * - lane pipeline
     - one lane cycle by cycle with ``FWD_DEPTH`` 2 and 3, the phase
       counter, the reservation, I, D, F, the write-back pipe, the result
       register, the window, the macro contents, the epoch table and the
       copy queue, with the other lane as a free competitor at the arbiter.
       Checks that F selects the newest record, that no entry is freed
       before its record has landed, one access per cycle, write-back in odd
       cycles only, the six-cycle bound, at most one copy per cycle, no
       queue overflow, the table rules and snapshot contents, and that the
       lane can always drain with its snapshot complete
     - the second lane's pipeline, the arbiter and buffer beyond their
       handshake, the lane's copy output register, enables and init,
       malformed updates, merge semantics and resets

Ticks may come in any cycle with no snapshot open, so the models do not
rely on the 2,048-cycle spacing. Record data is held as a distance from the
newest merge of the instrument, which is exact for the properties checked.

.. list-table:: Result of ``make model`` (4 threads)
   :header-rows: 1
   :widths: 50 30 20

   * - Run
     - Result
     - States
   * - snapshot protocol
     - pass
     - 5,996,442
   * - lane pipeline, ``FWD_DEPTH`` = 2
     - pass
     - 2,246,224
   * - lane pipeline, ``FWD_DEPTH`` = 3
     - pass
     - 2,246,224
   * - epoch compare ahead of the clean test
     - caught, snapshot misses an instrument
     -
   * - lane done without the update-ahead test
     - caught, lane done before its last update
     -
   * - window entry loaded one cycle after F
     - caught, entry freed before its record landed
     -
   * - window entry freed without the result register term
     - caught, entry freed before its record landed
     -
   * - ready ignoring the reservation
     - caught, update waits in I past its slot
     -
   * - lane done computed in the tick cycle
     - caught, lane done before its last update
     -

The models fixed three points of the design. The merge result must enter
the window at the edge that ends F, or an odd-cycle update that follows a
miss reaches the window only after the pair's single write-back and is
lost. The lane's done flag must be computed only from cycles in which the
snapshot was already open, and the snapshot control must ignore it in the
cycle that opens a snapshot and qualify it with its own open state,
because a flag computed in the tick cycle uses the old snapshot epoch while
an update taken in that cycle is still in I. The window never holds more
than two entries, and one entry overflows on two misses two cycles apart.
No fault was found in the epoch rules, the completion condition, the
sweeper start rule, the ready rule, the six-cycle bound or the
one-copy-per-cycle rule.

The models also settled these readings. At or ahead of D means not yet
through D, so ops in F and W are behind D and a copy reads them through
forwarding. A new result of an instrument replaces its window entry in
place, and sweeper ops never load the result register. The sweeper may pick
any instrument that is dirty for the open snapshot, which covers both the
lowest-index scan and a pick that an update has already copied.

.. list-table:: Counterexamples and their testbench cases
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Fault
     - Run
   * - updates in epoch 0 reach D after the tick and find C = M = 0
     - epoch compare ahead of the clean test
     - ``epochs``
   * - an instrument idle since reset is first updated in epoch 4
     - the same
     - ``epochs``
   * - updates still queued when the lane reports done
     - lane done without the update-ahead test
     - ``ticks``
   * - two updates of one instrument one cycle apart across a tick
     - window entry loaded one cycle after F
     - ``ticks``
   * - burst x, y, x, y on one lane at full rate
     - window entry freed without the result register term
     - ``bursts``
   * - updates of alternating instruments every cycle while the sweeper
       works
     - ready ignoring the reservation
     - ``workload``, ``split``
   * - an update in the tick cycle on one lane, the other lane idle
     - lane done computed in the tick cycle
     - ``ticks``

Register port
=============

The port takes a request on the ``reg_clk`` side into a request register
with its write flag, address and data, but only from a fully idle handshake
and while the ``reg_clk`` copy of the main reset is clear. The request level
crosses into ``clk`` through a two-flop synchronizer. The ``clk`` side then
makes a one-cycle access to the register file, holds the response in a
register for one cycle, and raises its acknowledge level, which crosses back
through a two-flop synchronizer. The ``reg_clk`` side captures the response
on the first sample of that level and gives ``reg_ack`` only after three
further samples still show it high. The level falls when the ``clk`` side
sees the request level fall, which completes the four-phase handshake.

The three extra samples cover a main reset that clears the acknowledge
level just after the first synchronizer flop has taken it. The second flop
still rises, and the first sample captures the response. The cleared level
is seen at the second further sample, or at the third if the first flop goes
metastable, so ``reg_ack`` is not given. The request is still held on the
``reg_clk`` side, so it is served again after the reset and its response is
captured afresh. All registers live in the ``clk`` domain, so every read is
atomic.

The request fields (write flag, address and data) and the response register
have no reset. Each changes only when its own side of the handshake loads
it, so neither domain's reset changes a value that the other clock can still
capture: the ``clk`` side can take the fields up to three ``clk`` edges after
a register reset has cleared the request level, and the ``reg_clk`` side can
take the response until its copies of the acknowledge level and of the main
reset show a main reset. A request that the ``clk`` side serves after a
register reset is therefore the request that was taken, with its own
fields.

Control bits reset to disabled. Counters are 32 bits, wrap, and are clocked
through clock gates whose enable is the increment ORed with the domain's
reset, so the synchronous clear reaches them. Where both lanes report an
event in the same cycle, the counter adds both.

``MAX_LATENCY`` is held in ``bse_snap_ctrl``. A latency count starts at 1 in
the cycle after an accepted tick and rises by one a cycle while the snapshot
is open, so in the completion cycle it equals the completion cycle minus the
tick cycle. At completion the register loads the count if the count is
larger. A register write to ``MAX_LATENCY``, whatever its data, clears the
register at the end of its access cycle. A snapshot that completes in that
access cycle is applied after the clear, so the register then holds that
snapshot's latency. An assertion in ``bse_snap_ctrl`` checks this rule in
every cycle.

Lane split
==========

A lane carries at most one miss per two cycles, because every update that
does not coalesce needs an even read slot. The sustained rate is therefore
set by how the feed divides between the lanes, and the limit is reached in
the snapshot window, when the sweeper also needs read slots.

A lane meets the rate in a snapshot window when, by the end of the window,
it has taken every update offered to it since the tick. The snapshot bound
itself does not depend on the split, because the reservation gives the
sweeper its slots at any load (see Snapshot bound).

The target is 600 M updates/s at 900 MHz, which is 2/3 update per cycle
across both lanes. Over the 1,024 cycles of a snapshot window a lane has 512
read slots. In the worst case its sweeper needs 128 of them, one for every
instrument of the lane, which leaves 384 for updates, or 3/8 update per
cycle. The busier lane, with share *p* of the feed, must then satisfy
*p* × 2/3 ≤ 3/8, so *p* ≤ 9/16. The largest split at which the rate and the
1,024-cycle bound both hold is 9:7, that is 56.25% of the updates on one
lane.

Within the window the reservation gives the sweeper one read slot in every
four cycles. At the 9:7 split the busier lane is offered 3/8 update per cycle
but can take only 1/4 while its sweeper works, so ready holds back up to 64
updates over the first 512 cycles. After the sweep the lane takes 1/2
update per cycle and clears that backlog by cycle 1,024, the end of the
window. At an even split the backlog peaks at about 43 updates and clears by
cycle 768. At a larger split the lane is still behind when the window ends.
The feed handler must be able to hold that backlog behind ready.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 16 38

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - live book
     - ``fakeram7_128x64``
     - 16
     - 16.72 x 21.60
     - per lane, side and level, 128 instruments of one entry
   * - snapshot buffer
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - per set, slice *j* holds record bits 128\ *j*\ +127 to 128\ *j* of
       256 records

Macro area is 17,014 um². The filling set writes one record per cycle, all
four slices at the append pointer. The draining set reads one slice per
beat. The two sets are distinct macros, so fill and drain never meet on one
port.

Both macro libraries have a typical view only, with a clock-to-output time
of 218 ps and setup and hold of 50 ps, so sign-off derates them by 10%. The
kit ships ``fakeram7_128x64`` as an empty model, so the block has its own
model of it. Both models are read-first, put unknown data on the output when
the chip enable is low, and replace the word on a write. Every signal pin is
on M4, on one side face of the macro. Figures below that depend on macro
timing rest on this typical-only model and are estimates.

Floorplan
=========

The die is L-shaped. Its bounding box is twice as wide as it is tall, and
the chip's timestamp unit fills a north-east notch of about 30% of the box.
The plan's first estimate was a box of 364 x 182 um. The outline is sized
from the synthesized netlist of the frozen RTL (``FWD_DEPTH`` = 2) in run 2:
48,441 cells, 13,885 of them flops, with a Liberty area of 24,163 um²
including the macros. By placement footprint the cells and macros take
24,644 um². The die is fixed at a box of 378 x 189 um with the notch from
x = 126 to 378 and y = 104 to 189, which is 30.0% of the box. The L has
50,022 um², and its core, inside a 2.16 um margin, has 47,577 um², which
cells and macros fill to 51.8%. The next smaller box on the same grid
(373.68 x 186.84 um) starts at 53.0%, so this is the outline nearest the 52%
target. The notch carries no rows and no grid, and every routing layer is
blocked over it, so the block puts no shape there. The floorplan stage stops
if any routing layer is left open over the notch.

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place (um)
     - Contents
   * - Lane 0
     - west block, y 94.5 to 187
     - bid column (MY and R180, pins east) at x 24.1 to 40.9, ask column
       (R0 and MX, pins west) at x 80.9 to 97.6, lane logic, window and
       epoch table in the 40 um channel between, ingress at the west edge
   * - Lane 1
     - west block, y 2 to 94.5
     - the same
   * - Copy and control
     - x 98 to 133, below the inner corner
     - lane copy queues, copy arbiter, snapshot control, register file
   * - Snapshot buffer
     - x 133 to 353, y 2 to 86
     - four pairs 10 um apart, set A slice *j* (MY) facing set B slice *j*
       (R0), with the slice's write register and read mux in the 14 um
       channel between
   * - Order tables
     - above the snapshot macros and at the strip's west end
     - two tables of 256 x 8 flops
   * - Drain
     - east end of the strip
     - the output queue beside the east pins

The macros are placed by ``flow/scripts/macros.tcl``, which finds them by
master and reads lane, entry, slice and set from their instance names. Every
column is oriented with its pins toward the logic channel it serves (a macro
has its pins on its west face in R0). Macros lie on the placement site grid
in x. In y, macros in R0 and MY lie on a 2.16 um grid, the least common
multiple of the 0.27 um row height and the 48 nm M4 pitch, so that every
macro pin lies on an M4 track. A macro mirrored about the x axis (MX, R180)
has its pins on tracks at an odd multiple of 1.08 um, which is also on the
row grid. Each lane column holds four 21.60 um macros set 1.08 um apart,
89.64 um in all, centred in its half, with levels 1 and 3 mirrored about the
x axis. Abutted, the macros broke the M4 spacing rule at every joint, since
each macro's lowest signal pin lies 48 nm above its lower edge (run 7). With
the gaps and the mirroring, those lower edges face a gap and the other joints
meet upper edge to upper edge. The four snapshot pairs repeat at a 57.44 um
pitch (two macros, the 14 um channel and the 10 um gap), starting 7 um east
of the inner corner.

.. list-table:: Macro placement of run 9 (um)
   :header-rows: 1
   :widths: 34 20 23 23

   * - Macros
     - Orientation
     - x
     - y
   * - ``u_lane0.g_macro[0]`` to ``[3]`` (bid levels 0 to 3)
     - MY, R180, MY, R180
     - 24.138 to 40.858
     - 97.20 to 186.84
   * - ``u_lane0.g_macro[4]`` to ``[7]`` (ask levels 0 to 3)
     - R0, MX, R0, MX
     - 80.892 to 97.612
     - 97.20 to 186.84
   * - ``u_lane1.g_macro[0]`` to ``[3]``
     - MY, R180, MY, R180
     - 24.138 to 40.858
     - 4.32 to 93.96
   * - ``u_lane1.g_macro[4]`` to ``[7]``
     - R0, MX, R0, MX
     - 80.892 to 97.612
     - 4.32 to 93.96
   * - ``u_snap_buffer.g_slice[0]`` to ``[3]``, ``u_ram_a`` (set A)
     - MY
     - from 133.002, 190.458, 247.860, 305.316
     - 2.16 to 86.16
   * - ``u_snap_buffer.g_slice[0]`` to ``[3]``, ``u_ram_b`` (set B)
     - R0
     - from 163.728, 221.184, 278.586, 336.042
     - 2.16 to 86.16

Level *k* of a lane column starts 22.68 *k* um above the column's lowest
edge, and every snapshot macro is 16.72 um wide. The snapshot pairs lie
57.40 to 57.46 um apart once snapped to the 0.054 um site grid. Rows inside a
macro's 2 um keep-out are cut, so no cell sits against a macro's pins, and
tap cells stand 25 um apart, within the 30 um that sign-off allows.

Pins are placed by ``flow/scripts/pins.tcl``, which spreads each group evenly
along its edge segment, snaps every pin to a track of its layer, and stops
if any port is left without a place. Their coordinates are listed in the
integration notes, section Pins.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 35 35 30

   * - Interface
     - Edge
     - Layers
   * - Update lane 0
     - west, upper half (y 98.5 to 185)
     - M4, M6
   * - Update lane 1
     - west, lower half (y 4 to 90.5)
     - M4, M6
   * - ``ts_tick``, ``ts_time``
     - both notch inner edges, starting 2 um from the inner corner
     - M5 on the horizontal edge, M4 and M6 on the vertical edge
   * - Snapshot stream
     - east, below the notch (y 4 to 100)
     - M4, M6
   * - Register port, ``reg_clk``, ``reg_rst_n``
     - south, x 104 to 132, below the control logic
     - M5
   * - ``clk``, ``rst_n``
     - south, at the centroid of the L (x = 162)
     - M5
   * - Scan
     - south, below lane 1's channel (x 51 to 75)
     - M5

The 512-bit copy bus is the widest route. Lane 1's copies run east below the
inner corner. Lane 0's copies run south inside the west block on M5 and M7,
then east with the merged bus below the notch. The macros block M1 to M4, so
over the snapshot macros the bus has M6 alone, and M2 to M6 in the row band
above them. The bus drops 128 bits at each pair. The drain's slice select is
chained from channel to channel, so only 128 read bits run east, and no cut
across the strip carries more than about 540 signals. Signals are routed on
M2 to M7.

Clock tree and scan
===================

``clk`` enters on the south edge below the centroid of the L and drives one
tree over registers and clock gates. The macros' clock pins are taken off
the clock net before the tree is built (``pre_cts.tcl``), because the tree
builder would otherwise put them on its macro tree and delay the registers
to match. After the tree, ``post_cts.tcl`` gives each book column (four
macros) and each snapshot pair (two macros) one ``BUFx12f`` tap. Its input
is the output of a tree buffer found by walking the tree from the clock port
through buffers only, so that no tap hangs below a clock gate. The buffer is
chosen for the arrival nearest a target 60 ps ahead of the register mean,
with 0.1 ps charged per um of wire to the group, and chosen once more when
the tap's own delay is known. The lead covers the macros' 55 ps derated hold
and gives the read paths that much more setup time. ``reg_clk`` has its own
small tree.

The tree builder treats the 549 clock gates as macro sinks, clusters them in
eights within 50 um as it does the registers, and balances their subtrees
against the ungated registers with delay buffers. While the tree is built
and repaired, clock wires are estimated as M5. After the tree, timing is
repaired against the constraints read again with propagated clocks, because
the port budgets count from the built tree. Hold is repaired there to a
15 ps margin with estimated wires, with the ``HB`` delay cells allowed and a
ceiling of 30% more instances. At global routing only setup is repaired. The
trunk of the tree is routed on M4 to M7, while the router keeps the leaf
nets on the signal layers (M2 and M3), where they are slower than estimated.
In run 9 nothing was repaired after routing, so the hold misses that the
estimates hid remained. Run 10 added a repair of slew, setup and hold on the
routed database with extracted parasitics, followed by a full detailed route
(see the record of run 10). From run 12 that repair keeps the flow's
don't-use list, so the delay cells serve the hold repair only and never
buffer a long wire. It extracts its parasitics in a session of its own,
because a database written after an extraction carries altered wires, and
routes only the nets it changed. A second round on the routed database then
shrinks delay cells on setup paths, moves far clock sinks to a nearer leaf
of their clock gate, repairs slew, setup and hold again and routes its own
changed nets (see the record of run 12). From run 25 the second round reads
the port budgets again from the tree as the routed ECO left it, and its
hold repair keeps 50 ps of setup on the paths it delays; from run 26 it
works on every path under 15 ps of setup at WC (see the record of runs 23
to 26). Run 10's tree, which runs 11 and 12
keep, also moves each leaf buffer to the centre of its registers, gives each
macro pair a ``BUFx24`` tap and puts a clock buffer ahead of early port
registers. In run 12 the hold repair after the tree left 6,687 hold cells,
the routed ECO added 1,258 and the second round 4, so the final database
holds 7,949 hold cells among its 59,194 standard cells.

The clock arrival at the registers, macros and clock gates at SS, TT and FF
is given in the integration notes, section Insertion delay. The tree of
run 9 holds 2,565 ``BUFx24`` clock buffers, 55 delay buffers, 675 dummy
loads, the 549 clock gates and the 8 macro taps. A register sits 9 to 14
buffers and gates below the clock port, and a macro 6 to 10. Hold repair
after the tree left 16,078 hold buffers in run 9's design.

Clock gates are explicit ``bse_clock_gate`` instances on wide enabled
registers (window entries, copy queue entries, order table rows, drain
queue entries, counters), with the test enable on ``scan_en``.

Full scan uses twelve chains with ``scan_in[11:0]`` and ``scan_out[11:0]``,
stitched by ``scan_stitch.tcl`` after global placement, when every flop has
a place. Chain 11 holds the ``reg_clk`` registers alone, and chains 0 to 10
hold the ``clk`` registers in about equal lengths, in regions of equal flop
count from west to east. No shift path therefore crosses between the
clocks, which stay asynchronous in ``shift`` and could not time a lockup
latch, and the block has none. Within a region a chain runs up the west half
and back down the east half, so that both ends lie near the scan pins on the
south edge. The flops behind one clock gate stay together in runs of at most
64, because a hop between clock branches sees their skew as hold: stitched
by location alone, the chains needed 12,253 hold buffers and still missed
(run 4). No chain ends on the first flop of a synchronizer, whose second
flop always follows it. Each stage shifts from ``SI`` to ``QN``, so a chain
of odd length inverts its data. The length of each chain is given in the
integration notes, section Scan.

Each scan port has its own port buffer, put in by the stitch, since the
flow's port buffering comes before the chains give the scan ports their
loads. In the RTL, ``scan_out`` is tied low and ``scan_in`` is unused, so
that RTL, netlist and LEF have the same ports.

Power grid
==========

The grid has followpin rails on M1 and M2, vertical straps on M5 and
horizontal straps on M6 over the whole L, and vertical M7 straps that are
the block's supply pins, fed by the top level. The rails join the M5 straps
through a via stack from M2. Each macro, in every orientation that the
floorplan gives it, gets M5 straps of its own over it, which join its M4
supply rails and connect up to M6. The notch carries no grid. No shape of
any kind lies above M7.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core and macro straps
   * - M6
     - horizontal
     - 0.288
     - 6.48
     - core straps
   * - M7
     - vertical
     - 0.544
     - 12.0
     - supply pins (integration notes, section Supply)

Vias from M6 to M7 are placed with a 78 nm cut pitch, because the grid
generator would otherwise pack V6 cuts 34 nm apart, closer than the rules
allow.

Straps may take no more than 25% of the M6 or of the M7 tracks. A track is
lost to a strap when a minimum-width wire on it would come closer to the
strap than the 72 nm wide-metal spacing (see Strap shares for the figures).
Right after the grid, ``pdn_share.tcl`` measures the shares and runs the
power-grid connectivity check on both nets, and the floorplan stage stops if
a share exceeds 25% or a shape is cut off. In run 8 the macro grid covered
R0 and MY only, and the eight mirrored macros were left without straps
until the final stage found them.

Sign-off holds this level to a static drop of 2.5% of the supply on each
rail, with 4 mW per 256x128 macro and 2 mW per 128x64 macro at full load (the
macros then draw 64 mW in all). The drops of the levels add, so the chip
shares its 2.5% between this level and the top level. The drop measured at
sign-off and the share left to the top level are given in the integration
notes, section Static IR drop.

Spare cells
===========

The block carries 1,206 spare cells in 34 clusters, so that a later change
can be made on the metal layers alone. Each cluster holds logic gates,
buffers, delay cells and scan flops, all of the L flavour that the flow
already loads, and one ``TIELOx1`` and one ``TIEHIx1`` cell of its own. Every
input of a spare gate is tied to its cluster's ``TIEHIx1``. The ``D``,
``SI`` and ``SE`` pins of a spare flop are tied to its cluster's
``TIELOx1``, and its ``CLK`` pin is on ``clk``, so the tree builder hangs
it on a leaf like any register. It is in no chain. A flop with its clock
tied would stand as an unclocked register in sign-off's timing checks,
since OpenSTA's ``check_setup`` lists such a pin even with case analysis on
it. Every output is
open. The clusters are inserted right after global placement by
``spares.tcl`` from the committed map ``flow/spare_map.txt``, which
``spare_map.py`` generated from release 1.2's global placement. The map and
the names of the cells are given in the integration notes, section Spare
cells and metal-only ECOs.

The spare gates, the tie cells and the tie-high nets are marked dont_touch,
so repair and the later ECO rounds never size, buffer or remove them. The
flops are left free, because the tree builder stops on a dont_touch flop
(ODB-0370). Every spare is placed FIRM on a free site, so detailed placement
legalizes the other cells around it and moves no spare.

Worked case
-----------

The amount and the mix are sized from release 1.3's change written as a
hand patch of gates on release 1.2's synthesized logic, as a metal-only ECO
would have to make it (``flow/spare_case.txt``). Each ``MAX_LATENCY``
register keeps its enable, compare and reset logic, and its ``D`` pin moves
from that logic's output (*d_old*) onto the patch:

    next = (d_old & ~clear) | (clear & complete & ~reset & latency)

The patch taps only existing nets: the ``QN`` outputs of ``access_valid``,
``access_write`` and ``access_addr[4:0]``, release 1.2's decode of
``access_addr[11:5]`` equal to 0, the ``D`` net of the snapshot event
register in ``bse_regs`` (``complete & ~reset``), the ``QN`` outputs of the
32 ``latency_q`` registers and the 32 ``D`` nets of ``MAX_LATENCY``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - Gates
     - Cells
   * - Clear decode (a write to 0x019)
     - 7
     - 3 NAND2, 4 NOR2
   * - Shared selects (``~clear``, ``~(clear & complete & ~reset)``)
     - 4
     - 1 INV, 1 NAND2, 2 BUFx5 for the fanout of 32
   * - Next state, per register
     - 2 x 32
     - NAND2 (*d_old* and ``~clear``), OAI21 onto ``D``
   * - Total
     - 75
     - 36 NAND2, 4 NOR2, 1 INV, 32 OAI21, 2 BUFx5

In release 1.2's global placement the 32 registers stand within a patch of
9 x 14 um in the channel of snapshot pair 0 (x 152 to 161, y 64 to 78). The
per-register pair is what a change to a control register costs, whatever its
decode, so it sets the mix of the clusters near control logic.

Amount and mix
--------------

Every cluster holds a base set for a local repair of one or two bits: two
inverters, two NAND2 and two NOR2, one each of the complex gates and of the
XOR and XNOR, two small buffers and one large, two delay cells and two scan
flops. A cluster near control logic adds control sets, each with the
worked case's pair for four registers (four NAND2 and four OAI21) and one
inverter, one NOR2, one AOI21 and one scan flop for their decode and state.
A cluster gets one control set for every 75 registers of ``bse_snap_ctrl``,
``bse_copy_arb``, ``bse_drain``, ``bse_regs`` and ``bse_reg_port`` that lie
nearer to it than to any other cluster, and at most four.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 12 38

   * - Kind
     - Cell
     - Base set
     - Control set
     - Reason
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 1
     - inversion, and a select of a high-fanout net
   * - nand2, nor2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 4 and 1
     - decode and the worked case's hold term
   * - aoi21, oai21
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 1 and 4
     - a two-way select onto a ``D`` pin (the worked case's next state)
   * - aoi22, oai22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - none
     - a multiplexer bit
   * - xor2, xnor2
     - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - none
     - compare and parity, at the size synthesis uses
   * - buf2, buf5
     - ``BUFx2_ASAP7_75t_L``, ``BUFx5_ASAP7_75t_L``
     - 2 and 1
     - none
     - the sizes that slew repair inserts most (1,500 and 671 in release
       1.2's final database)
   * - hb4
     - ``HB4xp67_ASAP7_75t_L``
     - 2
     - none
     - the delay cell of 5,760 of release 1.2's 5,771 hold cells
   * - sdf
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 1
     - the block's only register cell, with scan pins

The gates have the sizes that synthesis maps to, since the flow's don't-use
list bars the ``xp`` gates from synthesis and repair. With the two tie cells,
the base set has 21 cells and a control set 12. The 34 clusters hold 714
cells of base sets and 41 control sets of 492 cells, 1,206 cells in all, or
2.1% of release 1.2's 57,668 final standard cells.

Hold cells are counted against the standard cells without the spares and
their tie cells, which is release 1.2's basis for its 10.0%, and beside that
against all standard cells (``hold_kinds.py``). Spares in the count would
lower the share with no hold cell fewer.

Cluster spacing
---------------

Every register must have a cluster centre within about 30 um. Centres are
seeded on a square grid of 40 um, whose cells are no more than 28.3 um from
a corner, and each seed is moved to the nearest point of a row, at least
4 um from the row's end where the row is long enough. The channels between
the snapshot macros leave rows of 6 and 10 um, and control registers stand
there. A seed with no register within 30 um is dropped, a cluster is added
where registers are left beyond reach (4 in release 1.2's placement), and a
cluster is dropped again when the others reach all its registers (5). The
farthest register of release 1.2's global placement is then 30.0 um from
its nearest centre.

A cluster's cells take the free sites nearest its centre, off the taps,
macros, their halos and the notch, and lie within 1.63 um of it in 5 to 13
rows. In a placement trial on release 1.2's global placement, with the
spares inserted by ``spares.tcl`` and the flow's own ``repair_design`` and
detailed placement after it, no spare moved or changed its cell or its
connections, and repair inserted 31 buffers on 11 nets, as it did without
spares. The mean displacement of the other cells by detailed
placement rose from 0.385 to 0.388 um.

The worked case was mapped by ``spare_case.py`` onto the spares of that
trial's detailed placement, each gate on the nearest free spare of its kind
to the pins it drives. All 75 gates found a spare. Nine of the 32 OAI21 came
from the cluster beside the registers, within 18 um of their ``D`` pins, and
the other 23 from clusters 39 to 59 um away, with their NAND2 beside them.
The two select buffers each drive 32 inputs spread over those clusters, on
nets of about 190 um half perimeter. A change of this size therefore fits
with wires of up to about 60 um to the registers, and its timing must be
checked when it is made.

Sizes and margins
=================

Longest path
------------

The longest path runs from the macro read through the forward select and
the merge into the result register. The figures are estimates, because the
macro timing rests on the typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,111
   * - Setup uncertainty
     - −30
   * - Available
     - 1,081
   * - Macro clock tap ahead of the register mean
     - +60
   * - Macro clock-to-output, 218 ps derated by 10%
     - −240
   * - Forward select, merge and result register setup, estimated
     - −190 to −250
   * - Estimated slack
     - 650 to 710

The built design does not fail on this path. In run 12's sign-off run setup
is met at every corner, with the least slack (+15.7 ps at SS) on a path from
``ts_tick``.

Copy bus
--------

The copy bus has one cycle from a lane copy register to a slice write
register. The longest run is from lane 0's channel to the east pair, about
320 um. Repeated on M5 to M7, it is estimated at about 400 ps, which leaves
about 680 ps of the 1,081 ps available.

Snapshot bound
--------------

A lane needs at most 128 sweeper copies for one snapshot. The reservation
gives its sweeper one read slot in every four cycles while it has work,
whatever the update load, so 128 copies finish within 512 cycles of the
sweep starting. The sweep starts once no update tagged S is left at or ahead
of D, a few cycles after the tick. The last copy then needs about two cycles
through F and the copy queue, one through the arbiter and one into the
buffer, and completion is seen two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load on the lane
     - Sweeper rate
     - Complete after
   * - no updates
     - 1/2 copy per cycle
     - about 265 cycles
   * - even split of 600 M updates/s (1/3 update per cycle)
     - 1/4 copy per cycle
     - about 520 cycles
   * - the lane's full rate (1/2 update per cycle)
     - 1/4 copy per cycle
     - about 520 cycles

At an even split the lane is offered more than the 1/4 update per cycle
that the reservation leaves it, so its sweeper gets exactly its reserved
slots. The bound of 1,024 cycles holds at any load with a margin of about
500 cycles.

Drain time
----------

A snapshot of *n* records is 1 + 4\ *n* beats, at most 1,025 beats for 256
records. With ``snap_ready`` high it drains in about 4\ *n* + 5 cycles,
counting the four cycles between the first read and the first record beat.
A full snapshot is therefore drained about 1,550 cycles after its tick. Its
set is needed again at the second accepted tick after its own, at least
4,096 cycles after it, so, before a tick is dropped, one full snapshot can
be held off for about 2,500 cycles while the snapshots around it drain at
once, and about 1,000 cycles per snapshot while full snapshots follow every
2,048 cycles.

Strap shares
------------

M6 and M7 both have a 64 nm track pitch and a 32 nm wire. A strap therefore
takes the tracks whose centre lies within its width plus 88 nm on each side
(72 nm spacing and half a wire), a window of 0.464 um on M6 and 0.720 um on
M7, which holds 7.25 and 11.25 tracks on average.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 14 14

   * - Layer
     - Tracks lost per pair
     - Tracks per pair pitch
     - Share
     - Limit
   * - M6
     - 14.5
     - 101.25 (6.48 um)
     - 14.3%
     - 25%
   * - M7
     - 22.5
     - 187.5 (12.0 um)
     - 12.0%
     - 25%

The flow measures the share on the placed grid along a cut across the whole
die and stops if either layer exceeds 25%. The project's strap check
measures the final database by track length, and its result is given in the
release notes, section Results.
