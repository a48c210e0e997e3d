===========================
Coquina-BSE design review
===========================

The plan was reviewed before design work against the requirements alone.
Each finding of the design review is a fault shown by a concrete case, with
the change that the plan took and the check that keeps it fixed. Findings R1
to R10 come from its first round, and R11 and R12 from its second round. The
recomputed budgets of the outline, macro area, pin counts, longest path,
copy bus, port budgets, macro hold at FF, snapshot bound, drain time and
strap shares closed, and the snapshot pairs were spaced about 10 um apart as
a result. Faults found later, while the flow was brought to GDS, follow as
C1 to C20 with the run record that found them.

Testbench runs are named by their ``+test=`` value. Their results are those
of the whole sign-off run on run 12 (signoff 1.6d), which ran each of them
on the RTL and on the synthesized and final netlists. The two Murphi models
(the snapshot protocol model and the lane pipeline model) are run by
``make model``, and their results are those recorded in the specification,
section Protocol models. ``make checks`` results are those of run 12's final
database, unless a row names another run.

Design review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 19 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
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
     - model passes (5,996,442 states), and catches the epoch compare put
       ahead of the clean test. ``epochs`` passes
   * - R2
     - A snapshot is found complete while an update of its epoch, taken
       in the cycle before the tick, has not yet reached the epoch table.
       The snapshot leaves empty, and the later copy has no filling set.
     - high
     - Completion also waits until no op of the epoch is at or ahead of D
       in either lane and D's last table write has landed.
     - snapshot protocol model. ``ticks`` run, with an update taken in the
       cycle before the tick and one in the cycle of the tick
     - model passes, and catches a lane done flag without the update-ahead
       test. ``ticks`` passes
   * - R3
     - With updates B, A, B on one lane, the second B hits on B's window
       entry in D in the cycle in which its write-back frees the entry, and
       F merges into a stale record.
     - high
     - A window entry is freed only after its write has landed and no op in
       D or F has hit on it.
     - lane pipeline model. ``bursts`` run, with x, y, x, y at full rate on
       one lane
     - model passes (2,246,224 states), and catches both early-free faults.
       ``bursts`` passes
   * - R4
     - A bid insert and then an ask set on one instrument, with a sweeper
       slot between, replace the pending window entry before it is written,
       and only the ask macros are written, so the bid change is lost.
     - high
     - Write-back always writes the whole record to all eight macros of the
       lane.
     - lane pipeline model. ``bursts`` run, alternating sides on one
       instrument while a snapshot is open
     - model passes. ``bursts`` passes
   * - R5
     - Back-to-back misses with write-back priority and the sweeper's share
       take 7 to 8 cycles from the block edge to write-back, and more when
       the copy register is full, against a bound of six.
     - high
     - Ready follows the port schedule, and the sweeper's slots are reserved
       before an update is accepted. Each lane has a two-entry copy queue,
       and the arbiter alternates between the lanes.
     - lane pipeline model, which proves the bound. The six-cycle assertion
       in the lane pipeline, in every RTL run
     - model passes, and catches ready that ignores the reservation. All 12
       RTL runs pass with the assertion in place
   * - R6
     - A counter behind a clock gate whose enable is its increment gets no
       clock edge during reset and keeps its old value.
     - medium
     - The domain's reset is ORed into the enable of every gate in front of
       a register that must reset.
     - ``resets`` run, which reads every counter and status register in the
       first access after each reset. Four-state reset check
     - ``resets`` passes. The four-state reset check passes
   * - R7
     - A lockup latch between a ``reg_clk`` and a ``clk`` segment of one
       scan chain cannot be timed, since the clocks are asynchronous in
       ``shift``, and some phase offsets shift a wrong bit.
     - medium
     - Chain 11 holds the ``reg_clk`` registers alone and chains 0 to 10 the
       ``clk`` registers, so no chain crosses between the clocks.
     - scan shift simulation of the final netlist through all twelve
       chains, with ``reg_clk`` 3.7 ns out of phase with ``clk``
     - 12 chains, 1,317 bits each, 0 wrong
   * - R8
     - Over the snapshot macros M1 to M4 are blocked, so the copy bus cannot
       use M4 there. With the drain's read slices added, a cut across the
       strip carries about 540 signals on M6 alone.
     - medium
     - The bus uses M6 over the macros and M2 to M6 in the row band above
       them, and drops 128 bits at each pair. The drain's slice select is
       chained, so only 128 read bits run east.
     - global-route overflow of the placement trial and of every routed
       run, detailed routing
     - run 2: 0 overflow, M6 at 26% of its resources. Run 12: 0 overflow,
       0 markers after the routes of the ECO and the second repair round,
       sign-off routing passes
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
     - ``workload`` and ``split`` meet the rate and the snapshot bound (the
       figures are in the release notes, section Results)
   * - R10
     - Ready is still high in the first cycle of the internal reset, so a
       transfer completes and is discarded.
     - low
     - Ready and acknowledge outputs are gated directly by the domain's
       synchronized reset register.
     - ``resets`` run, which checks that no handshake completes while a
       domain is in reset, for each reset alone in mid-traffic
     - ``resets`` passes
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
     - ``regreset`` passes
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
     - ``copyload`` passes. The model passes with no queue overflow

