============================================================
Hold classes of run 9: where the hold buffers and misses sit
============================================================

Run 9 repairs hold once, after the clock tree, with placement estimates at
both corners, and nothing repairs it after routing. The repair inserted
16,078 hold buffers and met its 15 ps margin, yet the routed database misses
hold at 545 endpoints at FF and 21 at SS. This record sorts both by the
endpoint they serve, by unit and by the clock branches of launch and
capture, so that the fixes can go at the cause. Nothing in the design was
changed.

Method
======

``flow/scripts/hold_classes.tcl`` runs in the ORFS ``run`` target, one
corner per session, with the flow's libraries (LVT and SLVT, the macros'
typical view) and ``constraints/flow.sdc`` with ``::clock_tree_built`` set. The tables below
come from three sessions, the buffers alone on ``4_cts.odb`` and the
endpoints on ``6_final.odb`` at each corner:

::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/hold_classes \
     NUM_CORES=2 PLATFORM_DIR=$PWD/build/platform/asap7_m7 SDC_FILE=$PWD/constraints/flow.sdc \
     RESULTS_DIR=$PWD/build/flow/results/asap7/coquina_bse/base CORNERS=BC \
     HOLD_CLASSES_DATABASE=6_final.odb HOLD_CLASSES_CORNER=BC HOLD_CLASSES_SPEF=6_final.spef \
     run RUN_SCRIPT=$PWD/flow/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_FF

It writes a summary (``hold_classes_6_final_FF.txt``), one line per hold
buffer and one per failing endpoint (TSV) to the reports folder or to
``HOLD_CLASSES_DIR``.

- Hold buffers are the ``hold*`` instances of the given database that
  ``4_1_cts_tree.odb`` does not hold. Each is followed through hold buffers
  and combinational cells to the register, macro and port pins it reaches.
  For a buffer on a scan hop, the clock gates above the launching and the
  capturing flop are looked up.
- Endpoints are those with negative hold slack on ``6_final.odb`` with
  ``6_final.spef`` read for the one corner, worst path each. For each path
  the script finds the clock cells shared by the launch and capture clock
  paths from the port (the parting depth), the skew that the check sees
  (capture latency, late, less launch latency, early, less the reconvergence
  credit at the parting pin) and the data path delay (data arrival less
  launch latency). The derate share is that skew less the skew of the same
  clock pins timed again with the derates set to 1, so it is the 5% OCV on
  the unshared clock paths. The same endpoints are also timed with the
  flow's placement estimates, which the repair after the tree used.
- Mode: a scan input endpoint is a shift path, every other one functional.
  The sign-off run lists exactly the same endpoints in ``func`` and in
  ``shift`` at each corner, because the flop's hold check on SI does not
  depend on ``scan_en``.

The script checks itself in two places. The capture latency it reads back
must equal the one the check used, and slack less data delay, skew and hold
time leaves the 8 ps hold uncertainty on every endpoint (it does, at both
corners). Given ``4_cts.odb`` as the tree database, it stops:

::

   [ERROR FLW-0960] hold classes: 4_cts.odb already holds 16078 hold* instances, so it is not the database before hold repair

Its endpoint lists equal the sign-off run's (545 at FF, 21 at SS, in both
modes), with slacks within 0.005 ps. Each session took about 2 min and
2.0 GB on two threads.

The clock tree
==============

The tree builder still treats the 549 clock gates as macro sinks, so ``clk``
feeds two trees from its port:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 549 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1540 sinks.
   [INFO CTS-0036]  inserted 55 delay buffers

The gate tree runs ``clkbuf_0_clk`` to a leaf in five buffers, then the
gate, then the gate's own three-level subtree. The 1,540 ungated registers
hang from ``clk_regs`` behind four delay buffers (``delaybuf_51_clk`` to
``delaybuf_54_clk``) and ``clkbuf_regs_0_clk``. A path between the two trees
shares only the clock port. The parting depth counts cells along whichever
tree a path takes.

Hold buffers
============

Run 9, ``4_cts.odb`` against ``4_1_cts_tree.odb`` (``6_final.odb`` gives the
same table). The kind is what the buffer's fan-out reaches. "D and scan
input" is a flop output that feeds functional logic and the next scan input,
both short. "Several" are buffers whose endpoints lie in more than one unit,
mostly such outputs whose scan hop leaves the unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Scan input
     - D
     - D and scan input
     - Macro input
     - Other
     - Total
   * - ``u_copy_arb``
     - 199
     - 5,611
     - 482
     - 0
     - 4
     - 6,296
   * - ``u_lane0``
     - 514
     - 654
     - 22
     - 3,404
     - 12
     - 4,606
   * - ``u_snap_buffer``
     - 905
     - 1,224
     - 0
     - 267
     - 0
     - 2,396
   * - ``u_lane1``
     - 591
     - 561
     - 44
     - 444
     - 16
     - 1,656
   * - ``u_drain``
     - 303
     - 108
     - 6
     - 0
     - 0
     - 417
   * - ``u_regs``
     - 16
     - 56
     - 5
     - 0
     - 0
     - 77
   * - ``u_snap_ctrl``
     - 73
     - 1
     - 0
     - 0
     - 1
     - 75
   * - ``u_reg_port``
     - 11
     - 17
     - 0
     - 0
     - 0
     - 28
   * - several units
     - 0
     - 0
     - 509
     - 14
     - 4
     - 527
   * - Total
     - 2,612
     - 8,232
     - 1,068
     - 4,129
     - 37
     - 16,078

