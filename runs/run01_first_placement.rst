======================================
Run 1: first placement, FWD_DEPTH = 3
======================================

The first synthesis of the whole RTL gave 52,361 cells (47,935 without
buffers and ties), 14,887 flops and 551 clock gates, 7,773 um2 of cells
beside 17,014 um2 of macros. On the 378 x 189 um L the start utilization was
52.8% and the placed one 55.7%. Setup at the slow corner missed:

::

   detailed place report_wns
   wns max -212.40
   detailed place report_tns
   tns max -1875.17

All 19 failing endpoints were bits of one register, the drained-record
counter. Its event was formed from ``snap_ready`` within the cycle, so a port
arriving 450 ps into the cycle started a 32-bit carry chain (OR4 and OR5
cells from bit 0 to bit 29, 780 ps). Every other path met, the next worst
being the 32-bit epoch counter at +26 ps.

Fix: the register file registers every counter event before its counter, so
a counter counts one cycle after its event. The interface specification says
so.

The lane's window of three entries was found to use only two: the lane
pipeline model reaches the same states at depths 2 and 3, and the lane's own
runs never allocate a third entry. ``FWD_DEPTH`` was set to 2 (run 2).

The first power-grid script called pdngen itself, and the flow's step calls it
again after sourcing the script. The second pass over a built grid ran 41
minutes and reached 42 GB before it was stopped. The script now only defines
the grid, and every flow step runs under a 16 GB memory limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Cells at synthesis
     - 52,361
     - 48,441
   * - Flops
     - 14,887
     - 13,885
   * - Placed WNS (ps)
     - -212.4
     - 0.0
   * - Placed TNS (ps)
     - -1,875
     - 0
