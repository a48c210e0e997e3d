=====================================================================
Run 23: release 2.0 from synthesis, with the register port's mend
=====================================================================

Run 23 lays release 2.0 out from synthesis in two builds side by side at
seven threads a stage: the development build (``/work/main``) and the
release build (a fresh clone of commit 3edcdf0 with an empty ``build/``),
both started at 11:05 on an empty machine. Its inputs differ from run 22's
in four places:

- RTL (commit a25ef1a): the register port's request fields and its response
  register have no reset (specification, section Register port).
- The global route stage runs on one thread (``flow/scripts/pre_grt.tcl``).
- The routed ECO reconnects the clock trunk nets that get the double-width
  rule after its repairs, so that the repairs see their extracted wires
  (commit 3edcdf0).
- Locked limits with ``cells = 47000``.

The register port's mend
========================

The register reset cleared the request fields in the edge that cleared the
request level. The ``clk`` side's two-flop copy of that level still shows
it high for up to two further ``clk`` edges, so a main reset whose release
reached the ``clk`` side's registers in that window let the ``clk`` side
make an access from the cleared fields: a read of 0x000 in zero-delay
simulation, any mix of old and cleared bits in silicon. The response
register was cleared by the main reset while the ``reg_clk`` side could still
capture it (its capture is discarded, but the register reset's rule is the
same). Both now have no reset.

The bench case (``tb/register_reset_test.svh``, ``register_reset_as_main_leaves``)
takes a write of a random nonzero value to ``CTRL``, starts the main reset as
the request is raised, lets the register reset's first edge fall 30 ns later,
and releases the main reset 0.2 to 4.6 ns (in 100 ps steps) before that edge.
Where the ``clk`` side's copy of the request level was sampled high one edge
before the main reset's release reached its registers, the ``clk`` side
serves the request at its first edge out of reset, so ``CTRL`` must then
hold the written value. Verilator, ``+test=regreset +seed=12``:

::

   RTL before a25ef1a:  20 errors, e.g.
     CTRL 00000000 after a write of c that the clk side saw at its first edge out of reset
       (register reset -989 ps after the main domain's exit edge)
   a25ef1a:             BENCH PASS
   both: register reset as the main domain leaves reset: 40 writes the clk side saw,
         5 it could not, 0 within 50 ps of an edge

The sign-off run's function checks on a25ef1a with the case (``--only
lock,design,bench,coverage,mutants``): bench 16 of 16, coverage 3 of 3,
mutants 2 of 2 (the known survivor, an inverted clock on one order-table row
gate).

Synthesis
=========

Yosys's report: 48,402 cells and 24,153.6 um2 (run 20: 48,668 and
24,158.2). Sign-off's size check against the locked limits (``--only size``):

::

   PASS  size         2 of 2 items passed, 21 s
   figures: synth_cells=48378

The ceiling is 1.5 times the planned 47,000 cells, 70,500.

The two builds
==============

.. list-table:: Run 23's stages (end times from the databases)
   :header-rows: 1

   * - Stage
     - Development build
     - Release build
     - Databases
   * - synthesis
     - 11:07
     - 11:07
     - ``1_synth.odb`` equal (``b3f7e28d``)
   * - floorplan
     - 11:10
     - 11:10
     - ``2_floorplan.odb`` equal (``25babcfa``)
   * - placement
     - 11:18
     - 11:19
     - ``3_place.odb`` equal (``b690d6da``)
   * - clock tree
     - 11:24
     - 11:24
     - ``4_1_cts_tree.odb`` equal (``d6077948``), ``4_cts.odb`` equal (``b10510b6``)
   * - global route (one thread)
     - 12:08
     - 12:10
     - ``5_1_grt.odb`` equal (``bc9d12e3``)

   * - detailed route and fill (eight passes, 0 markers)
     - 13:30
     - 13:31
     - ``5_2_route.odb`` equal (``6ffd1861``), ``5_3_fillcell.odb`` equal (``a96fb86a``)

On one thread the global route stage took 44 minutes (run 20, seven
threads: 15 minutes), most of it in pin access. Its databases are equal in
the two builds, where run 22's differed in pin-access pattern indices.

The detailed route counted the same violations after each pass in both
builds (28,572, 4,928, 4,058, 363, 35, 1, 1, 0) and took 1 h 22 min.

The routed database
===================

