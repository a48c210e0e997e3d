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
