===================================================
Run 17: ECO 1 on release 1.2's final database
===================================================

Release 1.3 clears ``MAX_LATENCY`` on a register write (interface, section
Register map). Run 17 made the change as an ECO on the final database of
release 1.2 (run 15's build, whose final DEF, netlists and SPEF equal run
16's) in the development build, with the ECO stages of ``eco/eco1.mk`` at
commit 0b3367f, and ended in the ECO configuration's ``--record`` sign-off
run. The bench and model side of the change is in the ECO's bench record.

Patch and synthesis
===================

``eco/rtl.patch`` decodes a clear strobe beside the ``CTRL`` write in
``bse_regs`` (a write access to 0x019) and takes it into the next state of
``max_latency_q`` in ``bse_snap_ctrl``, where a completion in the same cycle
loads the snapshot's latency and the clear alone loads 0. An assertion
beside the register checks the rule in every cycle, and a cover point
prints each write whose access cycle meets a completion. ``make eco1-synth``
synthesized the patched copy with the base's synthesis settings (flow
configuration above its floorplan section, don't-use list, platform and
SDC) in 2.1 min: 48,668 cells against the base's 48,441.

Registers that differ
=====================

Both netlists were cut at every register, clock gate and macro
(``eco1_cones.py cut``), so that each register input and output port
becomes an output of a combinational network whose inputs are the register
outputs and ports, named alike in both. ABC's combinational equivalence
check (``cec``) compared the two. Each failing output's register, all its
bits, is left out and the check repeated until the rest is proved equal;
then each bit left out is checked alone. The flat synthesis restructures
logic across the design (a structural comparison of the cones found 13,600
of 17,463 different), so only a functional check can answer the question.

::

   cec on 17463 outputs
     Networks are NOT EQUIVALENT.  Time =     9.54 sec
     Output out:u_snap_ctrl.max_latency[11]$_SDFFE_PN0P_/D: Value in Network1 = 1. Value in Network2 = 0.
   left out: u_snap_ctrl.max_latency[*]$_SDFFE_PN0P_ (32 inputs)
   cec on 17431 outputs
     Networks are equivalent.  Time =    16.41 sec
   proved equal: 17431 register inputs and outputs
   differ: 32 of the 32 left out

Only the 32 ``max_latency_q`` registers (named ``max_latency[i]`` after
synthesis) differ. Every other register input, every clock-gate enable,
every macro input and every output port is proved equal, the read data
path of the register port among them. The new decode is part of the
changed registers' cones.

The fan-in cones of the 32 registers in the patched netlist, back to
register outputs, hold 193 cells (42 INVx1, 34 OAI22x1, 25 BUFx2,
18 XNOR2x2, 11 OA211x2, 9 AND2x2 and 54 of 19 other kinds). They are fed
by 85 register outputs: the 32 ``latency_q`` and 32 ``max_latency`` bits,
the register port's 12 ``access_addr`` bits, ``access_valid`` and
``access_write``, the completion's ``armed_q``, ``lanes_done_q`` and
``snap_open``, the two copy queues' and the order table's valid bits, and
the reset synchronizer. The base
netlist's cones of the same registers held 207 cells. The bound on
``cells_added`` in the ECO configuration is this cone count, 193: the ECO
needs no new register and no repair cell.

The ECO
=======