Found during closure
====================

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 19 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - C1
     - The drained-record counter's event was formed from ``snap_ready``
       within the cycle, so an input arriving 450 ps into the cycle fed a
       32-bit carry chain, and placement missed setup by 212.4 ps (run 1).
     - high
     - Every counter event is registered before its counter, so a counter
       counts a cycle later (interface, section Counter timing).
     - placement timing of every later run. ``regs`` run
     - run 2: setup met at placement (WNS 0). ``regs`` passes
   * - C2
     - At ``FWD_DEPTH`` 3 the third window entry is never allocated, and
       costs about 1,100 cells a lane (run 1).
     - low
     - ``FWD_DEPTH`` is 2 (specification, section Forwarding window).
     - lane pipeline model at depths 2 and 3. The window overflow
       assertion in every RTL run
     - both depths reach the same 2,246,224 states. All 12 RTL runs pass
   * - C3
     - An outline sized from the Liberty area (373.68 x 186.84 um) starts
       at 53.0% by the cells' placement footprint (run 2).
     - medium
     - The outline stays at 378 x 189 um.
     - floorplan check, in CI and in ``make checks``
     - 51.8% of 47,577 um² (run 12)
   * - C4
     - Chains stitched by location alone cross between clock-gate branches
       at almost every hop, and hold repair after the tree stopped at its
       buffer ceiling with 12,253 buffers and -109.0 ps left (run 4).
     - high
     - The stitch keeps the flops behind one clock gate together in runs
       of at most 64.
     - clock tree of run 5. Scan shift simulation
     - run 5: hold before repair -95.7 ps (run 4: -133.5 ps). Run 12: shift
       simulation passes (R7)
   * - C5
     - The tree builder put the 549 clock gates on the macros' tree and
       balanced the registers against it, with 280 ps of spread, and setup
       failed by 445 ps after hold repair (run 5).
     - high
     - The macros' clock pins come off the net before the tree and hang on
       taps ahead of the register mean, and the clock gates are clustered in
       eights within 50 um.
     - clock tree of run 6 and later. Sign-off clock checks
     - run 6: spread 114 ps (estimated), setup repaired. Run 12: the tree
       check passes (spread in the integration notes, section Insertion
       delay), and every port register lies within the limit at every
       corner (worst 54.0 ps at SS)
   * - C6
     - Hold repair at global routing stayed at -60.9 ps for over 1,000
       iterations, whatever its limits (runs 6 and 7).
     - high
     - Only setup is repaired at global routing. Hold is to be closed by an
       ECO on the routed database with extracted parasitics.
     - hold ECO, sign-off slack
     - ECO insertion on run 7: every endpoint at 12 ps or more (extracted).
       The ECO is a flow stage from run 10. Run 12: hold passes at every
       corner (+6.7 ps at FF)
   * - C7
     - The four levels of each live-book column abutted, and each of the 12
       joints left one M4 spacing marker that no routing pass could clear
       (run 7).
     - medium
     - Levels are set 1.08 um apart, with levels 1 and 3 mirrored about the
       x axis.
     - detailed routing, sign-off routing and DRC
     - run 8: 0 markers. Run 12: as R8, and DRC passes
   * - C8
     - 8 of the 24 scan ports met logic with no port buffer, because the
       flow buffers its ports before the stitch (run 7).
     - medium
     - The stitch puts a buffer beside each scan port.
     - sign-off port buffer check
     - 0 unbuffered ports (run 12)
   * - C9
     - The reserved bits of the interface showed as constant outputs and
       unread inputs in the sign-off structure check (run 7).
     - low
     - Each is listed in the sign-off configuration with its reason from
       the interface.
     - sign-off structure check
     - passes (second run of run 7, run 12)
   * - C10
     - Routing only the hold ECO's nets, with every other wire kept, ran
       out of memory in one session, and counted 998,551 markers at 30% of
       its first pass in another (run 7), and 2,614,307 after one pass in
       a probe (hold ECO routing record).
     - high
     - Runs 10 and 11 routed the whole design again after the ECO. From
       run 12 the ECO extracts in a session of its own (C20) and routes only
       the nets it changed. A pin without access point (DRT-1231) ends the
       routing session, and the stage routes again in a new one.
     - ECO routing run
     - run 12: 2,445 nets routed in 19.1 min to 0 markers (run 10's full
       route: 75 min)
   * - C11
     - The stock final report stopped on the system-reserved obstructions
       over the notch (ODB-1111, run 7).
     - medium
     - ``pre_final.tcl`` keeps those obstructions, which are true of the
       die.
     - final stage
     - runs 7 and 9 to 12 wrote the final database and GDS
   * - C12
     - The macro grid covered R0 and MY only, so the eight mirrored book
       macros had no supply straps, and only the final stage found it
       (PSM-0069, run 8).
     - high
     - The macro grid takes all four orientations, and the floorplan stage
       checks both nets' connectivity right after the grid.
     - floorplan stage power check. Sign-off grid, macro supply and IR
       checks
     - the check fails on run 8's floorplan and passes on run 9's. Run 12:
       grid, macro supply and IR drop pass (integration notes, section
       Static IR drop)
   * - C13
     - Hold repair after the tree reached the default buffer ceiling at
       12,234 buffers with -66.7 ps left (RSZ-0060, run 9).
     - medium
     - The ceiling is 30%.
     - clock tree stage, sign-off slack
     - run 9: every endpoint at the 15 ps margin (estimated) with 16,078
       buffers. Run 12: setup after routing passes at every corner
       (+15.7 ps at SS)
   * - C14
     - No clock wire setting makes estimated hold match extracted hold at
       both SS and FF, because the routed leaf nets lie on M2 and M3 (hold
       ECO routing record).
     - medium
     - None in the estimates. Hold is to be closed on extracted parasitics
       by the ECO (C6).
     - sign-off slack
     - run 12: hold passes at every corner after the ECO and the second
       repair round (+6.7 ps at FF)
   * - C15
     - The sign-off run on run 9 found setup -10.4 ps at SS on 2 endpoints,
       146.1 ps of clock-pin slew at TT on 62 pins, 7 port registers up to
       64.2 ps off the mean at SS, and data slew over 320 ps on 36 pins at
       SS.
     - high
     - The ECO on the routed database and the tree changes of run 10, and
       the second repair round of run 12 (C17 to C20).
     - sign-off slack, clock and electrical checks
     - run 12: all pass. Setup +15.7 ps at SS, port registers within
       54.0 ps of the mean, clock-pin slew at most 49.8 ps at TT, data slew
       at most 300.3 ps at SS
   * - C16
     - The first grid script built the grid itself before the flow's step
       built it again, and the second pass reached 42 GB (run 1).
     - low
     - The script only defines the grid, and every flow step runs under a
       16 GB limit.
     - every later floorplan stage
     - runs 2 to 9 and 11 passed the floorplan stage under the limit
   * - C17
     - The hold repair after the tree put a 151 ps HB4xp67 on one branch of
       ``u_regs.increments_q[14]``, the start of the counter carry path, so
       setup at SS misses by 15.6 ps while hold through the cell has 78.6 ps
       to spare at FF (run 10).
     - medium
     - The second repair round shrinks such a cell in place while hold
       through it keeps 10 ps. The round is in the flow from run 12.
     - sign-off slack; the round's own report
     - run 12: +15.7 ps at SS, worst from ``ts_tick``. From -10.0 ps at WC
       after the ECO's route, the round shrank ``hold18759`` and
       ``hold13850``, and ``hold18875`` stays an HB4xp67
   * - C18
     - The routed ECO's slew repair took the freed HB1xp67 delay cells as
       long-wire buffers (``wire18291``, ``wire18297`` to ``wire18299``),
       which drive 24 to 29 fF (run 10).
     - medium
     - The ECO and the second round keep the flow's don't-use list, so the
       delay cells serve the hold repair only (run 12).
     - sign-off electrical checks
     - run 12: no slew or capacitance miss (worst 300.3 ps at SS and
       15.3 fF at FF)
   * - C19
     - Moving each leaf buffer to the centre of its registers left
       ``clkbuf_leaf_30_u_lane1.u_pipe.copy_clk`` between two groups 46 um
       apart, and three registers 31 to 35 um from their leaf (run 10).
     - medium
     - The second round moves a clock sink over 55 ps of slew at WC to a
       nearer leaf of the same clock gate (4 sinks in run 12).
     - sign-off clock checks
     - run 12: clock-pin slew at most 49.8 ps at TT, passes
   * - C20
     - ``extract_parasitics`` re-encodes the wires it reads, so a database
       written after it in the same session carries altered wires: the
       detailed router then counted 1.53 million markers in its first pass
       while routing 41 nets (run 11's record).
     - high
     - The ECO and the second round each extract in a session of their own
       that writes only the SPEF. With the tree's non-default rules kept,
       the round's route left 3,030 metal spacing markers on M1 and M2
       beside the supply rails (run 11), so both routes take the rules off.
     - the router's own check (``drt::check_drc``), the routes of the ECO
       and the round
     - run 12: both routes end with 0 markers, the round's 19 nets in
       17.5 min

Release 1.2 plan
================

The plan for release 1.2 (hold cells and clock power recovered, a safe
Liberty model) was reviewed before work began. Its five findings are P1 to
P5.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 19 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - P1
     - An SDC view records the time at which it was written, and a Liberty
       library list holds absolute paths, so a committed view never equals
       a rebuilt one and the sign-off run's rebuilt check fails on every
       run.
     - high
     - The views are written without date, tool version or absolute path
       (``write_sdc -no_timestamp``). Only the LEF, the three Liberty
       models and the ``func`` and ``shift`` SDC are committed and named
       in the rebuilt check, and ``make signoff`` builds the views before
       the sign-off run.
     - the sign-off run's rebuilt check
     - two builds of run 13's views gave byte-identical files; the rebuilt
       check passes 6 of 6 on them and failed on a committed Liberty file
       with one value changed by 10 ps. Run 16's views, built in a fresh
       clone, equal the committed ones byte for byte, and both its sign-off
       runs pass the rebuilt check 6 of 6
   * - P2
     - The stock tree builder splits a net that drives gates and registers
       into two trees at its root and balances gated against ungated
       branches coarsely, so one tree cannot come from its settings alone.
     - high
     - One tree was built with ``-no_insertion_delay`` and the gates moved
       up their branch by script, judged at the tree stage. Its macro taps
       could not reach their lead on the shallower tree, so run 14 keeps
       the stock tree and moves only the copy path's gates (run 14's
       record, section Tree trials).
     - tree-stage trials: gated against ungated register latency at WC
     - one tree: gated mean 406.2 ps against ungated 408.1 ps, but macro
       leads of 0.5 to 70.5 ps and a stopped session; not taken. Run 14:
       gated 462.8 ps against ungated 480.1 ps at WC (298.2 against
       319.4 at BC), placement estimates, tree stage; extracted on run 15's
       final database, gated 454.3 against ungated 458.3 ps at WC and 299.5
       against 309.5 at BC
   * - P3
     - Balancing the macro taps against their registers would remove the
       60 ps lead that the macros' hold needs (about 63 ps of data delay at
       FF on 2,272 macro inputs).
     - high
     - Each macro tap keeps its lead of 60 ps ahead of the registers that
       write it. The snapshot slices' taps count from the slice registers,
       which the copy path moves ahead of the mean. The lead is reported per
       tap after the tree.
     - the tree stage's report (``FLW-0934``), hold at the macro pins
     - run 14's tree stage: leads of 38.1 to 120.5 ps on the eight book
       pairs and 43.9 to 72.1 ps on the four slice pairs (WC, placement
       estimates); the taps short of 60 ps were not corrected further
   * - P4
     - The release (flow from an empty build, views, a record run and a
       release run) takes 6.5 to 7.5 hours at run 11's pace, beyond a
       session.
     - medium
     - The release starts early in a session on a fresh clone, and is
       split at a stage boundary (every stage built in one session, the
       record and release runs on that build in the next) when it will not
       fit.
     - the release run's record of stage times
     - run 16, the release run, fitted in one session on this 15-core
       machine: flow to GDS from an empty build 3 h 18 min (detailed route
       81 min, the ECO 46 min with its route in three sessions), views
       15.5 min, record run 47 min, ``make checks`` 2.7 min, release run
       38 min; no split was needed. Stage times in run 16's record
   * - P5
     - After a re-stitch, the scan netlist view, the chain file and the
       integration notes' chain table would still describe the first
       stitch, and the view check would compare the old view with the same
       old database.
     - high
     - The chain file is written by the stitch after the tree, the scan
       view is written from the tree stage's database, and the chain table
       is generated from that database and the chain file
       (``scan_chain_table.py``, which stops if they disagree).
       ``check-views`` compares every pin's net of the scan view.
     - ``make check-views``, the shift simulation of ``make checks``, the
       chain-table generator
     - run 14: the chain table is generated from its tree stage's database
       and chain file; the shift simulation of that netlist passes with the
       new chain file and fails with run 12's (8 of 12 chains). The scan
       view check fails on a view with two scan inputs exchanged (run 13's
       database); on run 14, check-views passes 23 of 23 and its scan check
       fails on a copy with two chain links exchanged, and the shift
       simulation of the final netlist passes (``make checks`` 6 of 6)