Measured on ``5_3_fillcell.odb`` with the routed ECO's own extraction
(``5_4_eco.spef``, one set of rules for every corner), before any repair on
the routed database:

::

   check_slews: TT clock network input pins 4621, worst 146.7 ps
     clock TT  146.7 ps  buffer  wire11748/A (BUFx16f_ASAP7_75t_SL, net clknet_3_2_0_clk)
     clock TT  139.2 ps  buffer  clkbuf_2_3_0_u_copy_arb.g_queue\[1\].entry1_clk/A (BUFx24_ASAP7_75t_L, ...)
     clock TT  129.9 ps  gate    u_copy_arb.g_queue\[0\].u_entry0_gate.u_icg/CLK (ICGx1_ASAP7_75t_L, net delaynet_32_clk)
   check_slews: SS clock network input pins 4621, worst 149.0 ps
   check_slews: SS data input pins 144325, worst 352.8 ps   (on scan_en's net11554)
   check_slews: SS data pins over 304 ps: 68

   check_scan_en: SS clk before 2.892 ns ... at u_snap_buffer.g_order[150].u_row_gate.u_icg/SE
   check_scan_en: SS clk after 0.557 ns ... at u_lane1.u_pipe.result_record_q[5]$_DFF_P_/SE
   check_scan_en: SS reg_clk before 0.848 ns, after -0.347 ns
   check_scan_en: FF clk before 1.804 ns, after 0.396 ns; reg_clk before 0.528 ns, after -0.222 ns
   check_scan_en: endpoints clk gate 549, clk macro 24, clk se 13826, reg_clk se 59

The spare check and the worked case on the same database:

::

   spares: farthest register from a cluster centre 31.7 um (u_reg_port.reg_rdata\[17\]$_SDFFE_PN0P_; aim 30 um)
   spares: PASS 1206 spares in 34 clusters, 0 problems, farthest spare 1.63 um from its centre (limit 5 um) in 5_3_fillcell.odb
   spares self-test: PASS the check fails on the broken copy and names both faults
   spare_case: 75 of 75 gates on spares, farthest load 113.1 um (keep), 1897 um of driven nets by half perimeter

The data slews and the clock-network slews come before the two repair
rounds. The ``scan_en`` window comes from the new check
(``tests/check_scan_en.tcl``), which passes this database with the
integration notes' window of 3.2 ns before to 0.7 ns after an edge and
fails it with a window of zero.

The routed ECO with the double-width trunk rule
===============================================

The routed ECO (``5_4_eco.rpt``, equal in both builds) gave 19 trunk nets
over 70 ps at WC the rule (twice the width and spacing on M4 to M7), now
after the repairs:

::

   routed WC: setup WNS 23.3 TNS 0.0 ps, hold WNS -27.1 TNS -30.5 ps
   routed BC: setup WNS 300.9 TNS 0.0 ps, hold WNS -33.9 TNS -2067.6 ps
   clock trunk nets over 70 ps at WC: 19
   after hold repair WC: setup WNS 9.2 TNS 0.0 ps, hold WNS 37.0 TNS 0.0 ps
   after hold repair BC: setup WNS 300.9 TNS 0.0 ps, hold WNS 10.9 TNS 0.0 ps
   cells added 2157, resized 9
   nets to route again: 3807

Its route stopped four times on DRT-1231, on pins the ECO had not changed
(``D``, ``SI``, ``D`` and ``SE`` of registers in the snapshot buffer's order
table, the copy arbiter, lane 1's ingress and the snapshot control), after
0 to 8 passes each. Both builds were stopped in the fifth session, and
commit da78af9 lets a stage that starts again with the same key go on from
its list (up to twelve sessions). The fifth session, started again from the
four pins, left 252 markers after 20 passes, equal in both builds:

::

   249 violation type: Rect Only      (204 on M5, 42 on M4, 3 on M6)
     2 violation type: Lef58CutSpacingTable
     1 violation type: Corner Spacing

Every ``Rect Only`` marker lies on one of the 19 wide trunk nets, a 24 by 48
nm notch where a wide wire meets a via. The kit puts ``RECTONLY`` on M2 to
M7, and the router does not mend it on wires of twice the width. This is
also the likeliest cause of run 21's slow route (the rule on all 204 trunk
nets, 1,118 violations after eleven passes). With markers left, the ECO
turns to a full detailed route of every signal net, which cannot end
cleanly, so both builds were stopped at 15:31.

Run 24: trunk repeaters instead of the rule
===========================================

Commit 25eb73d gives each trunk net over ``ECO_TRUNK_SLEW`` (now 85 ps at
WC) a repeater (``BUFx16f_ASAP7_75t_L``) halfway to its far loads, which it
then drives, as the second round does for long data nets. A probe on run
23's routed database split the 13 nets over 85 ps; with placement estimates
on both sides (which read far above the extracted wires) the worst clock
pin went from 338.0 ps on ``clknet_3_2_0_clk`` to 159.1 ps on a net that the
extracted wires put under 85 ps. Both builds started the routed ECO again
from run 23's routed database at 15:33:

::

   clock trunk nets over 85 ps at WC: 13
   clock trunk net clknet_3_2_0_clk: worst load pin 149.0 ps at WC, 1 of 3 loads behind trunk_split_5, 182.6 um from the driver to the farthest
   ...
   after the trunk repeaters (their nets without wires) WC: setup WNS -13.5 TNS -13.5 ps, hold WNS -27.1 TNS -311.5 ps
   after hold repair WC: setup WNS 19.2 TNS 0.0 ps, hold WNS 36.7 TNS 0.0 ps
   after hold repair BC: setup WNS 260.3 TNS 0.0 ps, hold WNS 15.0 TNS 0.0 ps
   cells added 1544, resized 11
   nets to route again: 2814

The route stopped twice on DRT-1231 (``D`` of
``u_snap_buffer.g_order[273].instrument_q[7]``, which also stopped run 23's
first session, and ``SI`` of a lane-1 copy register) and routed the 2,816
nets to 0 markers in its third session (12.3 min), at 16:11 in both builds,
with equal lists, reports and databases (``5_4_eco_placed.odb``
``032a70b6``, ``5_4_eco.odb`` ``5365da26``).

On ``5_4_eco.odb`` with the second round's extraction (``5_5_eco_fix.spef``):

::

   check_slews: TT clock network input pins 4634, worst 82.8 ps
     clock TT   82.8 ps  buffer  wire11748/A (BUFx16f_ASAP7_75t_SL, net trunk_split_net_517093)
     clock TT   79.6 ps  buffer  clkbuf_leaf_24_u_lane1.u_pipe.result_clk/A (BUFx24_ASAP7_75t_L, ...)
     clock TT   77.8 ps  buffer  clkbuf_leaf_14_clk_regs/A (BUFx24_ASAP7_75t_L, net clknet_3_0_0_clk_regs)
   check_slews: TT clock network pins over 100 ps: 0
   check_slews: SS clock network input pins 4634, worst 86.1 ps
   check_slews: SS data input pins 145856, worst 319.6 ps
     data SS  319.6 ps  place10135/A (net net10135)
     data SS  304.0 ps  u_snap_buffer.g_slice\[1\].write_data_q\[43\]$_DFF_P_/D (net net8692)
   check_slews: SS data pins over 304 ps: 2

So the repeaters bring the clock network from 146.7 ps to 82.8 ps at TT,
with no pin over 100 ps, before the second round. The two data nets over
304 ps are among the three that the second round splits.

The second round (``eco_fix.tcl``) then stopped in both builds:

::

   routed WC: setup WNS 2.7 TNS 0.0 ps, hold WNS 10.5 TNS 0.0 ps
   routed BC: setup WNS 289.4 TNS 0.0 ps, hold WNS -9.6 TNS -142.4 ps
   long net net10135: 1 of 1 loads behind slew_split_0, 107.6 um from the driver to the farthest
   long net net10143: 1 of 1 loads behind slew_split_1, 110.4 um from the driver to the farthest
   long net net8692: 1 of 1 loads behind slew_split_2, 114.5 um from the driver to the farthest
   after setup repair WC: setup WNS 7.7 TNS 0.0 ps, hold WNS 10.5 TNS 0.0 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 298 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The trunk repeaters delay the clock of the registers behind them, and the
routed hold at BC fell to -9.6 ps, mostly on the copy arbiter's queue 0
registers. The hold repair reached the round's limit of 300 new cells with
the worst hold slack at +9.3 ps against its 10 ps margin, and this OpenSTA
raises that as an error. Commit 51175f5 lets the round go on with the
buffers it inserted, and both builds started the second round again at
16:16.

The second attempt went through the hold repair (the worst hold at BC
+9.3 ps, setup at WC +7.7 ps, before the round's route) and stopped on the
round's own count:

::

   hold repair stopped at the cell limit of the round (300 cells)
   after hold repair WC: setup WNS 7.7 TNS 0.0 ps, hold WNS 27.4 TNS 0.0 ps
   after hold repair BC: setup WNS 288.9 TNS 0.0 ps, hold WNS 9.3 TNS 0.0 ps
   Error: eco_fix.tcl, 445 ECO fix: 301 cells added, more than the 300 allowed

The three long-net splits left a room of 297 cells, and the repair inserted
298. Commit f34f188 keeps one cell of the room back, and both builds
started the second round again at 16:33.

The third attempt routed the second round's 602 nets to 0 markers in one
session (12.1 min, cells added 300, hold +9.3 ps at BC and setup +7.7 ps at
WC before its route), and the final stage ended at 16:51. Both builds'
``5_5_eco_fix.odb`` (``50026cc5``) and ``6_final.odb`` (``51eff836``) are
equal.

Run 24's final database
=======================

The project's checks of ``make checks`` on ``6_final.odb``, each run by its
own target with the final stage's extraction (``6_final.spef``) standing in
for the views' SPEF (one set of rules serves every corner); the views were
not built:

::

   check_slews: TT clock network input pins 4634, worst 82.8 ps
     clock TT   82.8 ps  buffer  wire11748/A (BUFx16f_ASAP7_75t_SL, net trunk_split_net_517093)
   check_slews: TT clock network pins over 100 ps: 0
   check_slews: SS clock network input pins 4634, worst 86.1 ps
   check_slews: SS data input pins 146156, worst 287.0 ps
     data SS  287.0 ps  u_snap_buffer.g_slice\[0\].write_data_q\[82\]$_DFF_P_/D (net append_record\[82\])
   check_slews: SS data pins over 304 ps: 0
   check_scan_en: SS clk before 2.891 ns (limit 3.200) at u_snap_buffer.g_order[150].u_row_gate.u_icg/SE
   check_scan_en: SS clk after 0.535 ns (limit 0.700) at u_lane1.u_pipe.result_record_q[5]$_DFF_P_/SE
   check_scan_en: SS reg_clk before 0.848 ns, after -0.347 ns
   check_scan_en: FF clk before 1.803 ns, after 0.372 ns; reg_clk before 0.529 ns, after -0.222 ns
   check_scan_en: SS pass / FF pass; self-test: PASS the check fails a window of zero
   spares: PASS 1206 spares in 34 clusters, 0 problems (farthest register 31.7 um, aim 30)
   vt_share: PASS SLVT 0.4% of 60286 cells (limit 35%)
   strap_share: PASS M6 14.3%, M7 11.7% (limit 25%)
   gds_layers: PASS top metal M7

A quick OpenSTA session on the same database and SPEF with the ``func``
constraints (not the sign-off run) reads setup -27.1 ps at SS and hold
+5.3 ps at FF (setup +272.3 ps at FF, hold +19.4 ps at SS). The setup miss
runs from ``snap_ready`` through two hold buffers of the routed ECO
(``hold18924``, ``hold18170``, 199 ps together) to
``u_regs.increments_q[16]``, whose clock arrives 431.1 ps after the edge
against the 538.2 ps mean that the port's input delay counts from. So the
trunk repeaters and the hold repair left a port path 27 ps short at SS,
where the flow's own reports, with the second round's estimates for its
changed nets, read +7.7 ps at WC. Not yet run on this database: the views,
the ``--record`` and ``--release`` sign-off runs, ``check-scan-shift``,
``check-reset-x``, ``check-floorplan``, ``check-views``, the fingerprint
list and ``check-rebuild``, the hold-cell share, the port registers' spread
and the clock network's power.

.. figure:: run24_floorplan.png

   Run 24's final database (``6_final.odb``), drawn by
   ``flow/scripts/floorplan_picture.py`` (``make pictures``): macros
   outlined in black on the light grey rows, standard cells coloured by unit.

.. figure:: run24_clock_tree.png

   The clock tree of the same database, drawn by the same script in the same
   run.

Run 25: the second round against sign-off's port budgets
========================================================

Sign-off's timing check (``signoff run --only timing``) on run 24's final
database read the same as the quick session: setup -27.1 ps at SS, hold
+5.3 ps at FF, on four endpoints behind ``snap_ready`` (``u_regs.increments_q[16]``
-27.1, ``u_drain.index_q[6]`` -19.3, ``u_drain.left_q[8]`` -8.8,
``u_drain.index_q[7]`` -6.3 ps). All four run through ``hold18924``, an HB4
delay cell that the second round's hold repair put between the port and its
input buffer. Two causes, each read on run 24's databases with OpenSTA:

- The second round read its routed input with ``5_1_grt.sdc``, written by the
  flow after the tree, whose port budgets count from one register
  (``u_lane0.u_pipe.write_slot_q[1]``) that ``at_mean_arrival`` picked before
  the routed ECO's trunk repeaters. With the flow's SDC read again on the
  same database and SPEF, the reference register is another one and the
  input delays count from about 540 ps at WC instead of 546 ps, and input
  hold at BC reads about 10 ps worse: ``snap_ready`` to
  ``u_drain.stored_q[1]`` +9.0 ps with the frozen budgets, -0.9 ps with
  the budgets of the tree as it stands; the worst hold at BC -15.4 ps
  instead of -9.6 ps.
- The hold repair counts a new cell's nets without wires. The same HB4
  inserted by hand behind the port on the second round's input read 78 ps
  with +17.7 ps of setup left on ``u_regs.increments_q[16]`` at WC; routed,
  it reads 114 ps (5.2 fF on its output), the input buffer after it 52 ps
  instead of 34 ps, and the path -27.1 ps at SS.

Commit d4921ad loads the second round with the synthesis SDC (which has no
reference pins; OpenSTA cannot replace an input delay that has one), reads
the flow's SDC again after the extracted parasitics with the tree marked as
built, gives the hold repair a setup margin of 50 ps at WC
(``ECO_FIX_HOLD_SETUP_MARGIN``) and raises the round's cell limit from 300
to 500. Run 25 ran the second round and the final stage again in both
builds, side by side at seven threads, from run 24's routed ECO
(``5_4_eco.odb``, unchanged), started at 17:31:

::

   routed WC: setup WNS 2.7 TNS 0.0 ps, hold WNS 1.8 TNS 0.0 ps
   routed BC: setup WNS 279.1 TNS 0.0 ps, hold WNS -15.4 TNS -153.3 ps
   delay cell hold17146: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 84.8 ps
   after hold repair WC: setup WNS 7.7 TNS 0.0 ps, hold WNS 24.5 TNS 0.0 ps
   after hold repair BC: setup WNS 279.1 TNS 0.0 ps, hold WNS 10.0 TNS 0.0 ps
   cells added 358, resized 0, delay cells made smaller 1, clock sinks moved 0, new leaves 0
   nets to route again: 717
   ECO fix: 0 routing markers left

The round's route needed one session (no DRT-1231 stop) and four passes
(556, 26, 18, 0 violations); the final stage ended at 17:46 in both builds.
``5_5_eco_fix.odb`` and ``6_final.odb`` are equal in the two builds, and
``tests/check_rebuild.sh`` on the release build against the list written
from the development build (``flow/rebuild_release20.sha256``) reads 36
files equal, 0 differing, the GDS and the views included.

Run 25's sign-off runs
======================

``make signoff SIGNOFF_ARGS='--record -j 7'`` on commit 66de841 (run 25's
views committed, empty pending list), development build, 18:05 to 18:49:

::

   SIGNOFF PASS coquina_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS   0.008398 ns, u_rst_sync.q$_DFF_P_/QN to u_snap_buffer.g_slice[0].write_data_q[14]$_DFF_P_/D
   hold/func/FF    0.008677 ns, u_lane0.u_pipe.copy_record_q[124]$_DFF_P_/QN to u_copy_arb.g_queue[0].entry0_q[124]$_DFF_P_/D
   checks: 10 passed, 0 failed
   check_views: 23 passed, 0 failed
   check_rebuild: rebuild_release20.sha256: 36 equal, 0 differ, 0 missing

The release build then ran ``make signoff SIGNOFF_ARGS='--release -j 7'``
on commit c974c42 (run 25's record), beside run 26's second round and
views in the development build, 18:47 to 19:30: SIGNOFF PASS with 29
checks passed (``lock`` not applicable outside the project's folder),
record 17 of 17, ``make checks`` 10 of 10, ``make check-views`` 23 of 23,
``make check-rebuild`` 36 files equal. Setup at SS was +8.4 ps, 1.6 ps
short of the +10 ps aim, on a path whose last cell is an HB4 delay cell of
129 ps at SS (``hold17241``), behind a clock 125 ps later at launch
(``u_rst_sync.q``, 554.9 ps) than at capture (430.1 ps). The second round
shrinks delay cells and repairs setup only on paths under its setup margin
(5 ps), and it read this path at +7.7 ps at WC. So release 2.0 was taken
from run 26 instead.

Run 26: the second round's setup margin
=======================================

Commit 47f97f5 raises the second round's setup margin from 5 to 15 ps at
WC (the +10 ps aim with 5 ps for the route). Run 26 ran the second round
and the final stage again from the same routed ECO, development build
18:52 to 19:08, beside run 25's release run:

::

   delay cell hold17146: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 84.8 ps
   delay cell hold17241: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 105.2 ps
   delay cell hold17195: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 94.1 ps
   delay cell hold17175: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 86.2 ps
   delay cell hold17565: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 113.8 ps
   after the delay cells and clock sinks (moved sinks not yet estimated) WC: setup WNS 16.1 TNS 0.0 ps, hold WNS 1.8 TNS 0.0 ps
   after hold repair WC: setup WNS 16.1 TNS 0.0 ps, hold WNS 24.5 TNS 0.0 ps
   after hold repair BC: setup WNS 279.1 TNS 0.0 ps, hold WNS 10.0 TNS 0.0 ps
   cells added 358, resized 0, delay cells made smaller 5, clock sinks moved 0, new leaves 0
   nets to route again: 725
   ECO fix: 0 routing markers left

Sign-off's timing check alone (``--only timing``) on its final database:
setup +16.8 ps at SS, hold +8.7 ps at FF.

Release 2.0's sign-off runs
===========================

``make signoff SIGNOFF_ARGS='--record -j 7'`` on commit c7dbb73 (run 26's
views and fingerprint list committed, empty pending list), development
build, 19:23 to 20:10, beside the release build's second round, final
stage and views: the views again (equal to the committed ones), then the
command, then ``make checks``, ``make check-views`` and ``make
check-rebuild``.

::

   SIGNOFF PASS coquina_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS   0.01679 ns, u_rst_sync.q$_DFF_P_/QN to u_snap_buffer.g_slice[0].write_data_q[18]$_DFF_P_/D
   setup/func/TT   0.2228 ns;  setup/func/FF 0.30878 ns;  setup/shift/SS 4.629 ns
   hold/func/SS    0.02566 ns, scan_in[4] to u_lane0.u_pipe.result_record_q[367]$_DFF_P_/SI
   hold/func/TT    0.016766 ns
   hold/func/FF    0.008673 ns, u_lane0.u_pipe.copy_record_q[124]$_DFF_P_/QN to u_copy_arb.g_queue[0].entry0_q[124]$_DFF_P_/D
   slew/func/SS    0 pins over; worst u_snap_buffer.g_slice[0].write_data_q[82]$_DFF_P_/D 0.287 ns (at most 0.32)
   clocks slew/func/TT 49.444 ps (at most 60), scan_lockup_10_24/CLK; 0 of 14652 pins over
   port_skew/func/SS/clk 0.044468 ns (at most 0.05555), u_drain.left_q[5]$_SDFFE_PN0P_/CLK at 0.5468, mean 0.5023; 0 of 571 port registers over
   power total     143.5 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD 1.1133 %, drop/VSS 1.1404 % (at most 2.5)
   size cells      44043 cells (at most 70500), buffers and ties aside; 47000 planned
   routing         0 of 60958 signal nets open, 0 shorts, 0 violations, 0 nets above M7
   figures: synth_cells=48378 placed_cells=60344 cell_area_um2=10996.7 wire_length_um=668343 timed_endpoints=62860
   checks: 10 passed, 0 failed
   check_views: 23 passed, 0 failed
   check_rebuild: rebuild_release20.sha256: 36 equal, 0 differ, 0 missing

``make checks`` on the same database and the views' SPEF (the same
figures as run 25's, whose second round changed no clock net and no net
of ``scan_en``):

::

   13885 scan flops on 12 chains, 109 spare flops on none
   RESET_X PASS;  floorplan: 0 failures
   check_slews: TT clock network input pins 4634, worst 82.8 ps; pins over 100 ps: 0
   check_slews: SS clock network input pins 4634, worst 86.1 ps
   check_slews: SS data input pins 146214, worst 287.0 ps; pins over 304 ps: 0
   check_scan_en: SS clk before 2.891 ns (limit 3.200) at u_snap_buffer.g_order[150].u_row_gate.u_icg/SE
   check_scan_en: SS clk after 0.535 ns (limit 0.700) at u_lane1.u_pipe.result_record_q[5]$_DFF_P_/SE
   check_scan_en: SS reg_clk before 0.848 ns, after -0.347 ns
   check_scan_en: FF clk before 1.803 ns, after 0.372 ns; reg_clk before 0.529 ns, after -0.222 ns
   check_scan_en: 13826 SE pins of clk flops, 549 clock gates, 24 macros, 59 SE pins of reg_clk flops
   spares: PASS 1206 spares in 34 clusters, 0 problems (farthest register 31.7 um, aim 30)
   vt_share: PASS SLVT 0.4% of 60344 cells (limit 35%)
   strap_share: PASS M6 14.3%, M7 11.7% (limit 25%);  gds_layers: PASS top metal M7

The release build ran the second round, the final stage and the views of
commit c7dbb73 beside the development build's record run, 19:32 to 19:57:
``tests/check_rebuild.sh`` against the committed list reads 36 files
equal, 0 differing. Then ``make signoff SIGNOFF_ARGS='--release -j 7'`` on
commit 2f583aa (run 26's record committed), 20:05 to 20:49, its first five
minutes beside the development build's checks:

::

   SIGNOFF PASS coquina_bse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  record       17 of 17 items passed
   figures: setup_slack_ns=0.01679 hold_slack_ns=0.008673 power_mw=143.54
   checks: 10 passed, 0 failed
   check_views: 23 passed, 0 failed
   check_rebuild: rebuild_release20.sha256: 36 equal, 0 differ, 0 missing

``lock`` is not applicable in the release build, which lies outside the
project's folder.

Power and hold cells
====================

``flow/scripts/power_groups.py`` on run 26's final database with the record
run's table of instances, and ``flow/scripts/hold_kinds.py`` on the same
database:

::

   group                        cells  internal switching   leakage     total
   clock network                 4055     4.893     3.142     0.041     8.077
   registers                    14652     4.071     0.291     0.041     4.403
   combinational logic          34454     1.415     3.380     0.034     4.828
   hold cells                    7183     0.165     0.397     0.002     0.564
   macros                          24    58.288     0.289     3.094    61.671
   sign-off total                                                     143.542
   hold cells 7115 of 59138 standard cells without spares (12.0%, release 1.2's basis); of all 60344 standard cells with 1206 spares and tie cells 11.8%
     chain ends on logic: 4312, on D: 1116, on macro: 870, on SI: 717
     scan hops 13885: 341 hold cells on hops within one leaf, 470 between two leaves of one gate

The clock network takes 8.08 mW in 4,055 cells (release 1.3: 7.54 mW in
3,873). Hold cells are 12.0% of the standard cells on release 1.2's basis,
against the aim of not more than release 1.2's 10.0%. The routed ECO's
trunk repeaters move the clock of the registers behind them, and the
second round repairs hold against that (355 of its 358 new cells in runs
25 and 26); no attempt was made to lower the count in this release.
``power_groups.py`` counts 7,183 hold cells and ``hold_kinds.py`` 7,115;
the difference of 68 was not looked into.

Clock arrival (``flow/scripts/clock_arrival.tcl``, views' SPEF, one corner
a session), equal in runs 25 and 26: the ``clk`` register mean is 499.5 ps
at SS, 390.4 ps at TT and 328.3 ps at FF (release 1.2: 422.5, 331.2,
279.6), the registers spread over 180.8 ps at SS (release 1.2: 136.5), the
``reg_clk`` register mean 68.0 ps at SS.

.. figure:: run26_floorplan.png

   Run 26's final database, release 2.0's (``6_final.odb``), drawn by
   ``flow/scripts/floorplan_picture.py`` (``make pictures``). Its clock tree
   is drawn the same as run 24's (``run24_clock_tree.png``: the same file
   byte for byte).
