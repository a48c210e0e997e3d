========================================
Coquina-BSE 1.0 release notes (draft)
========================================

Coquina-BSE 1.0 is the first release of the book snapshot capture engine of
the recorder chip, hardened flat as ``coquina_bse`` in ASAP7 at 900 MHz on
the seven-metal stack. It is built from the frozen RTL of commit e132dbb by
the flow of commit 4bbb12f (run 9).

**This release is not signed off.** The whole sign-off run on run 9's GDS
(signoff 1.6d, ``--record``) ended in SIGNOFF FAIL, with 25 checks passed
and the slack, clocks and electrical checks failed. Every figure below is
run 9's and will be replaced by that of the sign-off run.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - RTL and testbench
     - the RTL of every unit and the top, the self-checking testbench with
       its reference model and twelve runs, and the Murphi models of the
       snapshot protocol and the lane pipeline
   * - Constraints
     - ``func`` and ``shift``, by clock and interface, with the port budgets
       counted from the mean clock arrival
   * - Flow
     - the seven-metal platform trim, synthesis, floorplan, macro and pin
       placement, power grid, scan swap and stitch, clock tree and repair
       scripts, and the hold ECO scripts (not enabled)
   * - Sign-off
     - ``signoff/coquina_bse.toml`` with the locked limits, and
       ``signoff/pending`` with every open item
   * - Documents
     - specification, interface, integration notes, design review and
       these notes
   * - Run records
     - ``runs/``, with the table of runs and a record of each run that
       decided something
   * - Hand-off views
     - built by ``make views`` from run 9: GDS, abstract LEF, netlist, SDC,
       and SPEF and Liberty timing model for SS, TT and FF

Results of run 9
================

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Target
     - Specification
     - Run 9
   * - Sustained update rate
     - at least 600 M updates/s
     - 600 M updates/s (``workload``)
   * - Snapshot complete after its tick
     - at most 1,024 cycles
     - 377 cycles (``workload``), 371 cycles at the 9:7 split (``split``)
   * - Function
     - every testbench run passes
     - 12 of 12 runs on the RTL, the synthesized and the final netlist
   * - Coverage and mutants
     - 90% of lines and branches, 85% of mutants (70% in control)
     - 100% and 100%, 29 of 30 and 20 of 20
   * - Setup, ``func``, SS / TT / FF
     - WNS 0
     - -10.4 ps (2 endpoints) / +210.7 ps / +305.0 ps, **miss**
   * - Hold, SS / TT / FF
     - WNS 0
     - -41.5 / -64.7 / -79.0 ps, **miss**
   * - Clocks
     - clock-pin slew 60 ps at TT, port registers within 55.6 ps of the mean
     - 146.1 ps on 62 pins, 7 port registers up to 64.2 ps off, **miss**
   * - Electrical
     - Liberty and SDC slew limits
     - 36 pins over 320 ps at SS, 4 at TT, 16 at FF, **miss**
   * - Routing, DRC, LVS
     - clean
     - 0 markers, DRC and LVS pass
   * - Static IR drop
     - at most 2.5% per rail
     - 1.11% on ``VDD``, 1.14% on ``VSS``
   * - Strap share of M6 and M7 tracks
     - at most 25%
     - 14.3% and 11.7%
   * - SLVT share
     - at most 35%
     - 0.4%
   * - GDS layers
     - nothing above M7
     - top metal M7
   * - Scan
     - 12 chains, chain 11 on ``reg_clk`` alone
     - 11 chains of 1,216 to 1,301 flops and one of 59, shift simulation
       0 wrong
   * - Power at 900 MHz, TT, workload
     - figure
     - 143.3 mW

Open items
==========

Each item below stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Run 9 and cause
   * - Setup
     - -10.4 ps at SS on 2 of 30,580 endpoints (TNS -18.4 ps), from
       ``u_drain.read_address[3]`` to ``u_snap_buffer.read_instrument[5]``.
       Run 7 met setup by +25.8 ps. Run 9 carries 16,078 hold buffers from
       the tree stage against run 7's 11,749, and setup is not repaired
       after routing
   * - Hold
     - misses at every corner in both modes: -41.5 ps at SS (21 endpoints),
       -64.7 ps at TT (254), -79.0 ps at FF (545), worst from
       ``u_copy_arb.g_queue[1].entry1_q[227]`` to ``entry0_q[227]``. Hold is
       repaired after the tree with estimated wires, and the routed leaf
       nets on M2 and M3 are slower. The hold ECO on the routed database
       is off, since routing only its nets failed, and the full detailed
       route that it now needs has not been run
   * - Clock-pin slew
     - 146.1 ps at TT on 62 of 13,885 pins (limit 60 ps), worst
       ``u_snap_buffer.g_slice[1].write_data_q[33]``. Not repaired after
       routing
   * - Port register skew
     - 7 of 571 port registers beyond the ``clk`` limit at SS, worst
       ``u_regs.ctrl_q[1]`` 64.2 ps before the mean (limit 55.6 ps), and 2
       at TT
   * - Data slew
     - over 320 ps on 36 pins at SS (338.6 ps), 4 at TT, 16 at FF. Not
       repaired after routing

Notes for integration
=====================

The integration notes give the pins, supply straps, clock insertion delay,
port budgets, resets, scan chains and views of this release. Three limits
of the release matter to the top level:

- The abstract LEF has the bounding box as its size and covers the notch
  with obstructions on every layer, so the notch must be freed at the top
  level before the timestamp unit is placed.
- The IR figures hold every M7 strap at the supply along its whole length.
  The drop along the straps from where the top level feeds them has not
  been analysed.
- The Liberty models carry no crosstalk, model ``func`` only, and rest on
  the typical-only SRAM models, so every arc through a macro is an
  estimate.

One mutant survives in the mutant run: an inverted clock on one order-table
row gate, which loads the same values half a cycle early and changes no
output in any legal sequence.
