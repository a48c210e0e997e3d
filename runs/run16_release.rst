======================================
Run 16: release 1.2 from a fresh clone
======================================

The release run took a fresh clone of the project (``git clone`` of the
main branch at commit 076058f, run 14's flow) with an empty ``build/``, a
link to a new folder under /var/cache, and built it in one session on this
15-core machine:

#. ``make flow-eco``: the platform, synthesis, floorplan, placement, clock
   tree, global and detailed route and the routed ECO, at the committed
   thread counts, from 22:59 to 01:48.
#. ``git pull --ff-only`` to commit a3f36fa, the release candidate. The
   commits between change the second repair round (``eco_fix.tcl``,
   c90bf33), the committed views (e804860) and records, and no input of the
   stages up to the ECO, so their content keys did not change and make
   kept them.
#. ``make signoff SIGNOFF_ARGS='--record -j 12'``: the second repair round,
   the final stage, the views, the whole sign-off run with ``--record``,
   the manifest and ``make checks``.
#. The record (``runs/signoff.csv``) committed in the clone, then
   ``signoff run signoff/coquina_bse.toml --release -j 12`` on the same
   build, into a folder of its own, with ``make check-views`` beside it.

The clone sits beside a link to the limits' lock, so that its lock check
runs (in release 1.1's clone it was not applicable).

Stage times
===========

.. list-table:: Run 16's stages (end times from the stage stamps, one session)
   :header-rows: 1

   * - Stage
     - Ended
     - Time (min)
   * - platform and synthesis
     - 23:02
     - 2.7
   * - floorplan
     - 23:07
     - 5.1
   * - placement
     - 23:19
     - 12.4
   * - clock tree, scan re-stitch and hold repair
     - 23:26
     - 6.7
   * - global route
     - 23:41
     - 14.8
   * - detailed route and fill (eight passes, 0 markers)
     - 01:02
     - 80.9
   * - routed ECO (extraction 1 min, repair 3.4 min, route in three
       sessions of 10.0, 14.6 and 17.4 min)
     - 01:48
     - 46.2
   * - second repair round
     - 02:11
     - 23.4
   * - final stage
     - 02:17
     - 6.2
   * - views (six OpenSTA and OpenROAD sessions)
     - 02:33
     - 15.5
   * - sign-off run, ``--record``
     - 03:20
     - 47.2
   * - ``make checks``
     - 03:23
     - 2.7
   * - sign-off run, ``--release``
     - 04:01
     - 38.0

The flow to GDS took 3 h 18 min, and the whole release 5 h 2 min (22:59 to 04:01). Both ECO
routes stopped on the same pins as run 14's (``DRT-1231`` on
``u_snap_buffer.g_order[401].instrument_q[1]/SE`` and
``u_lane1.u_pipe.g_window[1].record_q[35]/SI``) and went on in a new session
each, as the stage provides.

Repeatability
=============

The clone repeated runs 14 and 15 exactly: the routed ECO's report equals
run 14's and the second round's report run 15's line for line, and the
final DEF (without its date line), the final and LVS netlists and the
extracted SPEF (without its date) equal run 15's. The views that the
clone built are byte-identical to the committed ``views/`` (LEF, three
Liberty models, ``func`` and ``shift`` SDC). The GDS first differs
from run 15's at byte 16, in its header's date; the final databases'
checksums differ as well, and what differs in them was not traced.

Sign-off
========

``make signoff SIGNOFF_ARGS='--record -j 12'`` in the clone (signoff 1.6d),
from 02:33 to 03:20, then ``make checks``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  clocks       16 of 16 items passed, 1922 s
   PASS  power        4 of 4 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 2826 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_update_rate_mups=600 bench_snapshot_latency_cycles=377 synth_cells=48417 die_area_um2=71442 core_area_um2=69011 cell_area_um2=10681 wire_length_um=6.5937e+05 power_mw=142.77 period_ns=1.111 setup_slack_ns=0.015208 hold_slack_ns=0.010145 timed_endpoints=62836 exceptions=12 excepted_endpoints=238 max_delays_ns=11.111
   SIGNOFF PASS coquina_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   chain 11: 59 flops, 1273 bits checked, 0 wrong
   SCAN_SHIFT PASS
   checks: 6 passed, 0 failed

The record (``runs/signoff.csv``) was committed in the clone (1a8cd4e),
and ``signoff run signoff/coquina_bse.toml --release -j 12 --out
build/signoff/coquina_bse_release`` ran on the same build, from 03:23 to
04:01, with ``make check-views`` beside it:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coquina_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   check_views: 23 passed, 0 failed

``make check-views`` passed 23 of 23 checks, among them each Liberty model
against flat timing at SS, TT and FF (every arc within 0.00 ps), and its
nine self-tests, each on a corrupted copy of a view, failed as they must.
The views were not copied out of the clone's ``build/``.

.. list-table:: Sign-off figures, release 1.1 (run 12) against release 1.2 (run 16)
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 16
   * - setup, ``func``, SS / TT / FF (ps)
     - +15.7 / +187.1 / +283.8
     - +15.2 / +204.7 / +292.4
   * - hold, ``func``, SS / TT / FF (ps)
     - +20.3 / +16.2 / +6.7
     - +31.2 / +23.1 / +10.1
   * - port registers from the mean, SS / TT / FF (ps, limit 55.6)
     - 54.0 at SS
     - 51.1 / 46.0 / 43.5
   * - clock-pin slew at TT (ps, limit 60)
     - 49.8
     - 47.7
   * - data slew, worst, SS (ps, limit 320)
     - 300.3
     - 315.8 (``place8742/A``)
   * - standard cells, cell area (um2)
     - 59,194, 10,761
     - 57,668, 10,681
   * - wire length (um)
     - 678,193
     - 659,368
   * - IR drop, VDD / VSS
     - 1.11% / 1.14%
     - 1.11% / 1.14%
   * - power at TT, workload (mW)
     - 142.79
     - 142.77

The worst data slew is 4.2 ps inside its limit at SS (release 1.1: 19.7
ps); it is on the input of a placement buffer and was not repaired further.

Power and hold cells
====================

``flow/scripts/power_groups.py`` on run 16's final database and the record
run's table of instances (the same command as in the power baseline):

::

   group                        cells  internal switching   leakage     total
   clock network                 3873     4.651     2.849     0.041     7.542
   registers                    14531     3.939     0.309     0.041     4.289
   combinational logic          33493     1.407     3.403     0.033     4.844
   hold cells                    5771     0.124     0.291     0.002     0.417
   macros                          24    58.288     0.296     3.094    61.678
   sign-off total                                                     142.770
   clock network        all                         3873   1386.49     7.542
   hold cells all 5771, 588.64 um2, 1.540 uW leakage, 0.417 mW
     10.0% of 57668 standard cells, 5.5% of their 10681.4 um2, 1.3% of their leakage

Against release 1.1 (power baseline): hold cells 7,949 to 5,771, their
area 810.3 to 588.6 um2 and their power 0.436 to 0.417 mW; the clock
network 7.499 to 7.542 mW (646 lockup latches now count as registers,
the copy path's gates hang higher, three new leaves); total 142.786 to
142.770 mW. The leakage of the standard cells (0.117 mW) was not worth a
threshold swap and was not recovered.