``eco1_apply.tcl`` read the base's ``6_final.odb``, created the 193 cells
and their nets, connected their inputs to the registers' output nets found
by name, and gave the 32 registers their new next state. It then removed,
from the old next-state nets backwards, every gate that nothing read any
more: 168 (166 synthesis gates of the old comparator and multiplexers and
two buffers of the base's placement repair). Fillers were taken out, the new
cells started at the mean of the pins they connect to, and
``detailed_placement`` legalized them with every other cell locked. The
largest move from the starting point was 7.7 um. The scan flops keep their
cells, scan pins and chain order, and the clock tree was not touched.

::

   registers given a new next state: 32
   cells added from the patched netlist's cones: 193
   gates removed, read by nothing after the change: 168
   largest move of a new cell from its first place: 7.7 um
   nets to route: 294 (193 new)

The picture shows the base's cells in grey, the removed gates in blue where
they stood, and the new cells in red, with the snapshot control area
enlarged on the right. Most new cells sit among the 32 registers; the
decode of the write lies beside the register port's access registers at the
south-west, and a few completion gates beside the copy queues and the
order table, next to the registers that feed them.

.. image:: run17_eco1_cells.png

Route
=====

Only the 294 nets whose pins changed lost their wires
(``global_route -start_incremental`` and ``-end_incremental`` around the
edit). The detailed route ran with eight threads and every other wire kept.
The first session stopped in its third pass with DRT-1231 on a pin of a net
that the edit had not changed, the scan input of a register-port register
beside the new decode cells:

::

   [ERROR DRT-1231] Pin u_reg_port.access_addr\[0\]$_SDFFE_PN0P_/SI does not have access point
   ECO1: u_reg_port.access_addr\[0\]$_SDFFE_PN0P_/SI stopped an earlier session, its net _01841_ is routed again
   ECO1: 295 nets to route (1 of them after DRT-1231), the others keep their wires
   [INFO DRT-0199]   Number of violations = 0.
   ECO1: 0 routing markers left
   ECO1: routing took 29.2 min

The second session, with that net's wires also destroyed, ended with no
marker and no antenna violation. Sign-off's frozen check counts 489 nets
rerouted, against the 295 destroyed, since the router also moves the wires
of neighbours where it needs their tracks.

.. list-table:: Stage times (development build, beside the release run's base flow)
   :header-rows: 1

   * - Stage
     - Time (min)
   * - synthesis of the patched RTL
     - 2.1
   * - registers that differ and the patch (cut, ABC, cones)
     - 4.3
   * - apply and legalize
     - 0.6
   * - route session 1 (stopped, DRT-1231)
     - 25.5
   * - route session 2
     - 29.5
   * - extraction, timing check, fill, final stage and GDS
     - 9.6

Timing
======

Parasitics were extracted from the routed ECO database in a session of
their own and read for both corners. The changed paths (through the new
cells and into the 32 registers) keep far more than the margins (10 ps of
setup at WC, 15 ps of hold at BC), and the block's worst paths are the
base's, so no routed repair ran:

::

   worst setup slack at WC: 15.2 ps
   worst hold slack at BC: 10.4 ps
   new cells: 193, changed register inputs: 32
   changed paths: worst setup 453.1 ps (WC), worst hold 26.2 ps (BC)

Sign-off
========

``make eco1-views`` built the views of the ECO's final database (20.2 min,
four threads a session) and ``make eco1-views-commit`` copied the small ones
to ``views/eco1``. Then ``signoff run signoff/coquina_bse_eco1.toml --record
-j 6`` (signoff 1.6d) ended in SIGNOFF PASS with 30 checks passed in 91 min,
beside the release run's base flow, and wrote the configuration's rows of
``runs/signoff.csv``. ``make eco1-checks`` passed 6 of 6 and ``make
eco1-check-views`` 23 of 23 on the ECO's folder.

::

   PASS  frozen       7 of 7 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 2259 s
   PASS  bench        16 of 16 items passed, 2883 s
   PASS  gatesim      24 of 24 items passed, 4534 s
   PASS  mutants      2 of 2 items passed, 5239 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: cells_added=193 cells_removed=168 cells_resized=0 cells_moved=0 nets_rerouted=489
   SIGNOFF PASS coquina_bse_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found no change to the ports, pins, pin order, outline,
clock tree or the placement of any start cell other than the 168 removed
gates, which the configuration lists. The equivalence check proved the
ECO's final netlist against the patched synthesis register by register, and
the bench, the clear test of the ``regs`` run among them, passed on the
synthesized and the final netlists. Mutants (29 of 30, 20 of 20 in
control) and coverage (100% of lines and branches) ran on the patched RTL.

.. list-table:: Release 1.2 (run 16's sign-off) against the ECO (run 17's)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO
     - Limit
   * - setup, ``func``, SS / TT / FF (ps)
     - +15.2 / +204.7 / +292.4
     - +15.2 / +204.6 / +293.2
     - 0 (the ECO keeps +10 at SS)
   * - hold, ``func``, SS / TT / FF (ps)
     - +31.2 / +23.1 / +10.1
     - +30.4 / +23.1 / +10.4
     - 0 (the ECO keeps +5 at FF)
   * - setup, ``shift``, SS (ns)
     - +4.6
     - +4.61
     - 0
   * - port registers from the mean, SS / TT / FF (ps)
     - 51.1 / 46.0 / 43.5
     - 51.3 / 46.1 / 43.6
     - 55.6
   * - clock-pin slew, TT (ps)
     - 47.7
     - 47.7
     - 60
   * - data slew, SS (ps)
     - 315.8 (``place8742/A``)
     - 315.8 (``place8742/A``), 4.2 ps of margin
     - 320
   * - capacitance (fF)
     - 13.45
     - 13.45
     - 23.04
   * - static IR drop, VDD / VSS
     - 1.11% / 1.14%
     - 1.11% / 1.14%
     - 2.5%
   * - power, TT, workload (mW)
     - 142.77 (clock network 7.54)
     - 142.77 (clock network 7.54)
     - figure
   * - standard-cell area (um2)
     - 10,681
     - 10,683
     -
   * - wire length (um)
     - 659,368
     - 660,023
     -
   * - DRC, LVS, routing markers
     - 0, 7 of 7, 0
     - 0, 7 of 7, 0
     - clean

Not checked here: the ECO's figures were not compared with a record (the
``--record`` run writes it), and the release run on a fresh clone is run 18.
