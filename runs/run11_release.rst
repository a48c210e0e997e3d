=====================================================
Run 11: second repair round on the routed database
=====================================================

Run 10's sign-off left a handful of points: setup at SS on 2 counter
endpoints, hold at FF on 1 scan input, clock-pin slew at TT on 3 pins, and
data slew and capacitance on the long-wire buffers of the routed ECO. Each
of them was read on run 10's routed ECO database (``5_4_eco.odb``) with
extracted parasitics at SS, TT and FF loaded together, where the figures
matched sign-off's to 0.1 ps (setup -15.6 ps, hold -3.8 ps, the same 8 slew
pins).

Causes
======

- **Setup.** The path from ``u_regs.increments_q[14]`` to
  ``u_regs.g_counter[7].count_q[31]/D`` starts with ``hold18875``, an
  HB4xp67 that the hold repair after the tree put on one branch of the
  register's output. It costs 151.0 ps at SS, while hold through it has
  78.6 ps to spare at FF.

  ::

     109.1    1.3  530.3 v hold18875/A (HB4xp67_ASAP7_75t_L)
     102.3  151.0  681.3 v hold18875/Y (HB4xp67_ASAP7_75t_L)
     ...
                   -15.6   slack (VIOLATED)

- **Clock slew.** The three pins are registers that sit far from their
  leaf buffer: ``u_lane1.u_pipe.result_record_q[354]`` 31.8 um from
  ``clkbuf_leaf_24_u_lane1.u_pipe.result_clk`` (81.7 ps at SS), and
  ``copy_record_q[297]`` and ``[316]`` 33 to 35 um from
  ``clkbuf_leaf_30_u_lane1.u_pipe.copy_clk``, whose registers lie in two
  groups 46 um apart, so that moving the leaf buffer to their centre after
  the tree left it between them. Leaves of the same clock gates lie 3 to
  16 um from each of them.
- **Data slew and capacitance.** ``wire18291`` and ``wire18297`` to
  ``wire18299`` are HB1xp67 delay cells that the routed ECO's slew repair
  used as buffers on long nets, because the delay cells are freed for the
  hold repair in the same session. Three of them drive 24 to 29 fF.
- **Hold.** The scan input ``u_lane1.u_pipe.g_window[1].record_q[383]/SI``
  is driven straight from ``record_q[354]``, a register whose clock parts
  from the capture clock high in the tree (33.8 ps of reconvergence
  pessimism removed), and it has no hold cell.

Second repair round
===================

The new stage (``flow/scripts/eco_fix_extract.tcl``, ``eco_fix.tcl``,
``eco_fix_route.tcl``, ``make flow-fix``) reads the routed ECO database and
changes only what these causes need:

1. every delay cell on a path within the setup margin of 5 ps at WC is
   replaced in place by the smallest delay cell that keeps hold through it
   at 10 ps or more;
2. every clock sink with more than 55 ps of pin slew at WC goes to the
   nearest leaf buffer of the same clock gate that is at most half as far
   away, if that leaf's clock arrives within 20 ps of the sink's own, or if
   the register's setup and hold slacks take the difference with the
   margins kept. Clock gates move only within the 20 ps;
3. slew and capacitance, setup and hold are repaired with the extracted
   parasitics, with at most 300 new cells.

On run 10's database the round made these changes (four threads, scratch
build, ``5_5_eco_fix.rpt``):

::

   delay cell hold18875: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 62.1 ps
   delay cell hold18759: HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold through it 25.1 ps
   delay cell hold13850: HB4xp67_ASAP7_75t_L to HB2xp67_ASAP7_75t_L, hold through it 10.3 ps
   clock sink u_snap_buffer.g_order\[243\].u_row_gate.u_icg/CLK: slew 60.4 ps, 29.8 um from clkbuf_leaf_64_clk, moves to clkbuf_leaf_60_clk at 13.6 um
   clock sink u_lane1.u_pipe.result_record_q\[354\]$_DFF_P_/CLK: slew 81.7 ps, 31.8 um from clkbuf_leaf_24_u_lane1.u_pipe.result_clk, moves to clkbuf_leaf_30_u_lane1.u_pipe.result_clk at 15.7 um
   clock sink u_lane1.u_pipe.copy_record_q\[297\]$_DFF_P_/CLK: slew 66.6 ps, 32.8 um from clkbuf_leaf_30_u_lane1.u_pipe.copy_clk, moves to clkbuf_leaf_29_u_lane1.u_pipe.copy_clk at 3.3 um
   clock sink u_lane1.u_pipe.copy_record_q\[316\]$_DFF_P_/CLK: slew 66.6 ps, 34.5 um from clkbuf_leaf_30_u_lane1.u_pipe.copy_clk, moves to clkbuf_leaf_29_u_lane1.u_pipe.copy_clk at 5.0 um
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   cells added 13, resized 5, delay cells made smaller 3, clock sinks moved 4
   nets to route again: 41

