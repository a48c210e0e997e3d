=============================
Coquina-BSE integration notes
=============================

Coquina-BSE is delivered as one hardened block, ``coquina_bse``, to be
placed 16 times on the recorder chip. Each copy is identical and has an
L-shaped outline whose north-east notch takes the chip's timestamp unit.
The outline, the pin edges and the macro placement are given in the
specification, section Floorplan.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1,111 ps (900 MHz)
     - 10 ns
     - enters on the south edge at x = 162 um
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk`` in both modes, south edge

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The
block contains its own clock trees. Every port budget below counts from the
mean clock arrival at the block's registers, so the top level must account
for the block's insertion delay when it balances the clock to the feed
handler, the timestamp unit and the DMA. The insertion delay is reported
with each routed run in the run records.

The two clocks may start, stop and drift independently. All crossings
between them are inside the block.

Resets
======

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
inside the block. Either can be asserted alone and released at any time.
Each must be held low for at least 40 ns (4 ``reg_clk`` cycles, 36 ``clk``
cycles), and both clocks must run while it is low. Inside the block each
pin reaches only the first flop of its synchronizer, over a path bounded to
one period of that synchronizer's clock, so the top level needs no timing
relation between a reset pin and either clock. What each reset clears
and what the ports show during and after it are given in the interface
specification, section Resets.

After the main reset, the block is ready for traffic once ``STATUS`` bits
1:0 read 1 and ``CTRL`` has been written with the lane, tick and drain
enables. Until then, ticks are dropped and counted, and the update lanes
hold ready low.

Port timing
===========

The budgets are the external share of the period at each port. Inputs are
driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 18 26

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
     - Left inside the block
   * - ``upd*``
     - ``func``
     - 0, 500 ps
     - 0, 500 ps
     - 581 ps
   * - ``ts_*``
     - ``func``
     - 0, 390 ps
     -
     - 691 ps
   * - ``snap_*``
     - ``func``
     - 0, 450 ps
     - 0, 450 ps
     - 631 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``func``
     - 0, 5 ns
     -
     - 4.97 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``func``
     -
     - 0, 5 ns
     - 4.97 ns
   * - ``scan_in``
     - ``shift``
     - 0, 3 ns
     -
     - 6.97 ns
   * - ``scan_out``
     - ``shift``
     -
     - 0, 3 ns
     - 6.97 ns

The inside share is the period less the external delay and the setup
uncertainty. The minimum delays of zero mean that hold at every port is met
inside the block. The lane ready outputs and ``snap_valid`` depend on
registers only, with no path from an input of the same stream in the same
cycle.

At the 9:7 lane split the busier lane can hold up to 64 updates back with
ready during a snapshot window, and about 43 at an even split (the
specification, section Lane split). The feed handler must buffer that
backlog. A full snapshot is drained about 1,550 cycles after its tick with
``snap_ready`` high, and the DMA can hold the stream off for about 2,500
cycles per full snapshot before a tick is dropped.

Supply and metal stack
======================

The block uses M1 to M7 only, and its GDS has no shape above M7. ``make
platform`` derives the seven-metal technology from the installed ASAP7 kit.
It removes M8, M9 and the pad layer, the cuts and vias above M7, and their
entries in the extraction tables, layer maps and rule decks, and links every
other file of the kit unchanged. Signals and the power grid share M1 to M7.
Parasitics of this block must be extracted with the trimmed tables, because
the kit's tables give different coupling on a seven-metal database.

The supply pins ``VDD`` and ``VSS`` are the block's vertical M7 straps,
which the top level must feed. With no layer above M7, the top level
connects to the straps on M7 itself, and it must reach every strap. The
straps take no more than 25% of the M6 and M7 tracks. The notch carries no
grid, no rows and no routing of the block, and is free for the timestamp
unit.

The static IR drop of this level is at most 2.5% of the supply on each
rail, measured from the M7 straps to the cells with 4 mW per 256x128 macro
and 2 mW per 128x64 macro at full load. The drop of the top level's own
grid down to the straps adds to it, so the chip's budget must hold 2.5% per
rail for this level and leave the rest to the top level.

Hand-off views
==============

``make views`` builds the hand-off views of the routed block from a clean
checkout:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the layout, M1 to M7
   * - LEF
     - the abstract, with the L-shaped outline, signal pins on their edges,
       the M7 supply pins and obstructions
   * - Liberty
     - the timing model of the block at the sign-off corners
   * - netlist
     - the final Verilog netlist with scan chains
   * - SPEF
     - the extracted parasitics
   * - SDC
     - the constraints of both modes, by clock and interface

The live-book and snapshot macros have a typical-only timing model, which
sign-off derates by 10%. Timing in the Liberty view that involves them is
an estimate.

Scan
====

The block has twelve scan chains on ``scan_in[11:0]`` and
``scan_out[11:0]``, enabled by ``scan_en``. Chains 0 to 10 shift on ``clk``
and chain 11 on ``reg_clk``, both at 100 MHz. While ``scan_en`` is high,
every macro's chip enable is held low.
