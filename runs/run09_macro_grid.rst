=====================================================================
Run 9: macro grid in every orientation, to GDS and a whole sign-off
=====================================================================

Inputs: frozen RTL (e132dbb), flow of commit 4bbb12f: run 8's macro gaps and
scan port buffers, the macro grid for R0, MY, MX and R180, a power check
after the grid, and a hold repair ceiling of 30% after the tree. Thread
counts as committed (eight, twelve for detailed route).

Flow
====

- Floorplan: ``check_power_grid`` passes on VDD and VSS (PSM-0040, all
  shapes connected); on run 8's floorplan database it fails (PSM-0069).
- Clock tree: hold repair first stopped at the default ceiling:

  ::

     final |       0 |   12234 |            0 |    +3.3% | -66.685 | -2636.906 | u_drain.epoch_low_q[11]$_SDFFE_PN0P_/SI
     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
     [ERROR RSZ-0060] Max buffer count reached.

  With ``-max_buffer_percent 30`` every endpoint reached the 15 ps margin
  (estimated) with 16,078 hold buffers (+4.3% area).
- Global route: 0 overflow (21.5% used), 819,140 um; setup +1.40 ps, hold
  -77.4 ps (estimated, not repaired).
- Detailed route: 1 h 18 min on 12 threads, 13.2 GB:

  ::

     pass:     0      1     2    3   4   5  6  7  8
     markers:  28531  4803  3862 396 49  9  3  3  0

- Final stage: the flow's power report reads 1.14% drop on VDD, 1.30% on VSS.
- ``make checks``: 6 passed, 0 failed (SLVT 0.4% of 67,266 cells; top metal
  M7, 23,960,237 shapes; straps 14.3% of M6 and 11.7% of M7 tracks; scan
  shift through 12 chains, 0 wrong bits; reset check; floorplan check).

Sign-off
========

``signoff run signoff/coquina_bse.toml --record -j 12`` (signoff 1.6d,
33 min): SIGNOFF FAIL, 25 checks pass, slack, clocks and electrical fail.
Routing (0 markers) and the scan port buffers pass now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 9
   * - Setup WNS ``func`` SS / TT / FF
     - +25.8 / +200.3 / +265.5 ps
     - -10.4 (2 endpoints) / +210.7 / +305.0 ps
   * - Hold WNS SS / TT / FF
     - -46.1 / -50.7 / -57.6 ps
     - -41.5 / -64.7 / -79.0 ps
   * - Hold-failing endpoints SS / TT / FF
     - 20 / 226 / 351
     - 21 / 254 / 545
   * - Hold TNS SS / TT / FF
     - -0.20 / -2.21 / -6.00 ns
     - -0.15 / -4.55 / -10.96 ns
   * - Routing markers
     - 12
     - 0
   * - Clock-pin slew at TT (limit 60 ps)
     - 74.8 ps, 6 pins
     - 146.1 ps, 62 pins
   * - Port registers beyond the skew limit
     - 1 (SS)
     - 7 (SS), 2 (TT)
   * - Data slew over 320 ps, SS / TT / FF
     - 7 / 0 / 0 pins
     - 36 / 4 / 16 pins
   * - Unbuffered scan ports
     - 8
     - 0
   * - IR drop VDD / VSS
     - 1.51% / 1.52%
     - 1.11% / 1.14%
   * - Power
     - 143.1 mW
     - 143.3 mW

Worst paths: setup ``u_drain.read_address[3]`` to
``u_snap_buffer.read_instrument[5]/D``; hold
``u_copy_arb.g_queue[1].entry1_q[227]`` to ``entry0_q[227]/D``; clock slew
at ``u_snap_buffer.g_slice[1].write_data_q[33]/CLK``.

Reading: the floorplan fixes did what they were for. Timing, the clock edges
and data slew are worse than in run 7. Repair after the tree ran with
estimated wires, and nothing repairs after routing. The next step is the
ECO on the routed database: extracted hold and slew repair, then its full
detailed route. That needs about 1 h 20 min more than this run had.
