=====================
Coquina-BSE interface
=====================

This document gives what is seen at the ports and registers of
``coquina_bse``. Every input is sampled, and every output changes, on the
rising edge of the clock named for it. The structure behind the ports and
the entry and record formats are given in the specification. The timing
budgets of the ports are given in the integration notes, section Port
timing.

Ports
=====

The module header lists the ports in the order of this table. The only
parameter is ``FWD_DEPTH`` (default 2, legal 2 to 4), which changes no port
behaviour seen here.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``upd0_valid``, ``upd1_valid``
     - in
     - 1
     - ``clk``
     - an update word is offered on lane 0 or 1
   * - ``upd0_ready``, ``upd1_ready``
     - out
     - 1
     - ``clk``
     - the lane takes the offered word
   * - ``upd0_data``, ``upd1_data``
     - in
     - 128
     - ``clk``
     - update word
   * - ``ts_tick``
     - in
     - 1
     - ``clk``
     - interval tick, one cycle per tick
   * - ``ts_time``
     - in
     - 64
     - ``clk``
     - time of the tick, valid with ``ts_tick``
   * - ``snap_valid``
     - out
     - 1
     - ``clk``
     - a snapshot beat is offered
   * - ``snap_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the offered beat
   * - ``snap_data``
     - out
     - 128
     - ``clk``
     - beat data
   * - ``snap_header``
     - out
     - 32
     - ``clk``
     - beat sideband
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - register index (a word address)
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - selects ``shift`` mode
   * - ``scan_in``
     - in
     - 12
     - both, ``shift``
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 12
     - both, ``shift``
     - chain outputs, tied low in the RTL

In ``func``, ``scan_en`` must be low. Chains 0 to 10 shift on ``clk`` and
chain 11 on ``reg_clk``.

Update lanes
============

A lane takes an update in every cycle in which its valid and ready are both
high. Lane 0 carries the even instruments and lane 1 the odd ones.

* Ready depends on registers only. It has no combinational path from the
  valid or data of either lane, and it may fall in a cycle without a
  transfer.
* Ready is high only while the lane is enabled (``CTRL``), its init pass is
  done, and the main domain is not in reset.
* The data is sampled only in the cycle of the transfer. The block does not
  require valid to stay high until the transfer, but the feed is expected to
  keep the AXI-stream rule.
* An update belongs to the epoch in which its transfer completes.
* Every update taken is applied, or dropped if malformed, exactly once, in
  the order taken on its lane.

.. list-table:: Update word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - instrument
     - 0 to 255. Bit 0 must equal the lane number
   * - 8
     - side
     - 0 bid, 1 ask
   * - 10:9
     - level
     - 0 is the best
   * - 12:11
     - op
     - 0 set, 1 insert, 2 delete, 3 unused
   * - 31:13
     - reserved
     - ignored
   * - 63:32
     - price
     - entry bits 31:0
   * - 95:64
     - quantity
     - entry bits 63:32. Zero marks an empty level
   * - 127:96
     - reserved
     - ignored

The operations are defined in the specification, section Formats. A word
whose instrument bit 0 differs from the lane number, or whose op is 3, is
taken, then dropped. It changes neither the book nor the epoch table, is not
counted in ``UPDATE_COUNT``, and is counted once in ``DROP_COUNT``.

Timestamp
=========

Every cycle in which ``ts_tick`` is high is one tick, and ``ts_time`` is
sampled in that cycle only. A tick is accepted when tick enable is set, no
snapshot is open, and the set that will fill holds no undrained snapshot.
Otherwise it is dropped and counted in ``TICK_DROP_COUNT`` (see Counter
timing), and the epoch does not advance. Ticks are expected at least 2,048 cycles
apart.

Snapshot stream
===============

A beat is taken in every cycle in which ``snap_valid`` and ``snap_ready`` are
both high. Once ``snap_valid`` is high it stays high, with ``snap_data`` and
``snap_header`` unchanged, until the beat is taken. The only exception is
the main reset, which drops ``snap_valid`` at once (see Resets).
``snap_valid`` does not depend on ``snap_ready`` in the same cycle, and
``snap_ready`` may change at any time. While ``snap_valid`` is low,
``snap_data`` and ``snap_header`` carry no meaning.

While ``snap_ready`` stays high, a drain offers its record beats in
consecutive cycles, from the first record beat of the snapshot to its last
beat. Between the header beat and the first record beat there can be cycles
without a beat.

A drain offers its header beat from the second cycle after the last of
these: the cycle in which its snapshot completes, the access cycle of the
write that sets drain enable, and the cycle in which the previous
snapshot's last beat is taken.

