================================================
Run 19: release 1.3 from a fresh clone, alone
================================================

Run 18's base did not repeat run 16's database. This record gives the cause,
found in the tree stage's own script, and the second release run of 1.3,
made with nothing else on the machine until the base's final stage.

Why run 18's tree stage gave another database
=============================================

The tree stage's script ``flow/scripts/scan_restitch.tcl`` stitches the scan
chains again in the tree's order and then removes the buffers that fed only
the first stitch's links:

::

   # buffers that fed only scan inputs of the old order now drive nothing
   ...
   foreach net [lsort -unique $old_nets] {

``old_nets`` holds OpenROAD object handles. A handle's text is the object's
memory address, its bytes in memory order, so ``lsort`` orders the nets by
where they lie in memory, which is not the same from run to run:

::

   HANDLE _00000_ -> _a077685a5e550000_p_odb__dbNet id 1
   HANDLE _00001_ -> _2078685a5e550000_p_odb__dbNet id 2
   HANDLE _00002_ -> _a078685a5e550000_p_odb__dbNet id 3

Each removed buffer frees its database id, and ``repair_design``, which the
script runs right after, gives its new buffers those free ids, so the order
of removal decides which buffer gets which id. The cells, their places and
their nets are the same; only the ids differ. The ids of the same buffers
in three tree-stage databases (``4_cts.odb``) made from the same placement
(the first entries of each list, read from the databases):

::

   run 15          load_slew11549:65 wire11550:67 wire11547:68 wire11540:70 wire11534:71 ...
   run 18          wire11538:65 wire11539:67 wire11536:68 load_slew11552:70 wire11546:71 ...
   third run       wire11541:65 wire11542:67 wire11539:68 wire11532:70 load_slew11549:71 ...

``global_connect`` visits instances in id order, which is why the supply
nets' lists in the DEF were the only lines that differed (the DEF writes
its components sorted by name). The later stages read the instances in id
order as well: in run 18 the global route's database already differed, and
the detailed route and everything after it followed. Which step of the
global route first depends on the order was not traced.

Where the nets lie in memory depends on the allocations before them, and
with eight threads sharing the allocator it can depend on their timing.
That is the likely reason why the order held on an idle machine and not
beside other runs; it was not traced further. On an idle machine the stage
has repeated: the tree stage alone on
run 15's placement in the development build (6 min, eight threads, nothing
else running) wrote a ``4_cts.odb`` byte for byte equal to run 15's, and run
16, in its own clone, ended in run 15's final DEF, netlists and SPEF. With
run 17 and its sign-off run on the machine, run 18 and the third run gave
two other orders.

The script is one of release 1.2's frozen flow scripts, which must rebuild
release 1.2's database unchanged. Sorting the nets by name would take
memory out of this order, but would change the database, so that change
was not made or tried; it is left for a release that may change the base's
databases, which would then also show whether other orders of this kind
remain. Until then a
release run keeps the machine to itself until the base's tree stage has
ended, and a new check compares each stage's database with release 1.2's
(next section).

The rebuild check
=================

OpenROAD writes a database byte for byte the same when a stage repeats, in
any checkout folder (run 18's clone, in another folder, had run 15's
``3_place.odb``). ``tests/check_rebuild.sh`` compares the SHA-256 of each
stage's database with a list written from the release's build, and names
the first stage that differs:

