================================================================
Run 12: don't-use list in the routed repairs, incremental routes
================================================================

Inputs: frozen RTL (e132dbb), flow of commit 76aa21b at the committed
thread counts (eight, twelve for the routes). The stages up to the detailed
route kept their content keys, so make reused run 10's results for them in
``/work/main/build``, and reran the routed ECO, the second repair round and
the final stage. Sign-off: ``make signoff SIGNOFF_ARGS='--record -j 12'``
(signoff 1.6d), which also ran ``make checks``.

Causes
======

- **Delay cells as wire buffers.** ORFS's ``load_design`` does not apply
  ``DONT_USE_CELLS``; each stock stage script does that itself. The ECO
  (``eco_repair.tcl``) and the second round (``eco_fix.tcl``) load the
  routed database with ``load_design`` and never set the list, so
  ``repair_design`` could use every cell of the libraries. It buffered long
  nets with ``HB1xp67``, the weakest delay cell: the four ``wire18291`` to
  ``wire18299`` of run 10's ECO (three of them over the capacitance limit,
  behind the 8 data slew pins), 6 of the 8 buffers of the second round's
  probe on run 10 (one of them behind the 354 ps left at ``_59062_/A``),
  and 158 of the buffers of the trial with a 30% slew margin in run 11,
  which explains why that trial came out slower and weaker once routed:

  ::

     new wire19568 HB1xp67_ASAP7_75t_L     (probe on run 10, 85 um from its load)
     132 ('new', 'wire', 'HB1xp67_ASAP7_75t_L')   (30% trial)
      26 ('new', 'wire', 'HB1xp67_ASAP7_75t_SL')

  Both scripts now call ``set_dont_use`` with the flow's list after
  loading. The delay cells are freed again only for the hold repair.
- **Extraction and writing in one session.** ``eco_repair.tcl`` extracted
  its parasitics and wrote its database in the same session.
  ``extract_parasitics`` re-encodes the wires that it reads (run 11's
  record), so the ECO's route had to remove every wire and route the whole
  design (75.0 min in run 10), which also moved the timing of every net
  that the ECO had judged. The extraction now has a session of its own
  (``eco_extract.tcl``), and ``eco_route.tcl`` routes only the nets that
  the ECO changed, with every other wire kept; it falls back to a full
  route only if markers are left.
- **A second router attempt in one session.** The first ECO route of this
  run stopped with ``DRT-1231`` (no access point on
  ``u_snap_buffer.g_order[307].instrument_q[6]/D``) at 40% of its first
  pass, which then counted 889 markers. The retry in the same session
  removed that net's wires and ran ``detailed_route`` again. It started
  from 889 markers, and 20 passes left the same 889; a later attempt
  started from them and grew to 2,524. The router keeps the stopped
  attempt's state. A stop now lists the pin and ends the session, and the
  stage starts a new session, which first removes the wires of the listed
  pins' nets (``FLOW_ROUTE_SESSIONS`` in ``flow/flow.mk``, at most 6). The
  second round's route works the same way. Both earlier attempts were
  stopped, and nothing of theirs is in run 12's result.

Routed ECO
==========

The repair itself is run 10's to a few cells: 1,282 cells added (1,258
hold cells), 11 resized, 2,444 nets to route. The long-wire buffers are
now ``BUFx2`` to ``BUFx16f``, and the slew repair leaves 4 of 48 pins over
its 10% margin, which the routed result no longer shows.

::

   cells added 1282, resized 11
   nets to route again: 2444
   ECO: u_snap_buffer.g_order\[307\].instrument_q\[6\]$_DFF_P_/D stopped an earlier session, its net net10532 is routed again
   ECO: 2445 nets to route, the others keep their wires
   [INFO DRT-0199]   Number of violations = 3193.
   [INFO DRT-0199]   Number of violations = 166.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: routing took 19.1 min

Second round
============

The round read the routed ECO with its own extraction at setup -10.0 ps
(WC) and hold -3.6 ps (BC), with no slew or capacitance violation:

::

   routed WC: setup WNS -10.0 TNS -10.0 ps, hold WNS 20.3 TNS 0.0 ps
   routed BC: setup WNS 289.0 TNS 0.0 ps, hold WNS -3.6 TNS -3.6 ps
   delay cell hold18759: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 22.6 ps
   delay cell hold13850: HB4xp67_ASAP7_75t_L to HB3xp67_ASAP7_75t_L, hold through it 15.0 ps
   clock sinks moved to a nearer leaf: 4
   after hold repair WC: setup WNS 17.0 TNS 0.0 ps, hold WNS 20.3 TNS 0.0 ps
   after hold repair BC: setup WNS 289.0 TNS 0.0 ps, hold WNS 11.0 TNS 0.0 ps
   cells added 5, resized 0, delay cells made smaller 2, clock sinks moved 4
   nets to route again: 19
   ECO fix: routing took 17.5 min