The accepted tick that closes epoch S opens snapshot S. Snapshot S holds
every instrument that received at least one update (not dropped) belonging
to epoch S, with its record after all updates of epochs up to S and none of
later ones. A dropped tick does not end an epoch, so epoch S then spans
every interval since the last accepted tick. Each instrument appears at
most once. The order of records within a snapshot is free, and the receiver
must not depend on it. Snapshots leave in epoch order, each as one header beat and
then four beats per record. A snapshot with no records is its header beat
alone. Beat *j* of a record carries record bits 128\ *j*\ +127 to
128\ *j*.

.. list-table:: Header beat, ``snap_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - tick time, ``ts_time`` in the cycle of the accepted tick that closed
       the epoch
   * - 95:64
     - snapshot number, the epoch that the snapshot holds (0 for the first
       after the main reset)
   * - 104:96
     - record count, 0 to 256
   * - 127:105
     - zero

.. list-table:: ``snap_header``, every beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - kind: 0 header beat, 1 record beat
   * - 1
     - last beat of the snapshot. Set on beat 3 of the last record, or on the
       header beat when the count is 0
   * - 3:2
     - beat index *j* within the record, 0 on the header beat
   * - 11:4
     - instrument of the record, 0 on the header beat
   * - 15:12
     - zero
   * - 31:16
     - snapshot number bits 15:0

Register port
=============

Handshake
---------

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``. It holds ``reg_req`` high until ``reg_ack``, and the other
   three stable until the request is taken (see below).
2. ``reg_ack`` is high for exactly one ``reg_clk`` cycle per request.
   ``reg_rdata`` is valid in that cycle and is 0 for a write. In other
   cycles ``reg_rdata`` carries no meaning.
3. The requester lowers ``reg_req`` at the first rising edge after the
   ``reg_ack`` cycle. If ``reg_req`` is still high one cycle after
   ``reg_ack``, it is a new request, which is taken once the previous
   handshake has returned to idle.
4. Outside resets, every request gets exactly one ``reg_ack``, and
   ``reg_ack`` never comes without a request.
5. The request crosses into ``clk`` and the acknowledge crosses back, so
   the requester must wait for ``reg_ack`` and not count cycles. Outside
   resets, with ``clk`` at its ``func`` period, a request taken from an
   idle handshake has ``reg_ack`` sampled high at the seventh rising edge
   after the one that first samples ``reg_req`` high, and back to back
   transfers run at one per 10 cycles.

The port samples ``reg_write``, ``reg_addr`` and ``reg_wdata`` only at the
rising edge that takes the request, and serves the request with those
values, also when a main reset makes it serve the request again. Outside
resets, and with ``clk`` running at its ``func`` period since the previous
``reg_ack``, a request is taken at the first rising edge that samples
``reg_req`` high, or at the third rising edge after the one that samples the
previous ``reg_ack`` high if that comes later. From the cycle after the take
the requester may change the three fields. While ``clk`` is stopped or
slower, the take waits until the handshake has returned to idle, so a
requester that may stop or slow ``clk`` keeps the three fields stable until
``reg_ack``. While a reset is in progress the
take edge cannot be told at the port, so a request raised then keeps its
fields stable until ``reg_ack``.

A write takes effect in ``clk`` before its ``reg_ack`` is given. The access
is made in one ``clk`` cycle, the access cycle. A read returns the register
values in the access cycle. A write changes the register at the end of the
access cycle, so every event in the access cycle still sees the old value,
except a snapshot completing in the access cycle of a ``MAX_LATENCY`` write,
which is applied after the clear (see Register map). Every read is atomic.

Register map
------------