Three of the clock gates on ``clkbuf_leaf_64_clk`` (58.7 to 60.2 ps at WC)
stayed, since the nearest other leaf's clock is 44 ps earlier.

.. list-table:: Run 10's routed ECO database, extracted, the flow's WC and BC libraries
   :header-rows: 1

   * - Figure
     - Before the round
     - After the round, before its route
   * - Setup WNS, WC
     - -15.6 ps (TNS -24.7)
     - +15.5 ps
   * - Hold WNS, BC
     - -3.8 ps
     - +10.3 ps
   * - Slew and capacitance violations
     - 8 and 3
     - 0 and 0
   * - Clock pins over 55 ps at WC
     - 7
     - 3 clock gates (58.7 to 60.2 ps)

The new nets' figures are estimates until they are routed.

Routing the changed nets
========================

Routing only the 41 changed nets failed in three ways before the cause was
found, and the route still does not finish clean:

- **Extraction rewrites the wires.** The repair session first extracted its
  own parasitics and then wrote the database. ``extract_parasitics``
  re-encodes the wires that it reads, and not exactly: on the written
  database the detailed router counted 967,310 markers at 30% of its first
  pass, and 1.53 million at 50%. The same count came with every change to
  the guides, so the markers were on the kept wires. The router's own
  check (``drt::check_drc``) finds 236 markers on the ECO's database as
  routed, and 235 on the repaired one once the extraction has its own
  session (``eco_fix_extract.tcl``), which writes only the SPEF. This also
  is the likely cause of the 1.56 million markers of run 10's first attempt
  at routing only the ECO's changed nets, since ``eco_repair.tcl`` extracts
  and writes its database in one session, which its full route of every
  net hides. That attempt was not repeated.
- **Guides.** With every net's guides kept, the track assignment covered
  all 677,101 guides. With only the changed nets' guides kept, it covered
  621 wires, but the router then cannot move a neighbour to make room.
- **A pin without access point.** Every attempt stopped in its first pass
  with ``DRT-1231`` on ``u_snap_buffer.g_order[19].instrument_q[3]/SE``, a
  pin of the scan-enable net ``net11311``, which the round did not change.
  The routing session now removes the wires of such a net and runs the
  router again, which then passes the pin. Each attempt repeats the 8 min
  of pin access.

