========================================================
ECO 1: the bench and the model for the MAX_LATENCY clear
========================================================

From release 1.3 a register write to ``MAX_LATENCY`` clears it at the end
of the write's access cycle, and a snapshot that completes in that cycle is
applied after the clear (interface, sections Handshake, Register map and
Counter timing, and the table of requests that meet). The frozen bench wrote
a random word to every read-only register, ``MAX_LATENCY`` among them, and
then required ``MAX_LATENCY`` to be non-zero after a snapshot, so its
``regs`` run fails on the patched design. The bench and the reference model
are changed by ``eco/tb.patch`` and ``eco/model.patch``, which ``make
eco1-src`` applies to the copy in ``build/eco1/src`` together with the RTL
patch. The bench keeps its twelve runs and their plusargs.

Reference model
===============

The model did not follow ``MAX_LATENCY`` before. It now keeps the values
that the register may hold as a list of spans, and folds three kinds of
event into them: a read, a write (the clear) and a snapshot completion.
None of them is seen at the ports in its own cycle, so each is known to lie
between two cycles:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Earliest cycle
     - Latest cycle
   * - read or write
     - the cycle in which the request is raised
     - the cycle of its ``reg_ack``
   * - completion of a snapshot of *n* records, tick in cycle *t*
     - *t* + max(*n*, 1), since records enter the set at most one per cycle
     - two cycles after its header beat is first offered

Events that can fall in either order are tried in every order their
cycles allow. Within one cycle a read comes before a write, and a write
before a completion, which is the interface's rule. A completion sets each
span to the larger of the two, a write sets the register to 0, and a read
must lie in a span of at least one order, after which the register is known
exactly. A group of events is folded only when no tick still in flight and
no register access still waiting for its ``reg_ack`` can complete or land
before its end. At a main reset every open tick becomes a completion that
may or may not have happened, the events are folded, and the register
starts again from 0. The register reset changes nothing in the model.

Bench
=====

Every read of ``MAX_LATENCY`` in ``check_registers`` now goes to the model,
in place of the old checks (0 with no snapshot, non-zero after one). The
bounds by the longest tick-to-header delay and by 1,024 cycles stay. The
``regs`` run (``+test=regs +seed=8``) writes every read-only register except
``MAX_LATENCY``, as before, then writes ``MAX_LATENCY`` and requires 0. It
also holds the tests of the clear (``tb/latency_clear_test.svh``):

* Before any snapshot, a read, a write and a read give 0. A write is then
  made right after the tick of a first snapshot of 130 records, whose
  ``reg_ack`` the bench requires within 130 cycles of the tick, and the
  read after the snapshot must give at least 130.
* A write then a read give 0, and the next snapshot's latency follows. An
  empty snapshot in an idle block completes a fixed number of cycles after
  its tick, so its latency is measured (4 cycles in every seed run) and
  required again after a second write. A longer snapshot raises the
  register, a shorter one leaves it, and a write followed by an empty
  snapshot brings it back to 4.
* Writes swept across the completion of an empty snapshot. Each step first
  drains a snapshot of 8 to 28 records, so the register stands above 4, and
  reads it. The write is raised a fixed number of ``reg_clk`` edges after a
  reference edge, and the tick is requested 29 to 39 ``clk`` cycles after
  that edge, one cycle a step, in four passes. A read after each step must return
  exactly 0 or 4. Any other value, the higher one kept by a lost clear
  among them, fails, and the run fails unless both values are seen.
* A write in the first access after a main reset, in mid-traffic, then a
  read, which must give 0 because the reset cleared ``CTRL``. A write in
  the first access after a register reset alone, in mid-traffic. Both are
  made twice, with reads before the reset, after the write and some
  thousand cycles later, checked by the model, and a drained
  ``check_registers`` after each.

The patched RTL prints one ``COVER max_latency_clear_meets_completion``
line in every cycle in which a write's access cycle meets a completion. The
bench cannot see that cycle, so the lines in the run's log are the count.
Each sweep pass shows one crossing, ``000000LLLLL`` (0 for a write after the
completion, L for 4), and one cover line.

Results
=======

``make eco1-src``, then ``signoff run signoff/coquina_bse_eco1.toml --only
lock,design,bench --out build/eco1-bench/signoff-bench -j 4`` (signoff
1.6d): lock 3 of 3, design 14 of 14 and bench 16 of 16 items pass. The
twelve runs took 28.5 s together (limit 40 s).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Run
     - Result
     - Wall time (s)
     - Notes
   * - ``test=workload,seed=1``
     - pass
     - 1.16
     - ``FIGURE update_rate_mups 600.0``, ``FIGURE snapshot_latency_cycles 377``
   * - ``test=bursts,seed=2``
     - pass
     - 1.20
     -
   * - ``test=epochs,seed=3``
     - pass
     - 0.37
     -
   * - ``test=ticks,seed=4``
     - pass
     - 3.52
     -
   * - ``test=drain,seed=5``
     - pass
     - 1.77
     -
   * - ``test=malformed,seed=6``
     - pass
     - 0.63
     -
   * - ``test=split,seed=7``
     - pass
     - 0.76
     - 600.0 M updates/s, latency 371 cycles at 9:7
   * - ``test=regs,seed=8``
     - pass
     - 3.28
     - 4 cover lines, all ``latency 4``. 24 writes left 0 and 20 left 4
   * - ``test=resets,seed=9``
     - pass
     - 5.03
     -
   * - ``test=enables,seed=10``
     - pass
     - 0.56
     -
   * - ``test=copyload,seed=11``
     - pass
     - 1.50
     -
   * - ``test=regreset,seed=12``
     - pass
     - 9.11
     -

Only the ``regs`` run writes ``MAX_LATENCY``, so the other runs print no
cover line. The same bench binary was run on ``+test=regs`` with other
seeds, which change the ``reg_clk`` phase and the traffic. Every run passed
and found the empty snapshot's latency at 4:

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Cover lines
     - 5
     - 4
     - 4
     - 4
     - 3
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4

``signoff run ... --only coverage --out build/eco1-bench/signoff-coverage
-j 4``: 482 of 482 lines and 221 of 221 branches (100% and 100%).
``signoff run ... --only mutants --out build/eco1-bench/signoff-mutants -j
4``: 29 of 30 caught (96.7%, bar 85%) and 20 of 20 in control (bar 70%).
The mutant drawn in the new logic, the clear-or-longer term of
``max_latency_q`` stuck at 0, is caught by the ``epochs`` run through the
model. The survivor is the one of release 1.2, an inverted clock on one
order-table row gate.

Unpatched design
================

The two bench patches were applied to a copy with the frozen RTL
(``build/eco1-bench/unpatched``), and the bench was built with the sign-off
run's own Verilator and make command lines, pointed at that copy. Eleven
runs pass. The ``regs`` run fails at the first check after the write, in
``check_registers`` and then in the test's own read:

::

   ERROR: [10748000 ns, cycle 9666] MAX_LATENCY reads 137 in an access between cycles 9585 and 9665, expected 0
   ERROR: [10848000 ns, cycle 9756] MAX_LATENCY reads 137 after a write to it, 0 expected

Every later write of the run keeps the higher value as well, for example
``MAX_LATENCY reads 169 after a write next to the completion of an empty
snapshot, over 169; 0 or 137 expected``. On the frozen design the writes
before any snapshot cannot fail, because the register is 0 or the write
comes before the first completion.

Not done
========

The gate-level runs on the ECO's synthesized and final netlists were not
run here. The netlists have no cover point, so the count of meeting writes
comes from RTL runs only. No run found the patched RTL against the
interface text.