Addresses are register indices. Every address not listed reads 0 and
ignores writes. Writes to read-only (RO) registers are ignored and
acknowledged. ``MAX_LATENCY`` is the one clear-on-write (WC) register. It
reads like a read-only register, and a write to it, whatever its data,
clears it. Like every write, that write gets one ``reg_ack`` with 0 on
``reg_rdata``. Counters are 32 bits and wrap. Reset values are those after
the main reset. The register reset changes no register.

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 13 48

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 lane 0 enable, bit 1 lane 1 enable, bit 2 tick enable, bit 3
       drain enable. Other bits read 0
   * - 0x001
     - ``STATUS``
     - RO
     - 0x0000_0000
     - see the table below
   * - 0x002
     - ``EPOCH``
     - RO
     - 0
     - epoch counter E
   * - 0x010
     - ``UPDATE_COUNT0``
     - RO
     - 0
     - updates applied on lane 0
   * - 0x011
     - ``UPDATE_COUNT1``
     - RO
     - 0
     - updates applied on lane 1
   * - 0x012
     - ``HIT_COUNT``
     - RO
     - 0
     - updates of both lanes whose record came from the result register or
       the window, not from the macros
   * - 0x013
     - ``COPY_UPDATE_COUNT``
     - RO
     - 0
     - records copied by updates (pre-merge copies)
   * - 0x014
     - ``COPY_SWEEP_COUNT``
     - RO
     - 0
     - records copied by the sweepers
   * - 0x015
     - ``DROP_COUNT``
     - RO
     - 0
     - malformed updates dropped, both lanes
   * - 0x016
     - ``TICK_DROP_COUNT``
     - RO
     - 0
     - ticks dropped
   * - 0x017
     - ``SNAPSHOT_COUNT``
     - RO
     - 0
     - snapshots completed, empty ones included
   * - 0x018
     - ``DRAIN_RECORD_COUNT``
     - RO
     - 0
     - records sent, counted when beat 3 is taken
   * - 0x019
     - ``MAX_LATENCY``
     - WC
     - 0
     - longest tick-to-complete time, the completion cycle minus the cycle
       of the accepted tick, since the main reset or the last write. A
       write clears it. Release 1.2 ignored the write and kept the longest
       time since the main reset

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - lane 0 init pass done
   * - 1
     - lane 1 init pass done
   * - 2
     - a snapshot is open (from the cycle after its tick until completion)
   * - 3
     - filling set, 0 A and 1 B: the set that the open snapshot fills, or
       that the next one will fill. It changes at completion
   * - 4
     - set A holds an undrained snapshot (from completion until its last beat
       is taken)
   * - 5
     - set B holds an undrained snapshot
   * - 6
     - drain busy (from the start of a drain until its last beat is taken)
   * - 31:7
     - zero

Bits 1:0 of ``STATUS`` rise when the init passes finish, 128 cycles after
the main domain leaves reset.

A write to ``MAX_LATENCY`` clears it at the end of the write's access
cycle, which opens a new measurement window. A snapshot that completes in
that same cycle belongs to the new window. Its completion is applied after
the clear, and the register then holds that snapshot's latency, not 0. The
main reset clears the register, and the register reset alone leaves it as
it is.

Counter timing
--------------

A read returns the registers as they stand in its access cycle. ``STATUS``,
``EPOCH`` and ``MAX_LATENCY`` change at the end of the cycle of their event.
A counter adds an event at the end of the cycle after the event's internal
cycle, so the first access cycle that returns it is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - First access cycle that includes the event
   * - ``UPDATE_COUNT0``, ``UPDATE_COUNT1``
     - *c*\ +4 for an update transferred in cycle *c*, or *c*\ +5 if it
       waits a cycle in the ingress register for its slot
   * - ``HIT_COUNT``
     - one cycle later than ``UPDATE_COUNT`` for the same update
   * - ``DROP_COUNT``
     - *c*\ +3 for a malformed word transferred in cycle *c*
   * - ``TICK_DROP_COUNT``
     - *t*\ +3 for a tick dropped in cycle *t*
   * - ``EPOCH``
     - *t*\ +1 for a tick accepted in cycle *t*
   * - ``SNAPSHOT_COUNT``
     - *x*\ +2 for a snapshot that completes in cycle *x* (the last cycle
       in which ``STATUS`` bit 2 is set)
   * - ``MAX_LATENCY``
     - *x*\ +1
   * - ``COPY_UPDATE_COUNT``, ``COPY_SWEEP_COUNT``
     - no later than the access cycle in which ``SNAPSHOT_COUNT`` first
       includes the snapshot that the copy belongs to
   * - ``DRAIN_RECORD_COUNT``
     - *p*\ +2 for beat 3 of a record taken in cycle *p*

Each record of a snapshot is one copy, so the two copy counters together
grow by the record count of every snapshot.

The register port makes one access at a time, so a read never shares its
access cycle with a write. Around a ``MAX_LATENCY`` write with access cycle
*w*, a read with an earlier access cycle returns the value from before the
clear. A read with a later access cycle *r* returns the longest latency of
the snapshots that complete in cycles *w* to *r*\ −1, or 0 if none does.

Control bits
------------

* Lane enable low holds the lane's ready low. Updates already taken are
  applied. The sweeper and the snapshot of the lane are not affected.
* Tick enable low drops every tick, which is counted.
* Drain enable gates only the start of a drain.