With every guide kept and the extraction in its own session, the first
pass ended with 3,271 markers and the second with 3,045 (eight threads, 16
and 15 min a pass beside the release run's detailed route). A pass of the
full route clears most of its markers (28,110 to 4,887 in run 10's ECO).
The report of the second pass holds 3,030 metal spacing markers on M1 and
M2, 1,708 of them between a clock-tree net (mostly the tree's root nets
``clknet_0_*``, which carry the tree's double-spacing rule) and ``VDD`` or
``VSS``:

::

   violation type: Metal Spacing
   	srcs: net:VDD net:clknet_0_u_lane1.u_pipe.result_clk
   	bbox = (64.1380, 49.9590) - (64.1880, 49.9770) on Layer M2

The release therefore keeps the routed ECO's result, and the stage is off
in its flow (``FLOW_FIX_ENABLE := 0`` in ``flow/flow.mk``).

Taking the non-default rule off every net before the route
(``eco_fix_route.tcl``, 1,116 nets) cleared them: on the same repaired
database (six threads, niced beside the sign-off runs) the passes left 231,
15, 9 and 0 markers, in 31.3 min after pin access. The scan-enable net had
lost its wires by hand beforehand, as the retry does, so this route is a
probe and not a flow run. Its result was checked only by a scratch OpenSTA
session with its own extraction and SS, TT and FF loaded together, on
register-to-register paths:

.. list-table:: Repaired and routed run 10 database, own check (not sign-off)
   :header-rows: 1

   * - Figure
     - Run 10 / 11 sign-off
     - Probe
   * - Setup WNS, SS
     - -15.6 ps
     - +18.2 ps
   * - Hold WNS, TT / FF
     - +9.8 / -3.8 ps
     - +16.5 / +6.5 ps
   * - Clock pins over 50 ps (worst corner)
     - 14 (81.7 ps at SS)
     - 7 (52.5 ps)
   * - Data slew over 320 ps
     - 8 pins at SS (553.9 ps)
     - 2 pins (354.3 ps at ``_59062_/A``, behind the new ``wire19568``)
   * - Capacitance over 23.04 fF
     - 3 pins
     - none

Port paths, macro paths and the shift mode were not checked, and no
sign-off run was made on this database. Enabling the stage in the flow and
a sign-off run of it are the next step; the two slew pins need a stronger
buffer in the round's slew repair.

Release run
===========

A fresh clone of commit befe9ae with an empty ``build/`` (a folder of its
own under ``/var/cache``) ran ``make flow-eco`` from 00:14 to 04:20, at the
committed thread counts. The checkout was then brought to commit e88d20f,
which adds the second round (off), the ``SIGNOFF_ARGS`` variable and
documents, and changes no input of the stages up to the ECO, so make reran
none of them. ``make flow-final`` then copied the ECO's database through the
second round's stage and ran the final stage.

.. list-table:: Stage times of the release run
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 2 min 14 s
   * - floorplan (first step)
     - 2 min 53 s
   * - global placement
     - 6 min 42 s
   * - clock tree
     - 5 min 27 s
   * - global route
     - 14 min 30 s
   * - detailed route
     - 1 h 46 min (0 markers)
   * - routed ECO (1,257 hold cells), then its full detailed route
     - 98.4 min for the route (0 markers)
   * - final report
     - 5 min 6 s

The detailed routes took longer than in run 10 (1 h 25 min and 75.0 min),
because the second round's trials ran beside them. Every stage log that
both runs print matches run 10's (the tree stage's latency lines, the
route's marker counts pass by pass), and the final DEF and netlist equal
run 10's, so run 11's database is run 10's.

``make signoff SIGNOFF_ARGS='--release --record -j 12'`` stopped at once,
because the command refuses the two flags together ("CI and releases
compare figures with the record; write it in a run of your own"). The
sign-off was then run as two runs, ``--record`` and then ``--release``.

::

   SIGNOFF FAIL coquina_bse (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_update_rate_mups=600 bench_snapshot_latency_cycles=377 synth_cells=48417 die_area_um2=71442 core_area_um2=69011 cell_area_um2=10760 wire_length_um=6.7821e+05 power_mw=142.79 period_ns=1.111 setup_slack_ns=-0.01561 hold_slack_ns=-0.003798 timed_endpoints=61544 exceptions=12 excepted_endpoints=238 max_delays_ns=11.111

The ``--record`` run took 41 min at twelve jobs (04:33 to 05:14). Its
report equals run 10's in every figure and every item text but the folder
names and the simulation time. ``make checks`` passed 6 of 6 (SLVT 0.5% of
59,189 cells, top metal M7 with 23,370,378 shapes, straps 14.3% of the M6
and 11.7% of the M7 tracks, scan shift, reset, floorplan). ``make views``
and ``make check-views`` gave 19 of 22 checks passed, and the same three
Liberty clock-to-output misses as run 10 (10.45, 9.71 and 9.56 ps at SS,
TT and FF). The manifest was written again after the sign-off run, so that
it records the report's checksum.

The ``--release`` run (05:14 to 05:58, its own output folder) compared the
figures with the record and failed on the same three checks:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL coquina_bse (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The clock arrival table of the integration notes was measured on this
database with the sign-off run's SPEF (``flow/scripts/clock_arrival.tcl``,
one session a corner):

::

   SS clk registers: 13826 pins, mean 425.0, earliest 364.7, latest 473.5, spread 108.8 ps
   SS clk clock gates: 549 pins, mean 354.2, earliest 251.6, latest 386.4, spread 134.7 ps
   SS reg_clk registers: 59 pins, mean 67.7, earliest 66.8, latest 69.1, spread 2.3 ps
   SS clk macros: 24 pins, mean 353.8, earliest 325.3, latest 377.6, spread 52.3 ps
   FF clk registers: 13826 pins, mean 279.6, earliest 229.4, latest 338.2, spread 108.9 ps

Second round in the flow, with a 30% slew margin
================================================

After the release, the round was run as a flow stage on a copy of the
release build through the ECO, with ``FLOW_FIX_ENABLE`` at 1 and a slew
margin of 30% instead of 10% in its ``repair_design`` (a local change to
``flow/flow.mk`` and ``eco_fix.tcl``, not committed), at the committed
thread counts. The wider margin took 277 new cells and 70 resized ones,
and 755 nets were routed again. The route needed no retry and ended clean:

::

   cells added 277, resized 70, delay cells made smaller 3, clock sinks moved 4
   ECO fix: 755 nets to route, the others keep their wires
   [INFO DRT-0199]   Number of violations = 5857.
   [INFO DRT-0199]   Number of violations = 403.
   ...
   ECO fix: 0 routing markers left
   ECO fix: routing took 25.6 min

The same scratch OpenSTA check as for the probe read a worse result on its
final database: setup -31.7 ps at SS (``u_snap_buffer.g_slice[1].write_data_q[68]``),
hold -23.2 ps at FF (``u_lane1.u_pipe.copy_record_q[426]/D``), 48 pins
over the slew limit and 1 over the capacitance limit, with clock-pin slew at
most 50.3 ps. The new buffers, placed for estimated wires, came out slower
and weaker once routed, as the ECO's did. The margin stays at 10% and the
round stays off. A sign-off run on this database was started and then
stopped, since the own check had already decided the setting.
