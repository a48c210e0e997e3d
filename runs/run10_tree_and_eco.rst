=====================================================================
Run 10: leaf buffers at their registers, delay cells, the routed ECO
=====================================================================

Inputs: frozen RTL (e132dbb), run 9's placement (the placement stage's key
did not change), flow of commit 7326170. Thread counts as committed (eight,
twelve for detailed route and the ECO's route).

The hold classes of run 9 (see `the hold record <hold_classes.rst>`_) put
the misses on clock latency after routing, not on short data paths: with
extraction the capture branches came out 44 ps (FF) to 60 ps (SS) later
than the estimate that the repair after the tree had used, and every hold
fix was a string of BUFx2, since the platform's ``*xp*`` pattern bars the
delay cells. Run 10 changes the tree stage and adds the repair on the
routed database.

Clock tree
==========

Three tree variants were built from run 9's placement and judged at the
tree stage (four threads each, in scratch builds):

.. list-table::
   :header-rows: 1

   * - Variant
     - Register latency (WC, estimated)
     - Hold cells after the tree
   * - stock clustering (as run 9), delay cells freed
     - mean 468.6, 418.9 to 534.2 ps
     - 3,862 (reported), repair 187 s
   * - leaf clusters of 12 sinks and 25 um, ``-balance_levels``
     - mean 472.6, 407.5 to 563.9 ps
     - stopped: 3,878 after 6,460 iterations, one scan input at -17.7 ps
   * - as the second, with a BUFx12f/BUFx16f/BUFx24 list
     - identical to the second (the list changed nothing)
     - stopped with the second

Tighter leaf clusters gave a deeper tree (6 to 7 levels against 5 to 6) and
a wider spread, so the stock clustering stays. The causes were then fixed
after the tree, in ``post_cts.tcl``:

- **Leaf buffers at their registers.** The tree builder leaves each leaf
  buffer at its branch point. The snapshot slices' write registers (146 ps
  of clock slew at TT in run 9) had theirs 25 um away, and 62 leaf nets had
  a register more than 20 um from the buffer. Every leaf buffer with a
  register over 15 um away now moves to the centre of its registers, with
  the tree's dummy loads; its input is a trunk net on M4 and above.

  ::

     [INFO FLW-0938] 115 leaf buffers moved to the centre of their registers

- **Macro taps.** One BUFx12f on four book macros gave their clock pins
  140 ps of slew at WC (estimated). Each pair of macros now has a BUFx24.
  The taps then land 0 to 60 ps ahead of their 405.6 ps target, since the
  candidate tap nets are discrete:

  ::

     [INFO FLW-0934] book_lane1_pair0: 2 macros, clock 345.8 to 346.0, target 405.6
     [INFO FLW-0934] snapshot_slice3: 2 macros, clock 422.9 to 423.4, target 405.6

- **Early port registers.** Each register on a port path more than 40 ps
  ahead of the register mean (estimated) gets a BUFx2 ahead of its clock
  pin:

  ::

     [INFO FLW-0936] port registers: 571, 16 given a clock buffer, then 0 early and 53 late by over 40 ps of the mean 465.6

  The late ones were left: none of them failed the skew limit in run 9's
  sign-off, and estimates put them later than extraction does.

- **Delay cells for hold.** ``HB1xp67`` to ``HB4xp67`` are freed for the
  hold repair after the tree (and in the ECO). The repair took 187 s and
  used ``HB4xp67`` alone:

  ::

     [INFO RSZ-0032] Inserted 4038 hold buffers.
     [INFO FLW-0935] after repair, clk registers: latency mean 467.8, min 345.8, max 526.3

  The database holds 6,687 ``hold*`` cells after the stage (RSZ-0032 counts
  fewer than it places), 11.6% of the 57,849 standard cells, against 16,078
  ``BUFx2`` (23.9% of 67,266) in run 9.

Latency, estimated and extracted
================================