Resets
======

In reset
--------

Each reset pin is synchronized by two flops of its own domain's clock. Let
the pin fall so that it is first sampled low at rising edge *a*\ :sub:`1`
and stay low through edge *a*\ :sub:`2`, and let it rise so that it is first
sampled high at edge *b*\ :sub:`1`. The domain is in reset in every cycle
from edge *a*\ :sub:`2` up to edge *b*\ :sub:`2`, the edge after
*b*\ :sub:`1`. The first cycle out of reset begins at *b*\ :sub:`2`, and in
it every register of the domain holds its reset value. A pin that changes
within the setup and hold window of an edge may be first sampled at that
edge or the next.

The ``reg_clk`` side also holds a copy of the main domain's reset,
synchronized by two ``reg_clk`` flops, so it follows the main domain two or
three ``reg_clk`` edges late at both ends.

Each pin must be held low for at least 40 ns, which is 4 ``reg_clk`` cycles
or 36 ``clk`` cycles. The derivation is in the specification, section
Resets.

What each port shows
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During the reset
     - After it
   * - ``upd*_ready``
     - low while the main domain is in reset
     - low until the lane's init pass is done and the lane is enabled, so
       it stays low until ``CTRL`` is written
   * - ``snap_valid``
     - low while the main domain is in reset. A beat offered when the reset
       begins is withdrawn, and the rest of its snapshot is lost
     - low until a snapshot completes after an accepted tick and drain
       enable is set, so low until ``CTRL`` is written
   * - ``ts_tick``
     - ignored and not counted while the main domain is in reset
     - dropped and counted until tick enable is set
   * - ``reg_ack``
     - low while the register domain is in reset, and while the ``reg_clk``
       copy of the main reset is set. In the two or three ``reg_clk``
       cycles before that copy is set, an acknowledge can still be given for
       an access made before the main reset
     - after a register reset, a request is taken from the first cycle out
       of reset if the handshake is idle, else once it has returned to idle.
       After a main reset, a request is taken once the copy has cleared
   * - ``reg_rdata``
     - 0 from the second cycle of the register reset. In a main reset
       alone it carries no meaning without ``reg_ack``
     - valid with ``reg_ack``
   * - ``scan_out``
     - low
     - low

A register reset alone changes nothing on the update lanes, the timestamp
input or the snapshot stream. A main reset alone changes nothing on the
register port except the hold-off of ``reg_ack`` above and the register
values.

Register transfer and reset
---------------------------

A transfer passes through these phases: taken (the ``reg_clk`` side holds
the request, the ``clk`` side has not yet made the access), served (the
access is made, ``reg_ack`` not yet given), acknowledged (the ``reg_ack``
cycle), and returning (``reg_req`` low, the handshake not yet idle). A
request raised while the handshake is not idle waits and is taken later.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase at the reset
     - Main reset alone
     - Register reset alone
     - Both resets
   * - idle, or ``reg_req`` waiting
     - the request is taken once the ``reg_clk`` copy of the main reset
       clears, and is served and acknowledged once
     - the request is taken from the first cycle out of reset if the
       handshake is idle
     - the request is taken once both are out of reset and the handshake is
       idle, and is served and acknowledged once
   * - taken
     - served after the main reset ends and acknowledged once. A write takes
       effect after the reset, and a read returns a value from after it
     - dropped without ``reg_ack``. The ``clk`` side may still serve it,
       with the fields that were taken, so a write may or may not take
       effect
     - dropped without ``reg_ack``. A write that the ``clk`` side serves
       after the main reset, with the fields that were taken, takes effect.
       If ``reg_req`` is held, the
       request is acknowledged exactly once after both resets
   * - served
     - acknowledged once, never with a cleared value. Either the
       acknowledge comes before the ``reg_clk`` copy of the main reset is
       set, up to three ``reg_clk`` cycles into the main reset (a read
       returns a value from before, and the write took effect and was
       cleared by the reset), or it comes after the copy clears (the request
       is served again, a read returns a value from after, and the write
       takes effect after the reset)
     - dropped without ``reg_ack``. A write has taken effect
     - dropped without ``reg_ack``. A write has taken effect and may have
       been cleared by the main reset
   * - acknowledged
     - complete. A write to ``CTRL`` is cleared by the reset
     - complete if ``reg_ack`` was given before the reset. If the reset
       begins in the ``reg_ack`` cycle, the acknowledge is suppressed and
       the transfer is as served
     - as register reset alone, and a write to ``CTRL`` is cleared
   * - returning
     - the handshake returns to idle with no further ``reg_ack``
     - the same
     - the same

