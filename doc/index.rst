===========
Coquina-BSE
===========

Coquina-BSE is the book snapshot capture engine of a market-data recorder.
It keeps the top four price levels per side for 256 instruments, fed by two
128-bit update lanes at up to 600 M updates/s, and at every interval tick
writes out a consistent snapshot of every instrument that changed since the
previous tick. A snapshot is complete within 1,024 cycles of its tick and
leaves on a 128-bit stream to the recorder's DMA. A register port on its own
clock carries enables, status and counters. The block runs at 900 MHz and is
hardened flat in ASAP7 on a seven-metal stack, with an L-shaped outline
around the chip's timestamp unit. The recorder chip carries 16 of them.

* `Specification <specification.html>`_: the design, its data flow, clocks,
  resets, formats, pipeline, snapshot protocol, floorplan, clock tree, power
  grid, and the main sizes and margins.
* `Interface <interface.html>`_: ports, words, register map, handshakes,
  resets and collisions, as seen from outside.
* `Integration notes <integration.html>`_: clocks, resets, port budgets,
  supply, metal stack and hand-off views.
* `Design review <design_review.html>`_: the faults found in the plan, their
  fixes and the checks that cover them.
* `Release notes <release.html>`_: releases 1.1 and 1.0, their sign-off
  verdicts, the results against the targets, the open items and the views
  delivered.