Release 1.3 plan
================

The plan for release 1.3 (``MAX_LATENCY`` cleared by a register write, as an
ECO on release 1.2's final database) had one review pass before work began.
Its five findings are E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 19 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - E1
     - The scan view and the view check read the synthesis and tree-stage
       databases, the four-state reset check simulates ``rtl/`` and the
       floorplan check reads the placement. Run on the ECO, they would
       pass on release 1.2's files and say nothing of release 1.3.
     - high
     - Every check and view of the ECO reads the ECO's own folder and the
       patched RTL copy (``make eco1-checks``, ``make eco1-check-views``,
       ``make eco1-views``). Where the ECO has no stage of its own, the
       integration notes (section Release 1.3) say what the check reads
       instead and why that is enough. A missing file fails the check.
     - ``make eco1-checks``, ``make eco1-check-views``
     - run 17: ``make eco1-checks`` 6 of 6 and ``make eco1-check-views`` 23
       of 23 on the ECO's folder. On the folder without its final database
       five of the six checks fail, and the stand-in tests of each check
       (a broken chain, a doubled netlist, a wire in the notch, a missing
       reset) fail
   * - E2
     - The frozen bench writes a random word to every read-only register
       and then requires ``MAX_LATENCY`` to be non-zero after a snapshot.
       A bench changed only to pass on the patched design could still pass
       on the unpatched one, and so test nothing of the change.
     - high
     - The ``regs`` run holds the test of the clear, written from the
       interface text, and is run once on the unpatched RTL, where it must
       fail.
     - ``test=regs`` on the patched and the unpatched RTL
     - the twelve runs pass on the patched RTL (record of the ECO's bench).
       On the unpatched RTL only ``regs`` fails: ``MAX_LATENCY reads 137 in
       an access between cycles 9585 and 9665, expected 0``
   * - E3
     - A release with two sign-off runs a level follows a base build of
       over three hours, and would not end within a session.
     - medium
     - The ECO's record is made on a development build and committed
       first. The release run clones the release candidate, builds both
       levels and runs both configurations with the base's views and
       sign-off run beside the ECO's build, with fixed thread counts. If
       the stage times say the run cannot end in time, it stops after both
       final databases and finishes later on the same build.
     - the release run's record of stage times and thread counts
     - run 19: the base's flow to GDS took 2 h 54 min with the machine to
       itself through the tree stage (eight threads a stage, twelve for
       the detailed routes); the ECO's stages took 60 min (eight routing
       threads, four otherwise) beside the base's views (four threads a
       session) and its ``--release`` run (six jobs), at most fourteen
       threads at once; both ``--release`` runs end in SIGNOFF PASS, and
       the whole run took 5 h 31 min, from 11:31 to 17:02, within the session. Run 18, beside run
       17, took 4 h 5 min to the base's GDS and failed the rebuilt check
       (run 18's and run 19's records)
   * - E4
     - Every ECO route on this block so far stopped once or twice with
       DRT-1231 on a pin of a net that the ECO did not touch. A full
       reroute after that would no longer be an ECO.
     - high
     - The route stage starts a new OpenROAD session with the listed pins'
       nets stripped of their wires, counts them as rerouted, and stops
       with the markers listed if any are left, never routing the block
       again.
     - the ECO route's session log and report
     - run 17: the first session stopped with DRT-1231 on
       ``u_reg_port.access_addr[0]``'s scan input, beside the new decode
       cells; the second session, with that net (``_01841_``) also
       stripped, routed 295 nets to 0 markers. Sign-off counts 489 nets
       rerouted (the router moved neighbours too) and no start cell moved
   * - E5
     - A completion in the access cycle of a ``MAX_LATENCY`` write is not
       visible at the ports, so the bench alone cannot show that the
       same-cycle rule (the completion applied after the clear) holds, or
       that a test ever reached it.
     - high
     - An assertion beside the register checks the rule on every cycle,
       and a cover point beside it prints a line for each write whose
       access cycle meets a completion, so the run's log gives the count.
     - the assertion and cover point in ``bse_snap_ctrl`` (RTL patch),
       ``test=regs``
     - ``test=regs,seed=8`` prints 4 cover lines (one a sweep pass), ten
       other seeds 3 to 5; no assertion fired in any run