``flow/scripts/clock_report.tcl``, one corner a session, on the routed
database before the ECO (``5_3_fillcell.odb``), with the placement estimate
that the repair after the tree uses and with the extracted SPEF (register
clock pins of ``clk``; flow's libraries):

.. list-table::
   :header-rows: 1

   * - Corner, registers
     - Estimated mean, min to max (ps)
     - Extracted mean, min to max (ps)
   * - WC, all 13,826
     - 468.0, 417.3 to 526.3
     - 457.9, 389.5 to 513.2
   * - WC, gated 12,286
     - 466.9, 417.3 to 526.3
     - 459.4, 396.3 to 513.2
   * - WC, ungated 1,540
     - 476.7, 419.0 to 518.4
     - 446.3, 389.5 to 488.8
   * - BC, all
     - 302.1, 262.5 to 357.9
     - 301.2, 245.1 to 366.9
   * - BC, gated
     - 300.2, 268.2 to 344.2
     - 301.6, 254.1 to 366.9
   * - BC, ungated
     - 317.0, 262.5 to 357.9
     - 297.9, 245.1 to 341.0
   * - WC, 24 macro clock pins
     - 387.2, 345.8 to 423.4
     - 378.6, 349.0 to 401.7

The means agree within 10.1 ps at WC and 0.9 ps at BC. The extremes do
not: single registers move by up to 28 ps (WC minimum) and 22 ps (BC
maximum), and the ungated registers come out 30 ps (WC) and 19 ps (BC)
earlier than estimated, which is what the hold repair after the tree cannot
see. On run 9's final database the same script gave a WC maximum of 573.2
ps extracted against 543.8 estimated; moving the leaf buffers took the
extracted maximum to 513.2 ps. The leaf nets still route on M2 and M3
(the global router keeps ``MIN_CLK_ROUTING_LAYER`` to the trunk), so the
estimate's error stays in the tail, and the ECO repairs hold on extracted
parasitics.

Route and ECO
=============

- Global route: 0 overflow (21.3% used), 804,967 um; setup +4.26 ps, hold
  -31.2 ps (estimated).
- Detailed route: 0 markers in the tenth pass, 1 h 25 min on 12 threads
  (beside other work), 12.9 GB:

  ::

     pass:     0      1     2     3    4   5  6  7  8  9
     markers:  27648  4780  3588  362  85  10 9  8  8  0

- ECO on the routed database (``eco_repair.tcl``, extracted parasitics
  read for WC and BC each):

  ::

     routed WC: setup WNS 22.0 TNS 0.0 ps, hold WNS -2.4 TNS -13.2 ps
     routed BC: setup WNS 288.5 TNS 0.0 ps, hold WNS -34.0 TNS -1836.5 ps
     routed: slew violations 48, capacitance violations 0
     [INFO RSZ-0038] Inserted 25 buffers in 35 nets.
     [INFO RSZ-0032] Inserted 1257 hold buffers.
     after hold repair WC: setup WNS 10.3 TNS 0.0 ps, hold WNS 31.4 TNS 0.0 ps
     after hold repair BC: setup WNS 288.5 TNS 0.0 ps, hold WNS 15.0 TNS 0.0 ps
     after hold repair: slew violations 0, capacitance violations 0
     cells added 1282, resized 12
     nets to route again: 2448

  The same session on run 9's routed database inserted 2,326 hold cells and
  took setup at WC from -10.4 to +5.8 ps and the slew misses from 36 to 0.

- ECO routing (``eco_route.tcl``, every signal wire removed, guides kept):
  0 markers in the ninth pass, 75.0 min on 12 threads, no antenna
  violation:

  ::

     pass:     0      1     2     3    4   5  6  7  8
     markers:  28110  4887  3497  329  47  9  4  4  0

Routing only the changed nets was tried first, on run 9's ECO database:
the router takes a net with wires as routed and skips it in its first three
passes, which worked with 40 nets' wires removed and no new cell (2,840
markers after the first pass), but with the ECO's 2,377 cells placed it
counted 1.56 million markers at 70% of the first pass, so the ECO's routing
session removes every signal wire and keeps the guides. Run 11's record
traces such counts to the wires that ``extract_parasitics`` rewrites in the
repair session, not to the new cells.

Sign-off
========

``signoff run signoff/coquina_bse.toml --record -j 12`` (signoff 1.6d, 35
min, beside the views): SIGNOFF FAIL, 25 checks pass, slack, clocks and
electrical fail, each on a few points. ``make checks``: 6 of 6 pass (SLVT
0.5% of 59,189 cells, top metal M7, straps 14.3% and 11.7%, scan shift,
reset, floorplan).

