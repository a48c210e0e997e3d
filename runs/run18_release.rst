================================================
Run 18: release 1.3 from a fresh clone
================================================

The release run of 1.3 took a fresh clone of the project with an empty
``build/`` (a link to a new folder under /var/cache, as the developers'
notes give) on this 15-core machine, beside run 17 in the development
build:

#. ``git clone`` of the main branch at commit 68a6a48 (release 1.2) and
   ``make flow-final``, from 04:50 to 08:55: the base to GDS, with the
   base's scripts, which release 1.3 does not change.
#. ``git pull --ff-only`` to commit e597d2c, whose ECO stages are those of
   run 17 (commit 0b3367f), and then, side by side, ``make -j1 signoff-base
   SIGNOFF_ARGS='--release -j 6'`` (the base's views with four threads a
   session, its ``--release`` sign-off run, ``make checks`` and ``make
   check-views``) and ``make eco1-final`` (the ECO's synthesis, the
   registers that differ, the apply with four threads, the route with
   eight, the final stage with four).
#. Once the ECO's final stage stood, ``git pull --ff-only`` to commit
   398c4f5, which adds only records and documents (run 17's record
   of the ECO configuration in ``runs/signoff.csv`` among them), and ``make
   -j1 signoff-eco1 SIGNOFF_ARGS='--release -j 6'`` (the ECO's views, its
   ``--release`` sign-off run, ``make eco1-checks`` and ``make
   eco1-check-views``) beside the base's sign-off run.

These are the two halves of ``make signoff``, which runs them side by side
once the base's final stage stands. They were started by hand so that the
ECO's half could wait for its record to be committed. The clone sits
beside a link to the limits' lock, so that its lock check runs.

Stage times
===========

.. list-table:: Run 18's stages (end times from the stage stamps)
   :header-rows: 1

   * - Stage
     - Ended
     - Time (min)
   * - platform and synthesis
     - 04:52
     - 2.6
   * - floorplan
     - 04:57
     - 4.8
   * - placement
     - 05:05
     - 7.7
   * - clock tree, scan re-stitch and hold repair
     - 05:11
     - 6.4
   * - global route
     - 05:28
     - 16.7
   * - detailed route and fill
     - 07:03
     - 94.7
   * - routed ECO of the base (route in four sessions)
     - 08:25
     - 82.7
   * - second repair round
     - 08:49
     - 23.7
   * - final stage and GDS
     - 08:55
     - 6.3
   * - ECO: synthesis of the patched RTL
     - 08:58
     - 2.7
   * - ECO: registers that differ and the patch
     - 09:02
     - 3.8
   * - ECO: apply
     - 09:02
     - 0.7
   * - ECO: route (one session, 0 markers)
     - 09:28
     - 25.3
   * - ECO: extraction, timing, fill, final stage and GDS
     - 09:36
     - 8.5

The base took 4 h 5 min to GDS against run 16's 3 h 18 min. Run 17 and its
sign-off run shared the machine for most of it, and the base's routed ECO
needed four routing sessions where run 16's needed three.

The base is not run 16's
========================

The base's stages read the same inputs as run 16's (the same content keys),
but the results part at the tree stage. Its database holds the same cells,
places and nets as run 15's, but 24 of the buffers that the tree stage's
repair added (``wire11530`` to ``wire11551`` and two ``load_slew``
buffers) were created in another order: the DEF of ``4_cts.odb`` differs
only in the order of those instances in the supply nets' lists. The
detailed router then routed differently, the base's ECO route stopped three
times with DRT-1231 (on ``record_q[250]``'s scan input in the lane pipe,
``result_record_q[250]``'s scan enable and a copy-queue entry's scan
enable) where run 16's stopped twice, and the final DEF is not run 16's.
The thread counts were those of run 16, and the machine was shared with
run 17 and its sign-off run. A third run of the tree stage alone, on run
15's placement and with the release run's sign-off on the machine, gave a
third order of the same 24 buffers (the DEF of its ``4_cts.odb`` differs
from run 15's and from run 18's in those supply-net lists only), so the
order does not repeat from run to run here. Which difference in the tree
stage's database changed the detailed route was not traced. So release 1.2's figures are shown within
the record of run 16 by the ``--release`` run, not equal to it. The ECO,
on this base, removed the same 168 gates and added the same 193 cells as
run 17, and its route needed one session.

Sign-off
========

The base's ``--release`` run (signoff 1.6d, six jobs) ended in SIGNOFF FAIL
with 29 checks passed, its record comparison 17 of 17 among them, and one
failed: rebuilt. The views built from this base differ from the committed
ones, which are run 15's (the same as run 16's), by more than the check
allows:

::

   FAIL  rebuilt      1 of 6 items passed, 1 s
           fail views/coquina_bse_SS.lib: 314 entries differ from build/views/lib/coquina_bse_SS.lib:
             coquina_bse/clk/capacitance (18.8046 against 18.2675),
             coquina_bse/reg_req/timing/rise_constraint/values (-79.42928 against -82.49947), ...
           fail views/coquina_bse.func.sdc: differs from build/views/sdc/coquina_bse.func.sdc
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL coquina_bse (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Its figures against run 16's: setup +15.4 / +203.9 / +293.7 ps at SS / TT /
FF (+15.2 / +204.7 / +292.4), hold +29.4 / +23.0 / +11.1 ps (+31.2 / +23.1 /
+10.1), port registers 51.1 ps from the mean at SS (51.1), clock-pin slew
49.6 ps at TT (47.7), data slew 314.9 ps at SS on ``place9835/A`` (315.8),
power 142.77 mW (142.77), IR drop 1.14% (1.14%), wire 659,271 um (659,368).
``make signoff-base`` stops at the failed run, so ``make checks`` and
``make check-views`` were started by hand on the same build after it: 6 of
6 and 23 of 23 (its self-tests fail on corrupted views, as they must).

The ECO's ``--release`` run, started beside it, failed the same check at
once for the same cause (``views/eco1`` are run 17's, built on run 15's
base): the ``clk`` pin's capacitance is 18.81 fF in the committed Liberty
model and 18.28 fF in the one built here. Its ECO stage on this base kept
the changed paths at +460.9 ps of setup (WC) and +26.0 ps of hold (BC), with
the block at +15.4 and +11.1 ps. The rest of that run had not ended when
this record was written.

Neither level is released by this run. The rebuilt check did what it is
for: it found that a fresh build does not reproduce the committed views.
Runs 15 and 16 gave the same database, and run 18, with the same inputs and
thread counts, did not. The next release run is to be made with nothing
else on the machine, to see whether the order then repeats; if it still
departs, the tree stage's order is a fault of the frozen flow, to be fixed
in a release of its own.
