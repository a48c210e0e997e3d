=========================================================================
Run 8: live-book macro gaps and scan port buffers (trial to global route)
=========================================================================

Run 8 takes the two floorplan and placement fixes that run 7's sign-off run
called for, on the frozen RTL and run 7's synthesized netlist:

- ``macros.tcl``: the four levels of each live-book column are set 1.08 um
  apart, and levels 1 and 3 are mirrored about the x axis (R0 becomes MX, MY
  becomes R180). Run 7 abutted them, and each of the 12 joints left one M4
  spacing marker (``rd_out[0]`` lies 48 nm above a macro's lower edge). A
  mirrored macro has its pins on M4 tracks at an odd multiple of 1.08 um,
  which is also on the row grid, so every macro stays on both grids. The
  columns now span 89.64 um; lane 0's reaches the core's top edge.
- ``scan_stitch.tcl``: a BUFx2 beside each of the 24 scan ports, since the
  flow's port buffering comes before the stitch and left the scan ports out
  (run 7: 8 of them met logic directly). A first version moved the input
  port to a new net, and the netlist writer then named the buffer's output
  net after the port, which Verilator refused; the port now keeps its net
  and its loads move.
- ``check_floorplan.py`` accepts MX and R180 for macros as well.

The trial ran in a work folder of its own from run 7's synthesized netlist,
through global route, at six threads (the committed flow uses eight, so a
rebuild does not repeat its figures exactly). Not run: detailed route,
final stage, sign-off.

Floorplan (all 16 book macros on the site and row grids, 1.08 um gaps):

::

   u_lane1.g_macro[0]  MY   24.138  4.32 - 25.92
   u_lane1.g_macro[1]  R180 24.138 27.00 - 48.60
   u_lane1.g_macro[2]  MY   24.138 49.68 - 71.28
   u_lane1.g_macro[3]  R180 24.138 72.36 - 93.96
   ...
   u_lane0.g_macro[7]  MX   80.892 165.24 - 186.84
   start utilization 51.8% of 47577 um2
   floorplan: 0 failures

All 24 scan ports drive or are driven by their own buffer in the placed
database, and the shift simulation passes on it (``tests/scan_shift``):

::

   chain 0: 1257 flops, 1317 bits checked, 0 wrong
   ...
   chain 11: 59 flops, 1317 bits checked, 0 wrong
   SCAN_SHIFT PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8 trial
   * - Hold buffers after the tree
     - 11,749
     - 12,128 (5,458 endpoints under the margin)
   * - Global-route overflow
     - 0, 21.3% used
     - 0, 21.5% used
   * - Setup at global route (estimated)
     - WNS +9.8 ps, TNS 0
     - WNS -0.23 ps, TNS -0.23 ps
   * - Hold at global route (estimated, not repaired)
     - -63.7 ps
     - -88.3 ps
   * - Antenna faults at global route
     - 0
     - 0
   * - Wire length at global route
     - 811,562 um
     - 814,300 um

Global-route estimates read hold much worse than extraction on run 7
(after the ECO's insertion, -79.4 ps estimated against at least +12 ps
extracted), so the hold figure is judged only after routing. The hold ECO
stays off in this trial's flow.

Run 8 in the flow's own build folder
====================================

The committed flow then ran run 8 from the floorplan at its pinned thread
counts (eight, twelve for detailed route). Synthesis was not repeated (its key
was unchanged). Global route gave the trial's figures again (setup -0.23 ps,
hold -88.27 ps estimated, 0 overflow; 12,128 hold buffers after the tree).

Detailed route (1 h 22 min on 12 threads, 13.3 GB peak) reached 0 markers
in its ninth pass. The 12 markers at the macro joints are gone:

::

   pass:     0      1     2    3   4   5  6  7  8
   markers:  26960  4832  4058 379 80  10 2  2  0

The final stage then stopped in the flow's power check:

::

   [WARNING PSM-0039] Unconnected instance u_lane1.g_macro\[1\].u_sram.u_ram/VDD at location (32.498um, 37.800um).
   ... (8 macros: levels 1 and 3 of all four columns)
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause: the macro grid in ``pdn.tcl`` was defined for macros in R0 and MY
only, so the mirrored macros (MX and R180) got no M5 straps and their M4
supply rails stayed unconnected. Global route does not see this, and the
trial stopped there.

Fix (run 9): the macro grid takes all four orientations, and the floorplan
stage now runs ``check_power_grid`` on VDD and VSS right after the grid is
built, so that an unconnected macro stops the floorplan stage instead of the
final one. That check fails on run 8's floorplan database (the same 8 macros,
PSM-0069 on VDD) and passes on run 9's.