A request held across a reset, with ``reg_req`` still high when the reset
ends, is taken as a new request once the handshake is idle and acknowledged
once. A held write therefore takes effect once or twice across a register
reset, and ends in effect.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two updates to one instrument in consecutive cycles
     - Applied in the order taken. The second sees the result of the first
       and counts in ``HIT_COUNT``. Both count in ``UPDATE_COUNT``
   * - An update taken in the cycle of an accepted tick
     - Belongs to the old epoch S and is in snapshot S
   * - An update taken after the tick to an instrument changed in epoch S
     - Snapshot S holds the record before this update. The update belongs to
       epoch S+1
   * - Updates to one instrument on both sides of a tick, in consecutive
       cycles
     - Snapshot S holds the record after the first only
   * - A malformed update in the cycle of a tick
     - Dropped and counted. It belongs to no snapshot
   * - A tick while a snapshot is open, while the set that will fill holds
       an undrained snapshot, or while tick enable is low
     - Dropped and counted. No header beat, E unchanged. The next accepted
       snapshot covers both intervals
   * - ``ts_tick`` high in two consecutive cycles
     - Two ticks. If the first is accepted, the second is dropped and
       counted
   * - A register write and a counter event in the same cycle
     - Counters are read-only, so the write is ignored and the event is
       counted. A write to ``CTRL`` changes it at the end of the access
       cycle, so an event in that cycle sees the old value
   * - A ``MAX_LATENCY`` write whose access cycle meets a snapshot
       completion
     - The completion is applied after the clear, and the register holds
       that snapshot's latency. The completion cycle is not visible at the
       ports, so seen from the port such a write leaves either 0 or that
       snapshot's latency
   * - A read of a counter, ``EPOCH``, ``MAX_LATENCY`` or ``STATUS`` and
       the event that changes it
     - The read returns the whole value from before the event or from after
       it, never a mix. Which one follows from the access cycle (see Counter
       timing), which the requester cannot see, so for the requester the
       order is free
   * - Both lanes count one event in the same cycle
     - The counter adds 2
   * - Drain enable cleared during a drain
     - The drain sends every beat of its snapshot. The next drain waits for
       drain enable
   * - Lane enable cleared with updates in flight
     - Every update already taken is applied. Ready is low by the time the
       write's ``reg_ack`` is given
   * - Tick enable set by a write, with a tick in the access cycle
     - The tick is dropped and counted
   * - ``snap_ready`` low while a beat is offered
     - The beat is held unchanged. A drain that is still running when its
       set must fill again makes the next tick drop
   * - Records of one snapshot
     - The order is free. Each instrument appears at most once
   * - Update words for one instrument on both lanes
     - They cannot meet on the instrument, because each lane applies only
       its own instruments. The word on the wrong lane is dropped and
       counted
   * - An update and the sweeper on one instrument that is still uncopied
       for the open snapshot S
     - Exactly one of them copies it, whichever comes first. The record in
       snapshot S is the same either way: every update of epoch S and none
       of a later epoch. Whether ``COPY_UPDATE_COUNT`` or
       ``COPY_SWEEP_COUNT`` counts it is free
   * - Copies from both lanes in the same cycle
     - Both are appended to the filling set, one after the other. Their
       order is free
   * - A tick in the cycle in which the open snapshot completes
     - Dropped and counted, because the snapshot is still open in that
       cycle. A tick one cycle later can be accepted
   * - A tick in the cycle in which the last beat of the set that will fill
       is taken
     - Dropped and counted, because that set still holds its snapshot in
       that cycle. A tick one cycle later can be accepted
   * - A snapshot completing in the cycle in which the last beat of the
       other set is taken
     - Both take effect: the completed set starts to hold its snapshot and
       the drained set is free
   * - A new snapshot and a drain in progress
     - They never meet on a set. A tick is accepted only when the set that
       will fill holds no undrained snapshot, so the filling set is never
       the one being drained
   * - A tick accepted before both init passes have finished
     - Accepted (if tick enable is already set). The snapshot holds no
       records, since the main reset left no instrument changed, and it
       completes only after both init passes
   * - Lane enable cleared by a write while the lane's valid is high in the
       access cycle
     - The word is taken in the access cycle if ready was high, and ready
       is low from the next cycle
   * - An update valid held across a main reset
     - Taken once after the reset, when ready rises
   * - A beat offered across a main reset
     - Withdrawn, see Resets
   * - A register request held across a reset
     - See Register transfer and reset
