================================
Run 13: release 1.1 from a clone
================================

The release run took the clone that had built release 1.0 (run 11) with an
empty ``build/`` of its own, brought it to commit 2cd63b2, and ran
``make signoff SIGNOFF_ARGS='--release -j 12'``. The stages up to the
detailed route kept their content keys, so make took them from run 11's
build of that clone, and rebuilt the routed ECO, the second repair round
and the final stage at the committed thread counts, from 10:16 to 11:12.

The run repeated run 12 exactly. The ECO's and the second round's reports
are the same line for line, the ECO's route stopped once on the same
``DRT-1231`` pin and finished in its second session, and the final DEF and
netlist equal run 12's.

The ``--release`` run compared the figures with run 12's record and passed
every check (11:12 to 11:54), and ``make checks`` then passed 6 of 6:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coquina_bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_update_rate_mups=600 bench_snapshot_latency_cycles=377 synth_cells=48417 die_area_um2=71442 core_area_um2=69011 cell_area_um2=10761 wire_length_um=6.7819e+05 power_mw=142.79 period_ns=1.111 setup_slack_ns=0.015746 hold_slack_ns=0.006704 timed_endpoints=61544 exceptions=12 excepted_endpoints=238 max_delays_ns=11.111
   vt_share: PASS SLVT 0.5% of 59194 cells (limit 35%) in 6_final.odb
   checks: 6 passed, 0 failed

``make views`` ran beside the sign-off run, niced, at four threads a
session (about 15 min). Since the sign-off run empties its folder first,
the manifest was written again once the run had ended, with the same
command as the ``views`` target, so that it records the ``--release``
report's checksum. ``make check-views`` on the final manifest passed 19 of
22 checks. The three misses are the Liberty models' clock-to-output on
``snap_*``, exactly as in run 11:

::

   check_views: FAIL Liberty SS model against flat timing: 16 figures, largest difference setup 0.00, hold 0.00, clock-to-output 10.45 ps (limits 2, 2, 5); snap_out_clk clock_to_output_max model 795.2 flat 805.7 ps
   check_views: FAIL Liberty TT model against flat timing: ... clock-to-output 9.71 ps ...
   check_views: FAIL Liberty FF model against flat timing: ... clock-to-output 9.56 ps ...
   check_views: 19 passed, 3 failed

Its eight self-tests, each on a corrupted copy of a view, failed as they
must. The views were not copied out of the clone's ``build/``.