The 16,078 buffers form 8,466 chains. "Other" holds buffers that also reach
clock-gate enables. The scan input buffers by the clock gates above the two
flops of the hop (run 9, ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Both ungated
     - Same gate
     - Two gates
     - Ungated to gated
     - Gated to ungated
     - Not traced
   * - ``u_snap_buffer``
     - 4
     - 208
     - 593
     - 34
     - 66
     - 0
   * - ``u_lane1``
     - 167
     - 343
     - 5
     - 15
     - 35
     - 26
   * - ``u_lane0``
     - 249
     - 231
     - 18
     - 6
     - 10
     - 0
   * - ``u_drain``
     - 10
     - 215
     - 6
     - 0
     - 72
     - 0
   * - ``u_copy_arb``
     - 0
     - 145
     - 11
     - 35
     - 0
     - 8
   * - others
     - 17
     - 62
     - 3
     - 12
     - 3
     - 3
   * - Total
     - 447
     - 1,204
     - 636
     - 102
     - 186
     - 37

"Not traced" hops start at a scan port buffer or reach more than one scan
input.

Hold-failing endpoints
======================

Run 9, ``6_final.odb`` with ``6_final.spef``, one corner per session. No
macro input, clock-gate enable or output port fails at either corner.

.. list-table::
   :header-rows: 1

   * - Unit
     - FF, shift (SI)
     - FF, func (D)
     - SS, shift (SI)
     - SS, func (D)
   * - ``u_copy_arb``
     - 19
     - 407
     - 0
     - 10
   * - ``u_snap_buffer``
     - 22
     - 9
     - 4
     - 0
   * - ``u_lane1``
     - 17
     - 19
     - 0
     - 0
   * - ``u_lane0``
     - 7
     - 22
     - 4
     - 3
   * - ``u_drain``
     - 3
     - 12
     - 0
     - 0
   * - ``u_regs``
     - 0
     - 7
     - 0
     - 0
   * - ``u_snap_ctrl``
     - 0
     - 1
     - 0
     - 0
   * - Total
     - 68
     - 477
     - 8
     - 13

Parting depth at FF, with the means in ps (run 9, ``6_final.odb``,
``6_final.spef``; the estimated skew is that of the same endpoints with
placement estimates). Seven endpoints start at a port and have no launch
clock path: six ``u_lane0.u_ingress.entry_q`` D pins fed from ``upd0_data``
(worst -4.3 ps) and one scan input fed from ``scan_in[5]`` (-5.7 ps).

.. list-table::
   :header-rows: 1

   * - Depth
     - Endpoints
     - Scan inputs
     - Skew
     - Derate share
     - Data path
     - Estimated skew
   * - 0 (clock port)
     - 100
     - 23
     - 97.9
     - 28.6
     - 100.6
     - 48.7
   * - 1
     - 2
     - 2
     - 64.7
     - 23.6
     - 61.5
     - 26.4
   * - 2
     - 3
     - 3
     - 60.5
     - 19.8
     - 70.8
     - 37.7
   * - 4
     - 17
     - 3
     - 72.9
     - 18.4
     - 84.2
     - 43.8
   * - 5 (gate-tree leaf)
     - 383
     - 3
     - 75.1
     - 13.3
     - 65.1
     - 30.9
   * - 6
     - 3
     - 3
     - 63.3
     - 12.1
     - 50.4
     - 16.3
   * - 7
     - 12
     - 12
     - 62.7
     - 9.7
     - 60.6
     - 26.3
   * - 8
     - 11
     - 11
     - 47.3
     - 4.9
     - 50.7
     - 10.4
   * - 10
     - 7
     - 7
     - 39.5
     - 5.1
     - 39.6
     - 3.8
   * - All 538 with a launch clock
     - 538
     - 67
     - 77.8
     - 16.0
     - 75.0
     - 33.6

At SS the 21 endpoints part at depth 0 (7, skew 112.3 ps, derate share
44.3 ps), 5 (10, 145.4 and 20.9 ps), 6 (1) and 10 (3, 39.1 and 6.2 ps). The
mean skew is 116.2 ps, of which 26.5 ps is derate share, against 56.5 ps
estimated.

By the clock gates above launch and capture:

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - FF endpoints
     - FF worst (ps)
     - FF skew / derate share (ps)
     - SS endpoints
     - SS skew / derate share (ps)
   * - two different gates
     - 408
     - -79.0
     - 74.7 / 13.6
     - 11
     - 139.7 / 20.7
   * - ungated to gated
     - 79
     - -65.9
     - 93.7 / 28.2
     - 7
     - 112.3 / 44.3
   * - gated to ungated
     - 21
     - -14.2
     - 113.7 / 29.9
     - 0
     - none
   * - same gate
     - 30
     - -47.1
     - 51.6 / 6.9
     - 3
     - 39.1 / 6.2

Causes
======

Routed clock latency, not a short data path, makes the misses. With
placement estimates 536 of the 545 FF endpoints keep at least the 15 ps
margin (mean +20.0 ps). With extraction their skew is 44 ps larger on
average (77.8 against 33.6 ps), and at SS 60 ps larger, where the repair
had seen 24 to 83 ps of slack. The capture branches grow most: at FF the
mean capture latency goes from 314 to 359 ps, and the launch side hardly
moves. The failing paths already carry 1,202 hold buffers between them.

The copy queue of lane 1 holds most of the misses. 368 of the 545 FF
endpoints are lane 1's copy register (``u_lane1.u_pipe.copy_record_q`` and
``copy_index_q``) loading the entries of ``u_copy_arb.g_queue[1]``, and 14
more are the entry shift from ``entry1_q`` to ``entry0_q``, among them the
worst (-79.0 ps). The copy gate and both entry gates hang from one gate-tree
leaf (``clkbuf_leaf_0_clk``), and each drives its own subtree of about 37
leaf buffers over the same 75 x 80 um of the lane 1 block. The paths part at
depth 5, so the derate share stays near 13 ps, and the skew is nominal. The
entry subtrees' capture latency rose from 315 ps estimated to 365 ps
extracted, and the launch from 261 to 267 ps. On the worst path the capture
leaf ``clkbuf_leaf_9_u_copy_arb.g_queue[1].entry0_clk`` takes 130.8 ps at FF.
Queue 0 has subtrees just as wide and fails at one endpoint only. The
queue entries are most of ``u_copy_arb``'s registers, and the unit took
5,611 of the D buffers.

