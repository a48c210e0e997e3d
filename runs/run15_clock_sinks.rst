=======================================================
Run 15: a leaf of their own for far register clock pins
=======================================================

Inputs: run 14's flow up to its routed ECO database (``5_4_eco.odb``; every
stage key up to the ECO unchanged), and the second repair round of commit
c90bf33. The RTL is the frozen one (e132dbb). Run 15 reran the second round
and the final stage in the main build (``make flow-final``, eight threads,
routing on twelve).

Cause
=====

Run 14's whole sign-off run failed on clock-pin slew only: 74.2 ps at TT on
``u_regs.g_counter[2].count_q[0]`` and ``count_q[1]`` (limit 60). The
second round had seen both (76.6 ps at WC on its own extraction) and left
them, since no other leaf of their gate lay within half their distance:

::

   clock sink u_regs.g_counter\[2\].count_q\[0\]$_SDFF_PN0_/CLK: slew 76.6 ps, 27.1 um from
     clkbuf_2_2__f_u_regs.g_counter\[2\].counter_clk under u_regs.g_counter\[2\].u_gate.u_icg,
     stays: no other leaf nearer than 13.5 um

Their leaf buffer (``BUFx24``) sits beside the other six registers of its
net, and the two registers sit 27 um west of it; the last 27 um of wire add
21.6 ps and bring the slew from 11.7 ps at the buffer to 72.6 ps at the pins
(TT, sign-off's parasitics, an OpenSTA session on run 14's final database).

Fix
===

A register clock pin over the round's slew target that no nearer leaf can
take now gets a leaf of its own (``eco_fix.tcl``, step 2b): a copy of its
leaf buffer, placed at the centre of the pins it takes and driven from the
leaf's own input net, so that the registers stay at their leaf's level of
the tree. Clock gates keep their place: the copy path's gates hang one level
up on purpose (run 14's record), and sign-off's slew limit holds at the
registers' clock pins. The new buffer is legalised with the round's other
new cells, and its nets are routed with the changed nets.

::

   new leaf clkbuf_eco_leaf_0 (BUFx24_ASAP7_75t_L) beside clkbuf_leaf_29_clk_regs at (130.2, 67.6) um for 1 sinks
   new leaf clkbuf_eco_leaf_1 (BUFx24_ASAP7_75t_L) beside clkbuf_2_2__f_u_regs.g_counter\[2\].counter_clk at (126.8, 54.8) um for 2 sinks
   new leaf clkbuf_eco_leaf_2 (BUFx24_ASAP7_75t_L) beside clkbuf_2_2__f_u_regs.g_counter\[1\].counter_clk at (156.5, 44.4) um for 3 sinks
   after hold repair WC: setup WNS 15.2 TNS 0.0 ps, hold WNS 38.7 TNS 0.0 ps
   after hold repair BC: setup WNS 286.9 TNS 0.0 ps, hold WNS 10.6 TNS 0.0 ps
   cells added 4, resized 1, delay cells made smaller 4, clock sinks moved 6, new leaves 3
   nets to route again: 33

The 33 nets routed with every other wire kept in 10 min 50 s, with 0
markers and no antenna violation.

Result
======

``signoff run signoff/coquina_bse.toml --only clocks,slack -j 12`` (signoff
1.6d) on run 15's final database:

::

   PASS  slack        36 of 36 items passed, 266 s
   PASS  clocks       16 of 16 items passed, 960 s
   slew/func/TT 47.712 ps (at most 60), scan_lockup_10_690/CLK; 0 of 14531 pins over
   port_skew/func/SS/clk 0.051118 ns (at most 0.05555), u_drain.epoch_low_q[1]$_SDFFE_PN0P_/CLK at 0.4759, mean 0.4248
   port_skew/func/TT/clk 0.045955 ns (at most 0.05555)
   port_skew/func/FF/clk 0.043484 ns (at most 0.05555)

.. list-table:: Run 14 against run 15 (sign-off figures; run 15 from the run above)
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - clock-pin slew at TT (ps, limit 60)
     - 74.2, 2 pins over
     - 47.7, none over
   * - setup, ``func``, SS / TT / FF (ps)
     - +15.2 / +206.1 / +292.3
     - +15.2 / +204.7 / +292.4
   * - hold, ``func``, SS / TT / FF (ps)
     - +34.6 / +23.1 / +9.9
     - +31.2 / +23.1 / +10.1
   * - port registers from the mean, SS / TT / FF (ps)
     - 50.8 / 46.0 / 43.3
     - 51.1 / 46.0 / 43.5
   * - hold cells of standard cells (``hold_kinds.py``)
     - 5,771 of 57,665 (10.0%)
     - 5,771 of 57,668 (10.0%)

The whole sign-off run of this flow is the release run of 1.2 (run 16).

Inside the tree
===============

An OpenSTA session on run 15's final database with the TT parasitics of the
run above, walking the clock network from ``clk`` and ``reg_clk`` through
buffers and clock gates, reads these input slews at TT:

::

   KIND buffer pins 2830 over60 201 over100 89 over200 27 max 266.2
   KIND register pins 14620 over60 0 over100 0 over200 0 max 47.7
   KIND dummy pins 405 over60 0 over100 0 over200 0 max 30.8
   KIND gate pins 549 over60 2 over100 1 over200 0 max 102.5
   KIND macro pins 24 over60 0 over100 0 over200 0 max 30.5

Sign-off holds the register clock pins to 60 ps and every pin to the
Liberty limit (320 ps), and both pass. The tree's own buffer inputs reach
266 ps: the trunk nets one level above the leaves drive 10 to 16
``BUFx24`` leaf buffers over long M4 to M7 wires (for example
``clknet_3_4_0_clk_regs`` and ``clknet_2_2_0_u_copy_arb.g_queue[1].entry0_clk``).
The copy path's two first-entry gates, hung one level up (run 14), see 92.8
and 102.5 ps at their ``CLK`` pins. The leaves regenerate the edge, so no
register sees it, but slow trunk edges add latency and make the tree's
arrival depend more on the wire. They are listed as an open item.

Gated against ungated registers on the final database, with the flow's
libraries and sign-off's parasitics (``clock_report.tcl``, one corner a
session), against the tree stage's placement estimates of run 14:

