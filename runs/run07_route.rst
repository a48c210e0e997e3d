=============================================
Run 7: global route without hold repair
=============================================

Run 7 takes run 6's clock tree database to global and detailed routing. Its
first two attempts at global route were stopped in hold repair. The stock
step and then ``post_grt.tcl`` with ``-max_iterations 1000`` and later with
``-max_buffer_percent 3`` all went the same way: the hold TNS fell from
-4.2 ns to -0.58 ns within about 560 endpoint repairs and about 1,800
buffers, and then the loop went on adding buffers without moving it:

::

   [INFO RSZ-0046] Found 1822 endpoints with hold violations.
         560 |       0 |    1727 |            0 |    +0.4% | -60.863 | -578.850 | u_snap_ctrl.latency_q[21]$_SDFF_PP0_/SI
         680 |       0 |    2009 |            0 |    +0.5% | -60.863 | -578.850 | u_snap_ctrl.latency_q[21]$_SDFF_PP0_/SI

Neither limit ended the loop, which had passed 1,100 iterations in the
first attempt. The worst endpoint is a scan input fed from a flop below a
clock gate in the snapshot strip, and its capturing flop hangs from the
slow branch named in the run 6 record. The run therefore goes on with setup
repair only at global route, so that the routed database and the whole
sign-off run show the hold misses that remain, for an ECO on the routed
database.

With setup repair alone, global route ended clean (both corners, global-route
parasitics):

::

   [INFO GRT-0018] Total wirelength: 811562 um
   [INFO ANT-0001] Found 0 pin violations.
   worst slack max 9.77
   worst slack min -63.67
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, after the tree
     - Run 7, global route
   * - Setup WNS, TNS
     - 0 after repair, 0
     - +9.8 ps, 0
   * - Hold WNS
     - +15 ps margin met (placement parasitics)
     - -63.7 ps (global-route parasitics, no repair)
   * - Overflow, M2 to M7
     - not run
     - 0 of 5.57 M resources, 21.3% used
   * - Antenna violations
     - not run
     - 0 nets, 0 pins

Detailed routing runs on twelve pinned threads. Its first pass left 27,485
markers, most of them on M2 and M3 (end-of-line keep-out 6,504 on M2,
shorts 2,038 on M2, corner spacing 2,488 on M3), with 683,136 um of wire
and 748,338 vias:

::

   [INFO DRT-0199]   Number of violations = 27485.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2038     93    748     12    251     13    110      9    126      0      0
   eolKeepOut           0   6504      0    840      0    424      0     48      0     27      0      0
   [INFO DRT-0267] cpu time = 03:36:06, elapsed time = 00:21:30, memory = 11497.26 (MB), peak = 12196.15 (MB)

The second pass brought them to 4,870, still mostly on M2 and M3 (end-of-line
keep-out 1,386 on M2, spacing 557 and corner spacing 546 on M3):

::

   [INFO DRT-0199]   Number of violations = 4870.
   [INFO DRT-0267] cpu time = 03:54:52, elapsed time = 00:23:12, memory = 12324.59 (MB), peak = 13159.39 (MB)

Where the markers lie was not read (the router writes its report every fifth
pass), and the run had not converged when this record was written. Not run:
the final report, GDS, the own checks on the final database and the whole
sign-off run.