Paths between the two trees part at the clock port. 100 endpoints at FF
(23 of them scan hops) and 7 of the 21 at SS go from an ungated register to
a gated one or back. They get no reconvergence credit, so the derate falls
on the whole latency of both sides, about 240 ps launch and 335 ps capture
at FF. Their derate share is 28 to 30 ps at FF and 44 ps at SS, the largest
of any class and about 40% of their skew at SS.

Clock gates each make their own branch. Of the 2,612 scan input buffers,
636 serve hops between two gates and 288 hops between the trees. In the
snapshot strip 593 of 905 cross between gates, where the order tables have
one gate on every row of 8 flops (512 such gates), so a chain cannot stay
under one gate for long there. A further 1,204 buffers serve hops under one
gate, whose leaves differ. After routing, 68 scan inputs fail at FF (8 at
SS), mostly hops under one gate (30, skew 51.6 ps against 15.2 ps
estimated) and hops between the trees (23).

The macro taps set the largest group of macro-input buffers. Lane 0's book
columns came out late in ``post_cts.tcl``, at 436.7 to 442.5 ps against the
408.6 ps target and a register mean of 468.6 ps, so they lead the registers
by about 30 ps instead of 60 ps:

::

   [INFO FLW-0934] book_lane0_side0: 4 macros, clock 440.9 to 442.5, target 408.6
   [INFO FLW-0934] book_lane1_side0: 4 macros, clock 371.5 to 374.0, target 408.6

Lane 0 needed 3,404 buffers on macro inputs and lane 1 444. No macro input
fails after routing.

The fixes that follow from these numbers, none of them tried here: hold
repaired on extracted parasitics (the ECO), the ungated registers and the
gates on one tree so that the paths between them share the trunk, and the
copy register and the entries of each queue clocked from branches that part
below their gates' leaf, or matched after routing.

Not measured
============

- TT was not timed. FF and SS were, each in its own session.
- The libraries are the flow's (LVT, SLVT, the macros' typical view). The
  sign-off run also reads RVT and its own copies of the sequential
  libraries. The endpoint lists and slacks agree all the same.
- The estimated figures come from ``6_final.odb``, which holds 46 buffers
  from the setup repair at global route beside run 9's tree and hold
  buffers, not from ``4_cts.odb`` itself. 9 of the 545 FF endpoints were
  already under 15 ps there (worst -7.5 ps).
- Delays of single leaf nets, routed against estimated, and the layers of
  the routed clock leaves were not measured. Only latencies at the register
  clock pins were.
- Clock relations were traced for scan-hop buffers only. D buffers were not
  traced back to their launching flop, and the 5,755 endpoints that failed
  before the repair were not sorted.
- Why queue 0 fails at one endpoint at FF while queue 1 fails at 425 was
  not found. Their subtrees span the same area.
