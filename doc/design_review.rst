===========================
Coquina-BSE design review
===========================

The plan was reviewed before design work against the requirements alone.
Each finding below is a fault shown by a concrete case, with the change
that the plan took and the check that keeps it fixed. Testbench runs are
named by their ``+test=`` value. The two Murphi models (the snapshot
protocol model and the lane pipeline model) are run by ``make model``. The
recomputed budgets of the outline, macro area, pin counts, longest path,
copy bus, port budgets, macro hold at FF, snapshot bound, drain time and
strap shares closed, and the snapshot pairs were spaced about 10 um apart
as a result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two-bit epoch fields compared with the epoch counter alias. An
       instrument copied in snapshot 1 and idle through epochs 2 to 4 is
       updated in epoch 5, its modified field (1) reads as the current
       epoch (5 modulo 4), and snapshot 5 leaves it out. All-zero fields
       after reset hide the first epoch's changes in the same way.
     - high
     - An entry is clean when its copied and modified fields are equal, and
       that test comes first. A clean entry updated with tag T gets
       copied T−1 and modified T, so a dirty entry only ever holds the
       current or the just-closed epoch (specification, section Epoch
       rules).
     - snapshot protocol model over five epochs with idle instruments.
       ``epochs`` run, with instruments idle for 3, 4 and 5 epochs and
       changes in the first epoch after reset
   * - R2
     - A snapshot is found complete while an update of its epoch, taken
       in the cycle before the tick, has not yet reached the epoch table.
       The snapshot leaves empty, and the later copy has no filling set.
     - high
     - Completion also waits until no op of the epoch is at or ahead of D
       in either lane and D's last table write has landed.
     - snapshot protocol model. ``ticks`` run, with an update taken in the
       cycle before the tick and one in the cycle of the tick
   * - R3
     - With updates B, A, B on one lane, the second B hits on B's window
       entry in D in the cycle in which its write-back frees the entry, and
       F merges into a stale record.
     - high
     - A window entry is freed only after its write has landed and no op in
       D or F has hit on it.
     - lane pipeline model. ``bursts`` run, with x, y, x, y at full rate on
       one lane
   * - R4
     - A bid insert and then an ask set on one instrument, with a sweeper
       slot between, replace the pending window entry before it is written,
       and only the ask macros are written, so the bid change is lost.
     - high
     - Write-back always writes the whole record to all eight macros of the
       lane.
     - lane pipeline model. ``bursts`` run, alternating sides on one
       instrument while a snapshot is open
   * - R5
     - Back-to-back misses with write-back priority and the sweeper's share
       take 7 to 8 cycles from the block edge to write-back, and more when
       the copy register is full, against a bound of six.
     - high
     - Ready follows the port schedule, and the sweeper's slots are reserved
       before an update is accepted. Each lane has a two-entry copy queue,
       and the arbiter alternates between the lanes.
     - lane pipeline model, which proves the bound. The six-cycle assertion
       in the lane pipeline, in every run
   * - R6
     - A counter behind a clock gate whose enable is its increment gets no
       clock edge during reset and keeps its old value.
     - medium
     - The domain's reset is ORed into the enable of every gate in front of
       a register that must reset.
     - ``resets`` run, which reads every counter and status register in the
       first access after each reset
   * - R7
     - A lockup latch between a ``reg_clk`` and a ``clk`` segment of one
       scan chain cannot be timed, since the clocks are asynchronous in
       ``shift``, and some phase offsets shift a wrong bit.
     - medium
     - Chain 11 holds the ``reg_clk`` registers alone and chains 0 to 10 the
       ``clk`` registers, so no chain crosses between the clocks.
     - scan shift simulation through all twelve chains, with the clocks at
       independent phases
   * - R8
     - Over the snapshot macros M1 to M4 are blocked, so the copy bus cannot
       use M4 there. With the drain's read slices added, a cut across the
       strip carries about 540 signals on M6 alone.
     - medium
     - The bus uses M6 over the macros and M2 to M6 in the row band above
       them, and drops 128 bits at each pair. The drain's slice select is
       chained, so only 128 read bits run east.
     - global-route congestion map and overflow of the placement trial, in
       the run records
   * - R9
     - A lane carries at most one miss per two cycles, so the sustained rate
       depends on the lane split. With most of the feed on one lane, that
       lane falls behind in every snapshot window, while its sweeper also
       needs read slots.
     - medium
     - None in the architecture, because each lane's macros have one port.
       The specification states 9:7 (56.25%) as the largest split
       (section Lane split).
     - ``workload`` run at an even split. ``split`` run at 9:7
   * - R10
     - Ready is still high in the first cycle of the internal reset, so a
       transfer completes and is discarded.
     - low
     - Ready and acknowledge outputs are gated directly by the domain's
       synchronized reset register.
     - ``resets`` run, which checks that no handshake completes while a
       domain is in reset, for each reset alone in mid-traffic
   * - R11
     - A main reset falls just after the ``clk`` side has raised its
       acknowledge level for a read, and clears the level and the response
       register while the first ``reg_clk`` synchronizer flop already holds
       the level. The second flop still rises before the ``reg_clk`` copy of
       the main reset is set, so a port that takes the response on that rise
       gives ``reg_ack`` with a cleared or partly cleared value.
     - medium
     - The ``reg_clk`` side captures the response on the first sample of the
       level and gives ``reg_ack`` only after three further samples still
       show it high. The cleared level is seen within those samples, so the
       capture is dropped and the held request is served again after the
       reset (specification, section Register port).
     - ``regreset`` run, which sweeps a main reset of minimum length in
       100 ps steps over a read and 400 ps steps over a write, and checks
       one ``reg_ack`` per request with the value or effect from before the
       reset or from after it
   * - R12
     - With all 256 instruments dirty at a tick and updates at 600 M/s,
       evenly split and each to an uncopied instrument, a lane makes a
       first-touch copy and a sweeper copy in every three cycles. The two
       lanes offer four copies per three cycles to an arbiter that takes
       three, the queues fill in about 12 cycles, and the next copy is
       either lost or stalls its lane past the six-cycle bound.
     - high
     - Reads are made only in even slots, and the sweeper takes only even
       slots, so a lane makes at most one copy per two cycles and the
       arbiter keeps up. The one odd-slot copy, an update that coalesces
       across the tick behind an update of the old epoch, comes at most once
       per lane per snapshot and fits the second queue entry (specification,
       section Copies).
     - ``copyload`` run, with every instrument dirty at each tick,
       first-touch updates at 600 M/s and at full rate on both lanes, and
       pairs across the tick in the odd slot on one lane and on both lanes
       in the same cycle. Lane pipeline model, against a rival lane at the
       arbiter
