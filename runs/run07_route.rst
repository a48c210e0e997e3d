=========================================================
Run 7: global route without hold repair, route and GDS
=========================================================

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

Later passes brought the count down quickly, and from the ninth pass on 12
markers remained through all 64 passes (1 h 53 min on twelve threads, peak
12.9 GB; 680,815 um of wire and 727,086 vias):

::

   passes 0-8:  27485  4870  3858  281  62  25  15  15  12
   violation type: Metal Spacing
     srcs: inst:u_lane1.g_macro\[1\].u_sram.u_ram net:u_lane1.g_macro\[2\].u_sram.read_data\[0\]
     bbox = (40.8340, 49.6800) - (40.8580, 49.7280) on Layer M4

All 12 lie where two live-book macros abut, one at each of the 12 joints of
the four columns: the lowest signal pin of the upper macro (``rd_out[0]``,
M4, 48 nm above its lower edge) is nearer to the M4 obstruction of the macro
below than the spacing rule allows. No routing pass can move either shape.
The cause is in the floorplan (``macros.tcl`` abuts the four levels of a
column), not in the router.

Hold ECO on the routed database
===============================

``flow/scripts/eco_hold.tcl`` extracts the routed database (OpenRCX with the
platform's rules, both corners annotated), then puts one delay cell (HB1 to
HB4, the smallest that covers the need and that setup allows) in front of
each endpoint under a 12 ps hold margin, in passes, and legalizes the new
cells with every other instance locked. With extracted parasitics the routed
database had setup WNS +19.8 ps (WC) and hold WNS -46.1 ps (WC) and -57.6 ps
(BC, TNS -6.0 ns), the same worst figures that sign-off reported for SS and
FF. The insertion went as planned:

::

   pass 1: 852 delay cells put in front of 852 endpoints under 12 ps
   pass 2: 204 delay cells put in front of 204 endpoints under 12 ps
   pass 3: 9 delay cells put in front of 9 endpoints under 12 ps
   pass 4: 0 delay cells put in front of 0 endpoints under 12 ps
   delay cells inserted: 1065, max displacement 5.2 um, nets to reroute: 1903

The routing of the ECO failed twice. In one session with the extraction, the
detailed router passed the flow's 16 GB ceiling ("out of memory"); in a
session of its own (``eco_route.tcl``), with the touched nets' wires removed
and the rest kept, the router routed every net again from its guides and
counted 998,551 markers at 30% of its first pass, and was stopped. The ECO
stage is therefore off (``FLOW_ECO_ENABLE`` = 0 in ``flow/flow.mk``), and
the final stage takes the routed database as it is. ``eco_route.tcl`` now
removes every signal wire and keeps the guides, so that the router starts
clean; that version has not been run.

Final stage and sign-off
========================

The stock final report stopped on the L's system-reserved obstructions over
the notch (ODB-1111 in ``deleteRoutingObstructions``); ``pre_final.tcl``
keeps those, and the final stage then wrote ``6_final.odb`` and the GDS. The
flow's own IR report gave 1.37% on VDD and 1.27% on VSS; sign-off's gave 1.51% and 1.52%.

The project's own checks all passed on the final database (``make checks``):
SLVT share 0.4% of 62,800 cells (254 SLVT); top metal M7 in the GDS
(23,815,939 shapes on 40 layers); straps 14.4% of the M6 and 11.7% of the M7
track length; the shift simulation through all twelve chains of the final
netlist (1,317 bits each, 0 wrong); the four-state reset check; the
floorplan check (start utilization 51.8% of 47,577 um2).

The whole sign-off run (``signoff run signoff/coquina_bse.toml``, signoff
1.6d, twelve jobs, 40 minutes) failed with 23 checks passed:

::

   SIGNOFF FAIL coquina_bse (not signed off): 23 passed; failed: structure, routing, slack, clocks, electrical, record
   fail hold/func/FF: -0.057614 ns, u_snap_buffer.g_slice[1].write_data_q[65]$_DFF_P_/QN to u_snap_ctrl.latency_q[21]$_SDFF_PP0_/SI; 351 of 30586 endpoints miss, by 5.997 ns in all
   fail hold/func/TT: -0.050665 ns; 226 of 30586 endpoints miss, by 2.21 ns in all
   fail hold/func/SS: -0.046053 ns; 20 of 30586 endpoints miss, by 0.1985 ns in all
   fail rules/Metal_Spacing/M4: 12 (the macro joints above)
   fail port_skew/func/SS/clk: 0.05604 ns (at most 0.05555), u_snap_ctrl.epoch_count[19]$_SDFFE_PN0P_/CLK at 0.3769, mean 0.4329; 1 of 571 port registers over
   fail slew/func/TT (clock pins): 74.777 ps (at most 60), u_copy_arb.g_queue[1].entry1_q[258]$_DFF_P_/CLK; 6 of 13885 pins over
   fail slew/func/SS: 7 pins over; worst u_snap_buffer.g_slice[0].write_data_q[90]$_DFF_P_/D 0.3418 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[7], scan_in[8], scan_out[11], scan_out[1], scan_out[2] and 3 more
   fail constant_output: snap_header[12] to [15]; fail unread_input: 130 inputs
   error record: runs/signoff.csv has no row for coquina_bse
   figures: power_mw=143.08 setup_slack_ns=0.025812 hold_slack_ns=-0.057614 wire_length_um=6.8082e+05 timed_endpoints=61544

With the ``[[allow]]`` entries in place, a second whole run with
``--record`` (38 minutes) passed structure and wrote ``runs/signoff.csv``;
every other result and figure was the same:

::

   SIGNOFF FAIL coquina_bse (not signed off): 24 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met in both modes at all three corners (WNS +25.8 ps in ``func`` at
SS, +200.3 at TT, +265.5 at FF). The hold misses are the ones the ECO was to
mend. The constant outputs and unread inputs are the interface's reserved
bits (zero header bits 15:12, ignored update bits 31:13 and 127:96, and
``reg_wdata`` bits above ``CTRL``'s four), now listed under ``[[allow]]`` with
their reasons (second run above). The scan ports were left out of the
flow's port buffering.

Next run
========

- Macro columns: levels 1.08 um apart, with levels 1 and 3 mirrored about
  the x axis so that their pins stay on M4 tracks and their edges on the row
  grid (a floorplan trial placed all 16 on the grids).
- Scan ports: a buffer beside each, put in by the scan stitch.
- Hold: the ECO's routing session with every signal wire removed, or a tree
  whose branch buffers over the snapshot strip stay near their loads.
- Clock: 512 order-row gates each drive a three-buffer tree of BUFx24 for
  8 to 15 flops (2,600 BUFx24 in all, 86% cell density in the row strip);
  smaller clock buffers or none below those gates.