::

   clock WC SS.spef gated: 12286 pins, latency mean 454.3, min 375.9, max 521.4 ps
   clock WC SS.spef ungated: 1540 pins, latency mean 458.3, min 392.7, max 509.3 ps
   clock BC FF.spef gated: 12286 pins, latency mean 299.5, min 245.3, max 352.8 ps
   clock BC FF.spef ungated: 1540 pins, latency mean 309.5, min 249.3, max 349.0 ps

.. list-table:: Register latency means (ps), tree-stage estimate against extraction
   :header-rows: 1

   * - Registers
     - WC, estimate (run 14, tree stage)
     - WC, extracted (run 15, final)
     - BC, estimate
     - BC, extracted
   * - gated (12,286)
     - 462.8
     - 454.3
     - 298.2
     - 299.5
   * - ungated (1,540)
     - 480.1
     - 458.3
     - 319.4
     - 309.5

The extracted gated and ungated means lie 4.0 ps apart at WC and 10.0 ps at
BC (estimate: 17.3 and 21.2 ps). The estimate is 8.5 ps late on the gated
registers and 21.8 ps late on the ungated ones at WC.

Port registers
==============

The port registers' worst is 51.1 ps from the mean at SS (aim 50, limit
55.6). The latest 23 port registers are all in ``u_drain`` and lie within
3 ps of each other; the latest 16, ``epoch_low_q``, share
``clkbuf_leaf_69_clk_regs`` (OpenSTA sessions at SS with the flow's
constraints and sign-off's SS parasitics of run 14, on run 14's final
database and, for the leaves' arrivals below, on run 15's, of which the
33 nets that run 15 routed again keep run 14's parasitics). Its clock comes from ``clk`` through four
delay buffers, six trunk buffers and a repeater that the tree builder put on
a long trunk net (``wire11527``, ``BUFx16f``), which drives ten leaf buffers;
that repeater and the leaf after it take 69.7 and 90.0 ps at SS, the leaf
with a slow edge at its input. Every other leaf of the ungated tree within
60 um arrives within 10 ps of it, and the leaves nearby that drive clock
gates arrive 117 to 242 ps earlier, so no move of these registers in the routed database brings
them 5 ps earlier without a long wire or a large shift. Nor does the
repeater's size: in an OpenSTA session on run 15's final database (SS, the
flow's constraints, sign-off's SS parasitics kept), ``replace_cell`` on
``wire11527`` moved ``epoch_low_q[1]`` against the register mean by -0.6 ps
for ``BUFx12f_ASAP7_75t_SL``, and by +4.3 to +34.9 ps for every other size
and flavour tried (``BUFx24`` SL and L, ``BUFx16f`` L, ``BUFx12`` and
``BUFx10`` SL and L, ``BUFx8``, ``BUFx6f``, ``BUFx5`` and ``BUFx4f`` SL),
since a larger one loads the trunk above it and a smaller one drives the
long wire more slowly. What limits the
figure is the trunk above those leaves, which only a tree with shorter wire
between its buffers can change.

A tree stage trial tried that: run 14's tree scripts from run 12's placement
with ``-distance_between_buffers 50`` added to the tree builder's arguments
(a scratch build, placement estimates, clock wires at M5's resistance):

::

   [INFO FLW-0931] clk registers: 13826, latency mean 473.2, min 399.5, max 575.1
   [INFO FLW-0936] port registers: 571, 31 given a clock buffer, then 0 early and 36 late by over 40 ps of the mean 473.2
   [INFO RSZ-0032] Inserted 3889 hold buffers.

against run 14's tree stage (the same lines of its log: latency mean 463.2,
min 389.0, max 526.3; 11 port registers given a buffer, 53 late; 1,832 hold
buffers inserted). The trial has fewer late port registers, but a later and
wider latency and more than twice the hold buffers on the placement
estimate, and the estimate does not see the slow trunk edges that the
routed database has. It was not taken or routed: a tree change reruns the
flow from the tree stage (about three hours on this machine), and run 15 is
the release candidate.