Two clock gates on ``clkbuf_leaf_64_clk`` (55.7 and 56.0 ps at WC) stayed,
since the nearest other leaf's clock arrives 46 ps earlier. Their sign-off
slew is under 49.8 ps at TT.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - ECO extraction and repair
     - 5 min
   * - ECO route, first session (stopped by DRT-1231)
     - 9 min
   * - ECO route, second session
     - 19.1 min of routing (0 markers)
   * - second round: extraction and repair
     - 4 min
   * - second round: route
     - 17.5 min (0 markers)
   * - final report and GDS
     - 6 min

From the routed database to the final GDS took 61 min, against 79 min for
the ECO alone in run 10.

Sign-off
========

::

   SIGNOFF PASS coquina_bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_update_rate_mups=600 bench_snapshot_latency_cycles=377 synth_cells=48417 die_area_um2=71442 core_area_um2=69011 cell_area_um2=10761 wire_length_um=6.7819e+05 power_mw=142.79 period_ns=1.111 setup_slack_ns=0.015746 hold_slack_ns=0.006704 timed_endpoints=61544 exceptions=12 excepted_endpoints=238 max_delays_ns=11.111

.. list-table:: Sign-off, run 10 (and 11) against run 12
   :header-rows: 1

   * - Figure
     - Run 10 / 11
     - Run 12
   * - Setup WNS, ``func``, SS / TT / FF
     - -15.6 (2 endpoints) / +192.5 / +285.9 ps
     - +15.7 / +187.1 / +283.8 ps
   * - Hold WNS, SS / TT / FF
     - +20.7 / +9.8 / -3.8 ps (1 endpoint)
     - +20.3 / +16.2 / +6.7 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 77.9 ps, 3 pins over
     - 49.8 ps, none over
   * - Port register skew, ``clk``, SS (limit 55.6 ps)
     - 52.9 ps
     - 54.0 ps
   * - Data slew, SS (limit 320 ps)
     - 553.9 ps, 8 pins over
     - 300.3 ps, none over
   * - Capacitance (limit 23.04 fF)
     - 28.9 fF, 3 pins over
     - 15.3 fF, none over
   * - Static IR drop, VDD / VSS
     - 1.11 / 1.14%
     - 1.11 / 1.14%
   * - Power, TT, workload
     - 142.8 mW
     - 142.8 mW
   * - Standard cells / hold cells
     - 59,189 / 7,944 (13.4%)
     - 59,194 / 7,949 (13.4%)

The worst setup path is now ``ts_tick`` to the header gate's enable
(``u_snap_ctrl.g_header[1].u_header_gate.u_icg/ENA``) and the worst hold
at FF a scan hop in the order tables
(``u_snap_buffer.g_order[246].instrument_q[5]`` to
``g_order[243].instrument_q[3]/SI``). The margins that the block keeps for
chip integration are +15.7 ps of setup at SS and +6.7 ps of hold at FF.
``make checks`` passed 6 of 6 (SLVT share, top metal, strap share, scan
shift, reset, floorplan).

The clock tree of the final database (`picture <run12_clock_tree.png>`_,
drawn by ``flow/scripts/floorplan_picture.py``): trunk buffers orange, leaf
buffers blue, clock gates red, macros grey.

::

   clock picture: clock gates 549 leaf buffers 1927 trunk buffers 724

Hold cells
==========

The hold cells stay at 13.4% of the standard cells, against an aim of about
5%. ``flow/scripts/hold_kinds.py`` sorts them on the final database, by the
pins that each chain of hold cells ends on and, for scan hops, by where the
launch and capture clocks part (a trace of the netlist and the tree, no
timing):

::

   hold cells 7949 of 59194 standard cells (13.4%)
     chain ends on logic: 3138
     chain ends on SI: 2612
     chain ends on D: 1087
     chain ends on SI+logic: 557
     chain ends on macro: 555
   scan hops 13885
     one leaf: 8995 hops, 151 with hold cells, 151 hold cells
     two leaves of one gate: 3697 hops, 2023 with hold cells, 2053 hold cells
     two gates: 600 hops, 442 with hold cells, 467 hold cells
     two ungated leaves: 486 hops, 360 with hold cells, 372 hold cells
     gated and ungated: 95 hops, 75 with hold cells, 123 hold cells
     from a port: 12 hops, 8 with hold cells, 14 hold cells

A hop under one leaf almost never needs a hold cell (151 of 8,995), and a
hop between leaves needs one more often than not. The scan hops carry 3,180
hold cells. Ordering the chains by leaf after the tree would remove part of
them, since 1,927 leaf buffers still need a hop each, and removing all of
them would leave 4,769 hold cells (8.1%) on functional paths. The aim of
about 5% therefore also needs the functional share cut at its cause, in the
tree: the copy queue's entries and the copy register on branches that part
below their gate's leaf, and the gated and ungated registers on one tree
(run 9's hold classes). None of these was tried.

Not done
========

- Chain order by clock leaf after the tree, lockup latches, and one tree
  for the gated and ungated registers (see Hold cells). The port register
  skew at SS is within 1.6 ps of its limit.
- The views were not made from this database in this run (see the
  release records).
