===================================================
Run 6: macros off the tree, clock gates clustered
===================================================

Run 6 starts from the placed database of run 5 (same RTL and placement) and
changes only the clock tree step. Before the tree, ``pre_cts.tcl`` takes the
24 macro clock pins off ``clk``. The tree builder still treats the 549 clock
gates as macro sinks, but its default clusters them in fours across up to
168 um, so ``CTS_ARGS`` now clusters them in eights within 50 um, as it does
the registers:

::

   [INFO FLW-0922] 24 macro clock pins taken off the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 549 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1540 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 50.0 um.
   [INFO CTS-0036]  inserted 49 delay buffers

After the tree, ``post_cts.tcl`` walks the tree from the clock port through
buffers only, so that no tap lies below a clock gate, and gives each book
column and each snapshot pair a ``BUFx12f`` driven from the net whose
arrival is nearest the target, 60 ps ahead of the register mean (slow
corner, estimated parasitics):

::

   [INFO FLW-0931] clk registers: 13826, latency mean 471.0, min 410.0, max 523.7
   [INFO FLW-0934] book_lane0_side0: 4 macros, clock 402.1 to 420.9, target 411.0
   [INFO FLW-0934] book_lane1_side0: 4 macros, clock 384.7 to 403.6, target 411.0
   [INFO FLW-0934] snapshot_slice3: 2 macros, clock 422.0 to 422.4, target 411.0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 5906 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11749 hold buffers.

The eight taps land 11 to 29 ps either side of the target, so the macros
are clocked 35 to 86 ps ahead of the register mean. A trial with
``-balance_levels`` gave the same latencies to the tenth of a picosecond and
was stopped.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, after the tree)
     - Run 5
     - Run 6
   * - Register clock latency, mean
     - about 580 ps
     - 471 ps
   * - Register latency spread, max - min
     - 280 ps
     - 114 ps
   * - Setup before repair
     - -445 ps, TNS -13.8 ns (after hold repair)
     - one endpoint at -6.8 ps, repaired
   * - Hold buffers
     - 13,584 (buffer limit raised to 40%)
     - 11,749 (default limit)
   * - Cell area after the tree
     - +4.8% in hold buffers
     - 27,221 um² (+3.1% in hold buffers)

Hold endpoints before repair were split about evenly between scan inputs
(2,676 under the 15 ps margin) and data inputs (2,409), read from the tree
database at the fast corner. The update-lane inputs are among the latter:
the ingress registers sit behind their own clock gate and are clocked about
55 ps after the mean, so their input hold misses by up to 58 ps at the fast
corner before repair.

At global route the first attempt was stopped in hold repair, with 1,820
endpoints and the worst one unmoved at -60.9 ps for over 1,000 iterations.
Read from the tree database with global-route parasitics at the slow corner,
the wires of some branch nets are slow: the buffer ``clkbuf_3_6_0_clk_regs``
sits 25 to 55 um from the leaf buffers it drives, and the wire to one of them
adds 62 ps with a 191 ps slew at its input. The branch buffers over the
snapshot strip are pushed off their branch points by the macros. The run
went on with the same tree (run 7).
