====
Runs
====

Each row is one flow run of ``coquina_bse`` on the seven-metal platform, at
the slow corner (SS, 0.63 V, 100 C, 5% OCV and 10% on the macros) unless a
column says otherwise. Slack is from the flow's own reports with estimated
parasitics up to detailed placement and extracted ones after routing. The
records below give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Hold cells
     - Register clock latency, mean (ps, flow's WC libraries)
     - Latency spread, min to max (ps, WC)
     - Power (mW, TT, workload)
     - Record
   * - 1
     - ``FWD_DEPTH`` 3
     - detailed placement
     - -212.4
     - -1,875
     - not timed
     - not run
     - not run
     - 24,736 (Liberty area, with macros)
     - none (no tree)
     - no tree
     - no tree
     - not measured
     - `Run 1 <run01_first_placement.rst>`_
   * - 2
     - ``FWD_DEPTH`` 2, counter events registered
     - detailed placement, global route trial
     - 0.0
     - 0
     - not timed
     - 0
     - not run
     - 24,163 (Liberty area, with macros)
     - none (no tree)
     - no tree
     - no tree
     - not measured
     - `Run 2 <run02_window_and_counters.rst>`_
   * - 3
     - as run 2, outline 373.68 x 186.84 um
     - detailed placement
     - 0.0
     - 0
     - not timed
     - not run
     - not run
     - start utilization 53.0%, outline restored
     - none (no tree)
     - no tree
     - no tree
     - not measured
     - `Run 2 <run02_window_and_counters.rst>`_
   * - 4
     - as run 2, chains stitched by location
     - clock tree, stopped in hold repair (RSZ-0060)
     - not reached
     - not reached
     - -109.0 after 12,253 buffers
     - not run
     - not run
     - not reached
     - 12,253 when repair stopped
     - not recorded
     - not recorded
     - not measured
     - `Run 4 <run04_clock_tree_hold.rst>`_
   * - 5
     - as run 2, chains grouped by clock gate
     - clock tree
     - -445.2
     - -13,840
     - +15 margin met, 13,584 hold buffers
     - not run
     - not run
     - +4.8% in hold buffers
     - 13,584
     - not recorded
     - not recorded
     - not measured
     - `Run 5 <run05_clock_tree_skew.rst>`_
   * - 6
     - as run 5 (frozen RTL)
     - clock tree; global route stopped in hold repair
     - -6.8 before repair, 0 after
     - 0 after repair
     - +15 margin met, 11,749 hold buffers; 1,820 misses at global route
     - 0
     - not run
     - 27,221 (after the tree)
     - 11,749
     - 471.0 (estimated)
     - 410.0 to 523.7 (estimated)
     - not measured
     - `Run 6 <run06_macro_taps.rst>`_
   * - 7
     - as run 6
     - GDS and a whole sign-off run (hold ECO inserted, not routed)
     - +25.8 (sign-off, SS)
     - 0 (sign-off)
     - -57.6 (sign-off, FF; 351 endpoints)
     - 0
     - 12 (abutted macros)
     - 62,800 logic cells
     - 11,749, and 1,065 ECO delay cells not routed
     - 471.0 (estimated, same tree as run 6)
     - 410.0 to 523.7 (estimated)
     - not measured
     - `Run 7 <run07_route.rst>`_
   * - 8
     - as run 7; book macros 1.08 um apart, scan port buffers
     - global route (trial, six threads); then detailed route in the flow's
       own build, final stage stopped (PSM-0069: 8 mirrored macros without
       supply straps)
     - -0.23 (global route)
     - -0.23 (global route)
     - -88.3 (global route, not repaired)
     - 0
     - 0 (ninth pass)
     - 12,128 hold buffers after the tree
     - 12,128
     - not recorded
     - not recorded
     - not measured
     - `Run 8 <run08_macro_gaps.rst>`_
   * - 9
     - as run 8; macro grid in every orientation, power check after the
       grid, hold repair ceiling 30%
     - GDS and a whole sign-off run
     - -10.4 (sign-off, SS; 2 endpoints)
     - -18.4 (sign-off, SS)
     - -79.0 (sign-off, FF; 545 endpoints)
     - 0
     - 0 (ninth pass; sign-off routing passes)
     - 67,266 placed cells, 16,078 hold buffers after the tree
     - 16,078
     - 470.8 estimated, 469.9 extracted
     - 418.9 to 543.8 estimated, 396.6 to 573.2 extracted
     - not measured
     - `Run 9 <run09_macro_grid.rst>`_

   * - 10
     - as run 9 (placement of run 9); leaf buffers at their registers, a
       tap for each macro pair, clock buffers for early port registers,
       delay cells for hold, the ECO on the routed database
     - GDS and a whole sign-off run
     - -15.6 (sign-off, SS; 2 endpoints)
     - -24.7 (sign-off, SS)
     - -3.8 (sign-off, FF; 1 endpoint)
     - 0
     - 0 (ninth pass of the ECO's route; sign-off routing passes)
     - 59,189 standard cells, 10,760 (sign-off cell area)
     - 7,944 (6,687 after the tree, 1,257 in the ECO), 13.4%
     - 468.0 estimated, 457.9 extracted (before the ECO)
     - 417.3 to 526.3 estimated, 389.5 to 513.2 extracted
     - not measured
     - `Run 10 <run10_tree_and_eco.rst>`_

   * - 11
     - as run 10, from a fresh clone of e88d20f with ``build/`` empty (the
       release run); the second repair round tried on run 10's database
     - GDS, a whole sign-off run and a release run
     - -15.6 (sign-off, SS; 2 endpoints)
     - -24.7 (sign-off, SS)
     - -3.8 (sign-off, FF; 1 endpoint)
     - 0
     - 0 (ninth pass of the ECO's route; sign-off routing passes)
     - 59,189 standard cells, 10,760 (sign-off cell area)
     - 7,944, 13.4%
     - as run 10 (same final database)
     - as run 10
     - not measured
     - `Run 11 <run11_release.rst>`_

   * - 12
     - as run 10 up to the detailed route; the ECO and the second round with
       the don't-use list, the ECO's route of the changed nets only, the
       second round on
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +15.7 (sign-off, SS)
     - 0 (sign-off, SS)
     - +6.7 (sign-off, FF)
     - 0
     - 0 (after five passes of the ECO's route and four of the second
       round's; sign-off routing passes)
     - 59,194 standard cells, 10,761 (sign-off cell area)
     - 7,949 (6,687 after the tree, 1,262 in the routed repairs), 13.4%
     - run 10's tree; 426.1 at SS with the sign-off run's SPEF
     - 364.9 to 478.2 at SS with the sign-off run's SPEF
     - 142.8 (sign-off run; 17.1 of it standard cells, 7.5 the clock network)
     - `Run 12 <run12_closure.rst>`_

   * - 13
     - as run 12, in the clone of run 11 brought to 2cd63b2 (release 1.1)
     - GDS, views and a ``--release`` sign-off run, SIGNOFF PASS
     - +15.7 (sign-off, SS)
     - 0 (sign-off, SS)
     - +6.7 (sign-off, FF)
     - 0
     - 0, as run 12
     - as run 12 (same DEF and netlist)
     - 7,949, 13.4%
     - as run 12
     - as run 12
     - 142.8, as run 12
     - `Run 13 <run13_release.rst>`_

   * - 14
     - as run 12 up to placement; chains stitched again after the tree with
       lockup latches, the copy path's later stages one level up the tree
     - GDS, views and a whole sign-off run, SIGNOFF FAIL (clock-pin slew, 2 pins)
     - +15.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +9.9 (sign-off, FF)
     - 0
     - 0 (eighth pass of the detailed route; the ECO route in three sessions, the second round's route)
     - 57,665 standard cells
     - 5,771 (4,648 after the tree, 1,123 in the routed repairs), 10.0%
     - run 12's tree; 464.7 at the tree stage (placement estimate)
     - 389.0 to 526.7 at the tree stage (placement estimate)
     - 142.75 (sign-off run; 7.52 the clock network)
     - `Run 14 <run14_tree_and_chains.rst>`_
   * - 15
     - as run 14 up to its routed ECO; the second round gives far register clock
       pins a leaf of their own
     - GDS, views, ``signoff run --only clocks,slack`` (both pass)
     - +15.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +10.1 (sign-off, FF)
     - 0
     - 0 (run 14's routes; the second round's route of 33 nets)
     - 57,668 standard cells
     - 5,771, 10.0%
     - run 14's tree; 454.7 on the final database (sign-off parasitics)
     - 375.9 to 521.4 on the final database (sign-off parasitics)
     - not run (the whole sign-off run of this flow is run 16's)
     - `Run 15 <run15_clock_sinks.rst>`_
   * - 16
     - as run 15 (release 1.2, built from an empty build of a fresh clone)
     - GDS, views, ``--record`` and ``--release`` sign-off runs, SIGNOFF PASS both
     - +15.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +10.1 (sign-off, FF)
     - 0
     - 0 (eighth pass of the detailed route; the ECO route in three sessions, the second round's route)
     - 57,668 standard cells, 10,681 um2
     - 5,771, 10.0%
     - as run 15 (the same final database)
     - as run 15
     - 142.77 (sign-off run; 7.54 the clock network)
     - `Run 16 <run16_release.rst>`_
   * - 17
     - release 1.2's frozen RTL with the ECO's patch (``MAX_LATENCY`` cleared by a write)
     - ECO on run 15's final database (the same as run 16's), GDS, views, ``--record`` sign-off run, SIGNOFF PASS
     - +15.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +10.4 (sign-off, FF)
     - 0
     - 0 (ECO route in two sessions, the first stopped by DRT-1231)
     - 57,693 standard cells (193 added, 168 removed), 10,683 um2
     - 5,771, unchanged
     - as run 15 (clock tree untouched)
     - as run 15
     - 142.77 (sign-off run; 7.54 the clock network)
     - `Run 17 <run17_eco1.rst>`_
   * - 18
     - as run 16 (base) and run 17 (ECO), built from an empty build of a fresh clone beside run 17
     - GDS of both levels, views, ``--release`` sign-off runs: SIGNOFF FAIL both (rebuilt); the tree stage gave another database
     - +15.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - +11.1 (sign-off, FF)
     - 0
     - 0 (the base's ECO route in four sessions)
     - 57,674 standard cells, 10,682 um2
     - not counted
     - not measured
     - not measured
     - 142.77 (sign-off run; 7.54 the clock network)
     - `Run 18 <run18_release.rst>`_
   * - 19
     - as run 18, with the machine to itself through the tree stage
     - GDS of both levels, views, ``--release`` sign-off runs: SIGNOFF PASS both; every stage database equal to runs 15 and 17
     - +15.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +10.1 (sign-off, FF); ECO +10.4
     - 0
     - 0 (the base's ECO route in three sessions, the ECO's in two)
     - 57,668 standard cells, 10,681 um2; ECO 57,693
     - 5,771, 10.0%
     - as run 15 (the same final database)
     - as run 15
     - 142.77 (sign-off run; 7.54 the clock network)
     - `Run 19 <run19_release.rst>`_
   * - 20
     - release 1.3's function in the RTL (4c7800d), release 2.0's flow (b014cb3): spares, seven threads, tree and slew fixes; development build and release build side by side
     - trial trees; detailed route of both builds (0 markers), stopped in the routed ECO: 17 clock-network pins over 100 ps at TT on the routed database
     - +21.3 (routed, WC, flow's extraction)
     - 0
     - -31.1 (routed, BC, before the ECO's hold repair)
     - 0
     - 0 (detailed route)
     - not measured
     - 2,143 at the tree stage
     - 482.8 (tree stage)
     - 411.4 to 567.2 (tree stage)
     - not measured
     - `Run 20 <run20_release20_dev.rst>`_
   * - 21
     - as run 20, with the clock trunks at double width (605ea36); both builds side by side again from the tree stage
     - detailed route, stopped after its eleventh pass (both builds equal after each pass)
     - +1.5 (global route, estimated)
     - not measured
     - -8.2 (global route, estimated)
     - 0
     - 1,118 after eleven passes (stopped)
     - not measured
     - 2,143 at the tree stage
     - 482.8 (tree stage)
     - 411.4 to 567.2 (tree stage)
     - not measured
     - `Run 21 <run20_release20_dev.rst>`_ (same record)
   * - 22
     - as run 20, reusing its detailed route; trunk nets over 70 ps at WC at double width in the routed ECO (5bdba68, c96e1c5)
     - routed ECO, running when recorded
     - not yet
     - not yet
     - not yet
     - 0 (run 20's global route)
     - 0 (run 20's detailed route)
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
     - `Run 22 <run20_release20_dev.rst>`_ (same record)
   * - 23
     - release 1.3's with the register port's request fields and response without reset (a25ef1a); global route on one thread; trunk nets over 70 ps at WC at double width in the routed ECO (3edcdf0)
     - routed ECO, stopped with 252 markers (249 RECTONLY on the wide trunk nets)
     - +23.3 at WC (routed, before the ECO)
     - 0
     - -27.1 at WC, -33.9 at BC (routed, before the ECO)
     - 0
     - 0 after the detailed route; 252 after the ECO's route
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - `Run 23 <run23_release20.rst>`_
   * - 24
     - as run 23 (25eb73d)
     - final database (equal in both builds)
     - -27.1 at SS (quick OpenSTA session, ``func``, final SPEF)
     - not measured
     - +5.3 at FF (same session)
     - 0 (run 23's global route)
     - 0 (ECO and second round routes)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - `Run 24 <run23_release20.rst>`_ (same record)
   * - 25
     - as run 23 (d4921ad)
     - final database (equal in both builds); ``--record`` and ``--release`` sign-off runs: SIGNOFF PASS; not released (setup aim missed)
     - +8.4 at SS (sign-off run)
     - 0 (sign-off run)
     - +8.7 at FF (sign-off run)
     - 0 (run 23's global route)
     - 0 (second round's route, one session)
     - 60,344 standard cells (1,206 of them spares), 10,997 um2
     - 7,115, 12.0% (``hold_kinds.py``)
     - not measured
     - not measured
     - 143.54 (sign-off run; 8.08 the clock network)
     - `Run 25 <run23_release20.rst>`_ (same record)
   * - 26
     - as run 23 (47f97f5)
     - release 2.0: final database (equal in both builds); ``--record`` (c7dbb73) and ``--release`` (2f583aa) sign-off runs: SIGNOFF PASS, record 17 of 17
     - +16.8 at SS (sign-off run)
     - 0 (sign-off run)
     - +8.7 at FF (sign-off run)
     - 0 (run 23's global route)
     - 0 (second round's route, one session)
     - 60,344 standard cells (1,206 of them spares), 10,997 um2
     - 7,115, 12.0% (``hold_kinds.py``)
     - not measured
     - not measured
     - 143.54 (sign-off run; 8.08 the clock network)
     - `Run 26 <run23_release20.rst>`_ (same record)

Probes that changed no design: `hold ECO routing and estimated hold
<eco_routing_trial.rst>`_ (on run 7's databases), `hold classes of run 9
<hold_classes.rst>`_, and the tree variants and the routed ECO on run 9's
database in `run 10's record <run10_tree_and_eco.rst>`_.