::

   fail setup/func/SS: -0.01561 ns (at least 0), u_regs.increments_q[14]$_SDFF_PN0_/QN to u_regs.g_counter[7].count_q[31]$_SDFF_PN0_/D; 2 of 30580 endpoints miss, by 0.02466 ns in all
   fail hold/func/FF: -0.003798 ns (at least 0), u_lane1.u_pipe.g_window[1].record_q[354]$_DFF_P_/QN to u_lane1.u_pipe.g_window[1].record_q[383]$_DFF_P_/SI; 1 of 30586 endpoints miss
   pass port_skew/func/SS/clk: 0.052889 ns (at most 0.05555), u_snap_ctrl.epoch_count[13]$_SDFFE_PN0P_/CLK at 0.3721, mean 0.425; 0 of 571 port registers over
   fail slew/func/TT: 77.884 ps (at most 60), u_lane1.u_pipe.result_record_q[354]$_DFF_P_/CLK; 3 of 13885 pins over
   fail slew/func/SS: 8 pins over; worst _59062_/A 0.5539 ns (at most 0.32), wire18298/Y 0.5463 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst wire18298/Y 28.82 fF (at most 23.04), wire18297/Y 24.57 fF (at most 23.04)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Setup WNS ``func`` SS / TT / FF
     - -10.4 (2 endpoints) / +210.7 / +305.0 ps
     - -15.6 (2 endpoints) / +192.5 / +285.9 ps
   * - Hold WNS SS / TT / FF
     - -41.5 / -64.7 / -79.0 ps
     - +20.7 / +9.8 / -3.8 ps
   * - Hold-failing endpoints SS / TT / FF
     - 21 / 254 / 545
     - 0 / 0 / 1
   * - Hold cells (share of standard cells)
     - 16,078 BUFx2 (23.9%)
     - 7,944, nearly all HB4xp67 (13.4%)
   * - Clock-pin slew at TT (limit 60 ps)
     - 146.1 ps, 62 pins
     - 77.9 ps, 3 pins
   * - Port registers beyond the skew limit
     - 7 (SS), 2 (TT)
     - 0 (worst 52.9 ps at SS, limit 55.6)
   * - Register clock mean at SS / TT / FF (sign-off)
     - 437.0 / 343.4 / 290.4 ps
     - 425.0 / 332.0 / 279.6 ps
   * - Data slew over 320 ps, SS / TT / FF
     - 36 / 4 / 16 pins
     - 8 / 2 / 0 pins, and 3 pins over the capacitance limit
   * - Routing markers
     - 0
     - 0
   * - IR drop VDD / VSS
     - 1.11% / 1.14%
     - 1.11% / 1.14%
   * - Power
     - 143.3 mW
     - 142.8 mW

What is left, and why:

- **Setup.** The worst path runs from ``u_regs.increments_q[14]`` through a
  152 ps ``HB4xp67`` that the hold repair after the tree put on the
  register's output, and then the counter's carry chain. The ECO left
  +10.3 ps at WC with a 5 ps margin; the full route after it and
  sign-off's libraries (RVT and its own sequential views beside the flow's)
  took 26 ps.
- **Hold.** One scan input at FF, -3.8 ps. The ECO's 15 ps margin at BC
  was not enough for its own full reroute.
- **Electrical.** The ECO's slew repair added long-wire buffers
  (``wire18297``, ``wire18298``) from estimated wires, and their routed nets
  came out longer. The routed ECO's margins (10% for slew and capacitance)
  are too small for the same reason.
- **Clock slew.** Three register clock pins in lane 1 at 77.9 ps, one leaf
  net; not analysed further.

ECO margins
===========

The full route after the ECO moved slack by up to 26 ps, so wider margins
were tried on run 10's routed database, the ECO's repair session alone (no
route; scratch builds, the slew and capacitance margin passed as a setting):

.. list-table::
   :header-rows: 1

   * - Hold / setup margin (ps), slew and capacitance margin
     - Hold after slew and setup repair (WC / BC)
     - Outcome
   * - 15 / 5, 10% (run 10)
     - -2.4 / -34.0 ps
     - 1,282 cells added; setup +10.3 ps at WC
   * - 25 / 25, 30%
     - -35.3 / -54.1 ps
     - stopped at the 10% buffer ceiling (RSZ-0060) after 6,823 hold cells
   * - 25 / 20, 10%
     - -2.4 / -34.0 ps
     - stopped at the 10% buffer ceiling after 6,796 hold cells
   * - 20 / 15, 20%
     - -2.4 / -34.0 ps
     - 9,001 cells added (94 for slew); setup +7.9 ps at WC, under its margin

Hold slack at BC lies densely between 15 and 25 ps, so every ps of hold
margin costs hundreds of cells, and the hold cells eat the setup margin in
turn. A wider margin is not the way to absorb the reroute. The next steps are
a second, small repair round on the routed ECO database for the few points
left (3 pins of slew, 1 hold and 2 setup endpoints), and routing that does
not move the untouched nets (the router's incremental passes, which failed
here with the ECO's cells in place, are to be understood first).

Not done in this run: chain order by clock leaf after the tree, lockup
latches between branches, one tree for the gated and ungated registers
(the hold classes put 100 FF endpoints in run 9 on paths that part at the
clock port), and a routed clock leaf with named layers or a non-default
rule. The hold cells stay at 13.4% of the standard cells against an aim of
about 5%.

The clock tree of the final database (`picture <run10_clock_tree.png>`_,
drawn by ``flow/scripts/floorplan_picture.py``): trunk buffers orange, leaf
buffers blue, clock gates red, macros grey.

::

   clock picture: clock gates 549 leaf buffers 1927 trunk buffers 724
