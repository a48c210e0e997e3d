========================================================
Hold ECO: routing the touched nets alone, and estimates
========================================================

Two probes on run 7's databases decided how hold is closed. Neither changed
the design.

Incremental detailed routing
============================

Input: run 7's ``5_4_eco_placed.odb`` (1,065 delay cells inserted and
legalised, the touched nets' wires destroyed and globally routed again).
Every other wire was kept. ``detailed_route -droute_end_iter 1`` at four
threads, OpenROAD 26Q2:

::

   dbg: signal nets 65636, without wires 2033
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 998551 violations.
       Completing 60% with 1584318 violations.
       Completing 80% with 2229989 violations.
   [INFO DRT-0199]   Number of violations = 2614307.

The first pass took 36 minutes and 14.5 GB. The marker report holds
Metal Spacing, Short, Min Area, Corner Spacing and Rect Only markers (at least
10,000 each) and 27,183 Lef markers on M2 to M5. They are spread over the
die: of the first 20,000, the densest 20 um squares hold 900 to 1,500 each,
and no net holds more than 70. The same count at 30% came in run 7's ECO
session at twelve threads, so the result repeats.

Diagnosis: with the routed wires kept, this router does not route only the
nets without wires here; it counts markers on the kept wires everywhere.
The ECO's routing session therefore removes every signal wire and keeps the
guides (``eco_route.tcl``), which is a full detailed route: 1 h 22 min at
twelve threads in run 8. Not run yet.

Estimated against extracted hold
================================

Run 7's routed database, hold with placement estimates under three clock
wire settings, against the sign-off figures on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Clock wire setting
     - Hold SS
     - Hold FF
   * - M5 (the flow's setting, 19 ohm/um)
     - +20.8 ps
     - +3.9 ps
   * - the platform's 51 ohm/um
     - +13.3 ps
     - -69.9 ps
   * - M3
     - +26.9 ps
     - -28.7 ps
   * - extracted (sign-off)
     - -46.1 ps
     - -57.6 ps

The global router keeps clock leaf nets on the signal layers (64k of the
clock nets' 74k guides on M1 to M3; ``MIN_CLK_ROUTING_LAYER`` reaches only
the trunk), and a leaf net of 21 sinks routed on M2 and M3 (2.0 kOhm in the
sign-off SPEF) gave its BUFx24 driver a 96 ps delay at FF. No single
clock setting matches extraction at both corners, so the setting stays at M5
and hold is to be closed on extracted parasitics, by the ECO.