- ``flow/rebuild_release12.sha256``: release 1.2's stages from synthesis
  (``1_synth.odb``; the netlist ``1_2_yosys.v`` names the checkout folder in
  its ``src`` attributes) to the final database, DEF, netlist and SPEF
  (without its date line) and the chain file, written from the development
  build (run 15's, whose final DEF, netlists and SPEF run 16 equalled);
- ``eco/rebuild_release13_eco1.sha256``: the ECO's synthesis, start, patched
  and routed databases and its final database, DEF, netlist and SPEF, from
  run 17.

``make check-rebuild-base`` and ``make check-rebuild-eco1`` run it, and each
half of ``make signoff`` ends with it. Each first runs the check on a copy of
its list with one hash changed, which must fail. On run 18's build it
fails, as it must, and names the tree stage:

::

   check_rebuild: rebuild_release12.sha256: 5 equal, 9 differ, 0 missing, first that differs: flow/results/asap7/coquina_bse/base/4_cts.odb
   check_rebuild: rebuild_release13_eco1.sha256: 1 equal, 7 differ, 0 missing, first that differs: eco1/flow/results/asap7/coquina_bse/eco1/eco1_0_start.odb

The release run
===============

#. ``git clone`` of the main branch at commit 3e14ccb into a new folder
   under /var/cache with ``build/`` linked to an empty folder, and ``make
   flow-final`` from 11:31 to 14:25: the base to GDS, with release 1.2's
   scripts and settings (eight threads a stage, twelve for the detailed
   routes). Nothing else ran on the machine until the tree stage had ended
   (11:51). From 11:52 to 12:46, beside the global and the detailed route,
   a test of the CI script ran in another clone on three of the fifteen
   cores (12 to 14, ``nice 19``); the fingerprint reads of the stages as
   they ended took seconds each.
#. ``git pull --ff-only`` to commit ba9a28c, the release candidate, which
   changes no input of a base or ECO stage (the pending list, the rebuild
   check, the developers' notes), then ``make check-rebuild-base`` and
   ``make signoff SIGNOFF_ARGS='--release -j 6'`` from 14:25. Make kept
   every base stage by its content key and ran the two halves side by
   side: the base's views (four threads a session), its ``--release`` run
   (six jobs), ``make checks``, ``make check-views`` and ``make
   check-rebuild-base``; beside them the ECO's stages (four threads, eight
   for the route), its views, its ``--release`` run (six jobs), ``make
   eco1-checks``, ``make eco1-check-views`` and ``make check-rebuild-eco1``.
   At most fourteen threads ran at once (the ECO's route beside the base's
   sign-off run).

.. list-table:: Run 19's stages (end times from the logs)
   :header-rows: 1

   * - Stage
     - Ended
     - Time (min)
   * - platform and synthesis
     - 11:33
     - 2.2
   * - floorplan
     - 11:38
     - 4.7
   * - placement
     - 11:45
     - 7.2
   * - clock tree, scan re-stitch and hold repair
     - 11:51
     - 5.9
   * - global route
     - 12:04
     - 13.2
   * - detailed route and fill
     - 13:15
     - 70.4
   * - routed ECO of the base (route in three sessions)
     - 14:00
     - 45.0
   * - second repair round
     - 14:20
     - 20.2
   * - final stage and GDS
     - 14:25
     - 4.7
   * - ECO: synthesis of the patched RTL
     - 14:27
     - 1.8
   * - ECO: registers that differ and the patch
     - 14:30
     - 3.2
   * - ECO: apply
     - 14:31
     - 0.7
   * - ECO: route (two sessions, 0 markers)
     - 15:16
     - 45.4
   * - ECO: extraction, timing, fill, final stage and GDS
     - 15:25
     - 8.6
   * - base: views (nine sessions)
     - 14:41
     - 15.7
   * - base: ``--release`` run, ``make checks``, ``make check-views``, rebuild check
     - 15:52
     - 71
   * - ECO: views (nine sessions)
     - 15:40
     - 14.8
   * - ECO: ``--release`` run, ``make eco1-checks``, ``make eco1-check-views``, rebuild check
     - 17:02
     - 82

The base took 2 h 54 min to GDS (run 16: 3 h 18 min; run 18, beside run 17:
4 h 5 min). Its routed ECO stopped twice with DRT-1231, on a scan enable in
the snapshot buffer's order table and on a scan input in lane 1's pipe, and
routed in the third session, as run 16's did. The ECO's route stopped once
with DRT-1231 on ``u_reg_port.access_addr[0]``'s scan input, as run 17's
did, and its second session routed 295 nets to 0 markers in 21.8 min.

The base is release 1.2's, and the ECO run 17's
===============================================

``make check-rebuild-base``, right after the base's final stage, and again
at the end of its half of ``make signoff``:

::

   check_rebuild: self-test: a list with one changed hash fails, as it must
   check_rebuild: rebuild_release12.sha256: 14 equal, 0 differ, 0 missing

So every stage's database, the final DEF, netlist and SPEF are byte for byte
those of run 15's build, which run 16 equalled. ``make check-rebuild-eco1``:

::

   check_rebuild: self-test: a list with one changed hash fails, as it must
   check_rebuild: rebuild_release13_eco1.sha256: 8 equal, 0 differ, 0 missing

Sign-off
========

The base's ``--release`` run (signoff 1.6d, six jobs):

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  drc          3 of 3 items passed, 4010 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coquina_bse: 30 passed; not applicable: frozen, antenna, levels, faults

Its 15 figures that ``runs/signoff.csv`` records (run 16's ``--record``
run) are equal to the recorded values, and the others read as run 16's
record gives them, except one rounding: setup +15.2 / +204.6 / +292.4 ps at
SS / TT / FF (the TT figure is 0.204646 ns, which run 16's record gives as
+204.7; that figure is not in ``runs/signoff.csv``, so run 16's own digits
could not be compared), hold
+31.2 / +23.1 / +10.1 ps, port registers 51.1 ps from the mean at SS, clock-pin
slew 47.7 ps, data slew 315.8 ps at SS on ``place8742/A`` (limit 320),
capacitance 13.45 fF, power 142.77 mW at TT (7.54 the clock network), IR
drop 1.14%, wire 659,368 um, 57,668 standard cells. ``make checks`` passes
6 of 6 and ``make check-views`` 23 of 23 (its nine self-tests fail on
corrupted views, as they must).

The ECO's ``--release`` run (signoff 1.6d, six jobs):

::

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed, 3817 s
   PASS  drc          3 of 3 items passed, 4676 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coquina_bse_eco1: 31 passed; not applicable: antenna, levels, faults

Of its 96 figures, 95 equal those of run 17's ``--record`` run and the other
is the RTL simulation's run time (30.3 against 20.4 s): setup +15.2 / +204.6
/ +293.2 ps at SS / TT / FF, hold +30.4 / +23.1 / +10.4 ps, port registers
51.35 ps from the mean at SS, clock-pin slew 47.7 ps, data slew 315.8 ps at
SS on ``place8742/A`` (4.2 ps of margin), capacitance 13.45 fF, power
142.77 mW at TT (7.54 the clock network), IR drop 1.14%, 57,693 standard
cells, 193 added, 168 removed, 0 moved, 489 nets rerouted. ``make
eco1-checks`` passes 6 of 6 and ``make eco1-check-views`` 23 of 23.

``make signoff`` ended at 17:02 with both halves passing, 5 h 31 min after
the clone was made:

::

   SIGNOFF PASS coquina_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS coquina_bse_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.3 is signed off at commit ba9a28c, whose inputs of every stage
equal those of commit 3e14ccb, where the base was built. Not done in this
run: a tree stage with other runs on the machine after the fix of its
order (the fix waits for a release that may change the base), and a CI run
of the new CI script in CI itself (its test ran on three cores here, 10
steps passed in 3,221 s).