Release 2.0 plan
================

The plan for release 2.0 (the block laid out again from release 1.3's RTL,
with spare cells, a flow that repeats under load, a clock tree inside its
slew aim and data slews 5% inside the Liberty limit) had one review pass
before work began. Its five findings are F1 to F5.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 19 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - F1
     - Two builds side by side at release 1.2's eight threads a stage and
       twelve for the detailed routes ask for 16 to 24 threads of a
       15-core machine. Run at other counts, the router's result differs
       from the development build, and the committed views and the
       rebuilt check then fail, as in run 18.
     - high
     - Every stage and every ECO session runs on seven threads
       (``FLOW_THREADS``, part of every stage key), but the global route
       stage on one, each views session on four, so two builds take
       fourteen cores. The release build runs beside other work and must
       equal the development build.
     - ``make check-rebuild`` on the release build
     - run 20: the development build and the release build ran side by
       side from 19:32, seven threads each, and their detailed routes
       counted the same violations after each of their first passes; the
       tree stage, run twice on one placement with other runs beside it,
       gave one database byte for byte, and their routed databases are
       equal. Run 21: the two builds' databases are equal from synthesis
       through the global route, and their detailed routes counted the
       same violations after each of eleven passes. Run 22: equal tree
       stage, global-route databases that differed in pin-access pattern
       indices. Run 23 (global route on one thread): equal databases from
       synthesis through the detailed route, equal routed-ECO reports and
       route markers. Runs 24 and 25: equal databases through the final
       stage; runs 25 and 26: the release build gives the 36 files of the development
       build's list, the GDS and the views included, equal
   * - F2
     - Spares in the R flavour cannot be placed: the flow loads only the
       L and SL flavours and the sign-off configuration lists only their
       LEFs. Adding R would open it to synthesis and repair and change
       the netlist beyond the RTL change.
     - high
     - Spares are of the L flavour, and the spare check fails on any other.
     - ``make checks`` (``check-spares``)
     - run 20: 1,206 spares of the L flavour in 34 clusters; the check
       fails on a scratch copy with one spare removed and one input left
       floating, naming both
   * - F3
     - The GDS header carries the time it was written, so two builds can
       never give equal GDS fingerprints and the repeat test cannot pass.
     - high
     - The GDS is hashed with the twelve date fields of its BGNLIB and
       BGNSTR records zeroed, read as a record stream. The check's
       self-test writes a copy with other dates, which must hash equal,
       and a copy with one boundary coordinate moved by one unit, which
       must differ.
     - ``tests/check_rebuild.sh --self-test``
     - run 20: on release 1.2's release build its own list gives 36 files
       equal; run 18's build differs first at ``4_cts.odb``; copies of the
       script that hash the GDS's size alone or leave its dates fail the
       self-test
   * - F4
     - A plain spare D flop has no scan pins, so a register that an ECO
       makes of it stays outside the twelve chains, and spare scan flops
       stop the stitch ("not clocked from clk or reg_clk"), the re-stitch
       and the scan-shift count.
     - high
     - Spare flops are ``SDFHx1`` scan flops, passed over by name
       (``spare_``) in the stitch, the re-stitch and the scan-shift check.
       The integration notes give the metal-only splice into a chain.
     - the stitch and re-stitch lines (``FLW-0951``, ``FLW-0965``),
       ``check-scan-shift``
     - run 20: both lines report 109 spare flops passed over; on a trial
       netlist the scan-shift check passes with spare flops on no chain
       and fails on a chain file that puts one on a chain
   * - F5
     - The hold-cell share divides by every standard cell, so 1 to 3% of
       spares lowers it from 10.0% to about 9.7% with no hold cell fewer,
       and up to about 170 more hold cells would still read as "not above
       10.0%".
     - medium
     - The share is reported on release 1.2's basis, the standard cells
       without spares and their tie cells, beside the share of all cells.
     - ``flow/scripts/hold_kinds.py``
     - release 1.2's final database gives 10.0% on both bases; release
       2.0's (run 26) 12.0% without spares and 11.8% of all cells

One further case was found during the work. The plan tied a spare flop's
clock low, outside the tree, but sign-off's timing checks want
``check_setup`` clean, and OpenSTA lists a register whose clock pin is tied
as unclocked, even with case analysis on that pin (109 pins in an early run
on a trial placement). The spare flops are therefore clocked from ``clk``
and hang on the tree's leaves like any register, with ``D``, ``SI`` and
``SE`` tied low, and the early run on run 20's placement passes its
``constrained`` check.
