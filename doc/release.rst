===========================
Coquina-BSE release notes
===========================

2.0
===

Coquina-BSE 2.0 is the block's next base, laid out again on every layer from
release 1.3's RTL. Its function, pins, outline, macros, power grid, clocks,
modes, scan chains, port budgets and limits are those of release 1.3, and
release 1.3's ``MAX_LATENCY`` clear is now in the RTL itself. What changes is
one mend in the register port, the rule for ``scan_en``, the layout and the
flow that makes it:

- **Register port.** The request fields (write flag, address and data) and
  the response register have no reset. In release 1.3 the register reset
  cleared the request fields in the edge that dropped the request, while
  the ``clk`` side could still see the request for up to two more ``clk``
  edges; a main reset that ended in that window let the ``clk`` side make an
  access from the cleared fields (a read of 0x000 in simulation, any mix of
  old and cleared bits in silicon, so a write could land on ``CTRL`` with
  bits that software never wrote). A request that the ``clk`` side serves
  after a register reset now carries its own fields. Nothing changes at the
  pins or in the handshake's timing.
- **``scan_en`` window.** ``scan_en`` must not change from 3.2 ns before to
  0.7 ns after a rising edge of ``clk`` or ``reg_clk`` at its pin (integration
  notes, Scan). Release 1.3's rule let it change just after the last edge,
  which the scan flops, whose clock arrives up to about 0.66 ns after the
  pin's edge, could take on that edge. A check times every path from
  ``scan_en`` at SS and FF on the final database.

- **Spare cells.** 1,206 spare cells in 34 clusters (2.1% of the standard
  cells) stand on the rows, so that a later change can be made on the metal
  layers alone: inverters, NAND2, NOR2, AOI and OAI gates, XOR and XNOR,
  the buffers and the delay cell that repair uses, and 109 scan flops, all
  of the L flavour, with their inputs on tie cells of their own cluster.
  Every register has a cluster within about 30 um. The spare flops are
  clocked from ``clk`` on the tree's leaves and stand in no chain. The map
  and the splice of a spare flop into a chain are in the integration notes,
  section Spare cells and metal-only ECOs.
- **A flow that repeats.** Every stage runs on seven threads but the global
  route, which runs on one, and the tree
  stage no longer orders a removal by memory address, so a build gives the
  same databases, GDS and views whatever runs beside it. A stage runs again
  only when its key differs from the key of its last run. ``make
  check-rebuild`` compares a build with release 2.0's fingerprints.
- **Clock tree.** The last trunk level's repeaters stand at the centre of
  their leaf buffers, the clock root has a repeater of its own, macro taps
  are taken within 60 um, and the routed ECO gives the trunk nets whose
  slew passes 85 ps at WC on their extracted wires a repeater halfway to
  their far loads, to keep every input pin of the clock network at most
  100 ps at TT (release 1.2: 90 pins over it, 266 ps at worst).
- **Data slew.** Long data nets are split halfway in the second repair
  round, to keep every data pin 5% inside the 320 ps Liberty limit at SS
  (release 1.2: 315.8 ps).
- **ECO scripts.** The functional-ECO scripts of release 1.3 are kept in a
  generic form (``eco/eco.mk``, ``ECO_NAME``) that starts from release 2.0's
  final database. They create cells, so a metal-only ECO needs an apply step
  of its own that only reconnects spares.

- **Second repair round.** The round on the routed database reads the port
  budgets from the tree as the routed ECO left it, as sign-off does, and its
  hold repair keeps 50 ps of setup at WC on the paths that it delays, since
  a new cell's nets have no wires yet. Without both, release 2.0's first
  final database (run 24) missed setup by 27.1 ps at SS behind
  ``snap_ready``. It shrinks delay cells and repairs setup on every path
  under 15 ps at WC, the +10 ps aim at SS with 5 ps for its route.

Release 2.0 is signed off on run 26's final database: the ``--record`` run
ends in SIGNOFF PASS with 29 checks passed, and the ``--release`` run at
commit 2f583aa in SIGNOFF PASS with its record met (17 of 17). Setup is
+16.8 ps at SS, hold +8.7 ps at FF,
power 143.5 mW at TT (clock network 8.08 mW), the port registers lie within
44.5 ps of the mean at SS, and the clock network's input pins are at most
82.8 ps at TT. Hold cells are 12.0% of the standard cells, against the aim
of release 1.2's 10.0%. The ``clk`` register mean insertion delay is 499.5
ps at SS (release 1.2: 422.5 ps): a top level balanced to release 1.2 or 1.3
must be balanced again (integration notes, Insertion delay). The functional
ECO scripts and the routed ECO's first round still read the port budgets
that the flow fixed after the tree.

Release 1.3 stays buildable from its own commit, ba9a28c: a fresh clone of
that commit with an empty ``build/`` and ``make signoff``, with the machine
to itself until the base's tree stage has ended, as its README says.

1.3
===

Coquina-BSE 1.3 changes one register. A register write to ``MAX_LATENCY``
(0x019), whatever its data, now clears it, so software can read the longest
tick-to-complete time of each measurement window and start the next window
with a write. In release 1.2 the write was ignored, and the register held
the longest time since the main reset.

- **The clear.** The write clears the register at the end of its access
  cycle. A snapshot that completes in that access cycle is applied after the
  clear, so the register then holds that snapshot's latency. The completion
  cycle is not visible at the ports, so seen from the port a write that
  meets a completion leaves either 0 or that snapshot's latency. The
  interface specification gives the rule in section Register map and the
  reads around a clear in section Counter timing.
- **The write is acknowledged as before.** It gets one ``reg_ack`` with 0
  on ``reg_rdata``, like every write.
- **Software that writes every register.** A loop that writes a word to
  each register, which left ``MAX_LATENCY`` unchanged in 1.2, now clears it.

Nothing changes at the pins. The reset values are those of 1.2: the main
reset clears ``MAX_LATENCY``, and the register reset alone changes no
register. Every other register, the handshake and its timing, the counter
timing, the port budgets and the limits are those of 1.2. The change is made
as an ECO on the signed-off database of release 1.2 (commit 68a6a48), whose
RTL stays frozen.

- **The ECO.** The patched RTL was synthesized with release 1.2's
  settings. Only the 32 ``MAX_LATENCY`` registers have a different next
  state; their new fan-in cones, 193 cells with the write's decode, took
  free sites near their loads, 168 gates of the old logic were removed, no
  other cell moved, and only the changed nets were routed again. The clock
  tree, the scan chains and their order, the pins and the outline are
  release 1.2's. The block has no spare cells, so the change uses every
  layer.
- **Views.** Release 1.3's LEF, Liberty models and SDC are in
  ``views/eco1``. They differ from release 1.2's in the ``clk`` pin's
  capacitance (18.81 against 18.80 fF) and in timing values; the LEF and
  the ``shift`` SDC are unchanged. Scan patterns are generated from the
  scan netlist written from the final database.

Results
-------

Run 17, the ECO on release 1.2's final database in a development build
(commit 0b3367f's ECO stages), ends its ``--record`` sign-off run on the
configuration ``coquina_bse_eco1`` in SIGNOFF PASS with 30 checks passed
(signoff 1.6d). Against release 1.2 (run 16): setup +15.2 ps at SS (the
same), hold +10.4 ps at FF (+10.1), port registers 51.3 ps from the mean at
SS (51.1), data slew 315.8 ps at SS against 320 (the same), power 142.77 mW
at TT (the same), 57,693 standard cells (57,668). ``make eco1-checks``
passes 6 of 6 and ``make eco1-check-views`` 23 of 23.

The release run of 1.3 (run 19, commit ba9a28c, a fresh clone with an empty
build) rebuilt release 1.2's databases and the ECO's byte for byte and ends
both ``--release`` runs in SIGNOFF PASS: ``coquina_bse`` with 30 checks
passed (record 17 of 17) and ``coquina_bse_eco1`` with 31 passed
(record 17 of 17, frozen 7 of 7). ``make checks``, ``make check-views``,
``make eco1-checks`` and ``make eco1-check-views`` pass on the two final
databases. An earlier release run (run 18) failed the rebuilt check: its
base's tree stage ran beside other runs and gave another database. The
frozen tree stage orders a removal by object handles, that is by memory
address, so it repeats release 1.2 only with the machine to itself; a new
check, ``make check-rebuild-base``, compares each stage's database with
release 1.2's and names the first that differs.

1.2
===

Coquina-BSE 1.2 keeps the RTL (e132dbb), constraints, floorplan, placement,
limits and testbench of 1.1, and changes what comes after the placement:

- **Scan chains stitched again after the clock tree.** The chains were
  stitched by location before the tree existed, and 3,180 of release 1.1's
  hold cells sat on scan hops between clock leaves. The tree stage now
  orders each chain by leaf and by gate (``flow/scripts/scan_restitch.tcl``)
  and puts a ``DLLx1`` lockup latch on each hop whose clocks part at a
  shared net or above: 646 latches, 12 chains, the 11 ``clk`` chains of
  1,256 or 1,257 flops and chain 11 with the 59 ``reg_clk`` flops. The
  chain file, the scan netlist view and the integration notes' chain table
  are written from the database after the re-stitch.
- **The copy path's later stages one level up the tree.** The gates of the
  copy queue's first entries and of the snapshot slices hang one level
  higher, so that their registers' clock comes earlier than that of the
  stage before them (run 14).
- **Far register clock pins get a leaf of their own.** The second repair
  round gives a register clock pin over its slew target, that no nearer
  leaf can take, a copy of its leaf buffer at its centre (run 15).
- **Liberty models at the cause.** Each clock-to-output arc is the flat
  arrival at the output pin, with the wire from the driver to the pin, so
  no arc of the model is earlier than flat timing (release 1.1: 10.45 /
  9.71 / 9.56 ps early at SS / TT / FF on ``snap_*``).
- **Views committed and compared.** The abstract LEF, the Liberty models at
  SS, TT and FF and the ``func`` and ``shift`` SDC carry no date or path,
  are committed in ``views/``, and the sign-off run's rebuilt check compares
  them with the ones it builds; ``make signoff`` builds the views first.

**This release is signed off.** Its release run (run 16) took a fresh
clone with an empty ``build/`` under /var/cache, built every stage in one
session (3 h 18 min to GDS on this 15-core machine), and ran
``make signoff SIGNOFF_ARGS='--record -j 12'``, which builds the views
before the sign-off run: SIGNOFF PASS with 29 checks passed, among them the
lock, which the clone could reach, and the rebuilt check, which found the
committed views equal to the built ones. ``make checks`` then passed 6 of
6. With the record committed, ``signoff run --release -j 12`` on the same
build ended in SIGNOFF PASS with 30 checks passed, its record comparison 17 of 17 among them, and ``make check-views`` passed 23 of 23 (its nine self-tests fail on corrupted views, as they must). The
clone was made at commit 076058f and brought to a3f36fa after its ECO stage;
the commits between change the second repair round, the committed views and
records, so make kept the earlier stages by their content keys. The final
DEF, netlists and SPEF equal those of run 15, the same flow in the main
build. Release 1.2 is commit 68a6a48, and the commits after a3f36fa up to it
add the record, records and notes and change no input of the flow.

The hand-off views are the set of 1.0 (see Contents under 1.0), built by
``make views`` from run 16's final database; the LEF, Liberty and SDC views
are the ones committed in ``views/``.

Results
-------

.. list-table:: Release 1.1 (run 12) against release 1.2 (run 16)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - 1.1
     - 1.2
   * - Setup, ``func``, SS / TT / FF
     - WNS 0
     - +15.7 / +187.1 / +283.8 ps
     - +15.2 / +204.7 / +292.4 ps
   * - Hold, ``func``, SS / TT / FF
     - WNS 0
     - +20.3 / +16.2 / +6.7 ps
     - +31.2 / +23.1 / +10.1 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 49.8 ps
     - 47.7 ps
   * - Port registers from the mean, worst corner (SS)
     - at most 55.6 ps; aim 50 ps
     - 54.0 ps
     - 51.1 ps (open: aim 50 ps)
   * - Hold cells
     - aim about 5% of the standard cells
     - 7,949 of 59,194 (13.4%), 3,180 on scan hops
     - 5,771 of 57,668 (10.0%), 598 on scan hops
   * - Scan
     - 12 chains, chain 11 on ``reg_clk`` alone
     - 11 chains of 1,216 to 1,301 flops and one of 59, no lockup latch
     - 11 chains of 1,256 or 1,257 flops and one of 59, 646 lockup latches; shift simulation of the final netlist 0 wrong
   * - Liberty clock-to-output against flat timing
     - no arc earlier
     - 10.45 / 9.71 / 9.56 ps early at SS / TT / FF
     - equal to flat timing at every corner (``make check-views`` 23 of 23)
   * - Function, coverage, mutants
     - every run passes; 90%; 85% and 70%
     - 12 of 12 runs; 100% and 100%; 29 of 30 and 20 of 20
     - 16 of 16 bench items (12 runs), gate level 24 of 24; 100% and 100%; 29 of 30 and 20 of 20
   * - Electrical
     - Liberty and SDC limits
     - slew at most 300.3 ps at SS, capacitance at most 15.3 fF
     - slew at most 315.8 ps at SS (limit 320), capacitance at most 13.45 fF
   * - Routing, DRC, LVS
     - clean
     - 0 markers, DRC and LVS pass
     - 0 markers, DRC and LVS pass
   * - Static IR drop
     - at most 2.5% per rail
     - 1.11% / 1.14%
     - 1.11% / 1.14%
   * - Power at 900 MHz, TT, workload
     - figure
     - 142.8 mW (clock network 7.50 mW)
     - 142.8 mW (clock network 7.54 mW)

Power
-----

The sign-off run's power check ran the bench's workload on the final
netlist with the TT extraction. ``flow/scripts/power_groups.py`` splits its
table of instances by group, as the power baseline of release 1.1 did
(``runs/power_baseline.rst``); the macros' stated 64 mW come on top of the
table.

.. list-table:: Power at TT under the workload (mW), release 1.1 (run 12) against 1.2 (run 16)
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - clock network (tree, gates, clock pins)
     - 7.499 (3,875 cells)
     - 7.542 (3,873 cells)
   * - registers (with the 646 lockup latches in 1.2)
     - 4.240 (13,885 cells)
     - 4.289 (14,531 cells)
   * - combinational logic
     - 4.922
     - 4.844
   * - hold cells
     - 0.436 (7,949 cells, 810.3 um2, 2.08 uW leakage)
     - 0.417 (5,771 cells, 588.6 um2, 1.54 uW leakage)
   * - macros (Liberty, and the stated 64 mW)
     - 125.689
     - 125.678
   * - total
     - 142.786
     - 142.770

The hold cells fell by 2,178 and 221.7 um2, but they draw little at this
workload, so the total is unchanged to 0.02 mW. The clock network did not
shrink: run 14 keeps release 1.1's tree, and the lockup latches and the
copy path's moved gates add to it.

Open items
----------

- Hold cells are 10.0% of the standard cells (5,771 of 57,668), against an
  aim of about 5%. 5,173 of them serve functional paths (3,301 in front of
  logic, 1,171 at ``D`` pins, 707 at macro pins) and 598 scan hops (449
  between two leaves of one gate). The records of runs 14 and 15 give what
  limits them and the three attempts: one tree for gated and ungated
  registers (not taken: the macro taps could not reach their lead), the
  chains by the tree and the copy path one level up (taken), and a tree
  with shorter wire between its buffers (tree stage only, more hold
  buffers on the placement estimate).
- The port registers' worst is 51.1 ps from the mean at SS, against an aim
  of 50 ps (limit 55.6 ps): the 23 latest, all in the drain, sit under a
  trunk net whose repeater drives ten leaf buffers over long wires (run
  15's record).
- Inside the tree, 89 buffer inputs see more than 100 ps at TT (the worst
  266 ps, under the Liberty limit of 320 ps), and the two first-entry gates
  of the copy queue 92.8 and 102.5 ps at their clock pins. No register
  clock pin is over 47.7 ps.
- Leakage was not recovered: the standard cells leak 0.116 mW at TT in
  release 1.1, 0.07% of the block's power (power baseline).
- One mutant survives in the mutant run: an inverted clock on one
  order-table row gate, which loads the same values half a cycle early and
  changes no output in any legal sequence.
- The abstract LEF cannot describe the L (the technology has no overlap
  layer).

1.1
===

Coquina-BSE 1.1 is the first signed-off release of ``coquina_bse``. Its RTL,
constraints, floorplan, clock tree and limits are those of 1.0. The change
is in the repair of the routed database:

- The ECO and the second repair round apply the flow's don't-use list.
  Without it their slew repair had buffered long wires with the weakest
  delay cell, which caused every data slew and capacitance miss of 1.0.
- The ECO extracts its parasitics in a session of its own and routes only
  the nets that it changed, with every other wire kept (19 min of routing,
  against 75 min for run 10's full route), so the timing that it repaired
  stays close to what it judged.
- The second repair round is on. It shrinks delay cells on setup paths,
  moves far clock sinks to a nearer leaf of their gate, and repairs slew,
  setup and hold once more.
- A router stop on a pin without access point (``DRT-1231``) ends the
  routing session, and the stage routes again in a new one.

**This release is signed off.** Its release run (run 13) took the clone
that had built release 1.0 with an empty ``build/``, brought it to commit
2cd63b2, and ran ``make signoff SIGNOFF_ARGS='--release -j 12'``. The
stages up to the detailed route kept their content keys, and make rebuilt
the routed ECO, the second repair round and the final stage. The
``--release`` run ends in SIGNOFF PASS with 29 checks passed, among them the
comparison of 17 figures with the record that run 12's ``--record`` run
(SIGNOFF PASS, 28 passed) wrote on the same flow, and ``make checks`` passes
6 of 6. Run 13's final DEF and netlist equal run 12's, so every figure below
is run 12's and holds for the release. Release 1.1 is commit a75a1e9, and
the commits after 2cd63b2 up to it add records, notes and a report script,
and change no input of the flow.

The hand-off views are the same set as in 1.0 (see Contents under 1.0),
built by ``make views`` from run 13's final database. The manifest records commit 2cd63b2, the database and the
``--release`` run's report. ``make check-views`` passes 19 of its 22
checks, and its eight self-tests fail as they must.

Results
-------

.. list-table:: Results of run 12
   :header-rows: 1
   :widths: 34 28 38

   * - Target
     - Specification
     - Run 12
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
     - +15.7 ps / +187.1 ps / +283.8 ps
   * - Hold, SS / TT / FF
     - WNS 0
     - +20.3 / +16.2 / +6.7 ps
   * - Clocks
     - clock-pin slew 60 ps at TT, port registers within 55.6 ps of the mean
     - clock-pin slew at most 49.8 ps at TT, every port register within
       the limit (worst 54.0 ps at SS)
   * - Electrical
     - Liberty and SDC slew and capacitance limits
     - slew at most 300.3 ps at SS, capacitance at most 15.3 fF at FF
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
     - 0.5%
   * - GDS layers
     - nothing above M7
     - top metal M7
   * - Scan
     - 12 chains, chain 11 on ``reg_clk`` alone
     - 11 chains of 1,216 to 1,301 flops and one of 59, shift simulation
       0 wrong
   * - Power at 900 MHz, TT, workload
     - figure
     - 142.8 mW

The block keeps +15.7 ps of setup at SS and +6.7 ps of hold at FF for
chip integration, where hold inside a block reads a few ps worse in flat
timing.

Open items
----------

- Hold cells are 13.4% of the standard cells (7,949 of 59,194), against an
  aim of about 5%. Run 12's record sorts them: 3,180 sit on scan hops
  between clock leaves, and 4,769 on functional paths.
- The port registers' skew at SS is 54.0 ps, within 1.6 ps of its limit.
- The Liberty models' clock-to-output on ``snap_*`` is 10.5 / 9.7 / 9.6 ps
  earlier than flat timing at SS / TT / FF (the view check allows 5 ps),
  because the model leaves out the wire from the output driver to its pin.
  These are the three view checks that fail (run 13).
- One mutant survives in the mutant run: an inverted clock on one
  order-table row gate, which loads the same values half a cycle early and
  changes no output in any legal sequence.

Notes for integration
---------------------

The integration notes give the pins, supply straps, clock insertion delay,
port budgets, resets, scan chains and views of this release. Three limits
of the release matter to the top level:

- The abstract LEF cannot describe the L. Its size is the bounding box, and
  its obstructions leave the notch free, so the top level must let the
  timestamp unit overlap the block's bounding box in the notch.
- The IR figures hold every M7 strap at the supply along its whole length.
  The drop along the straps from where the top level feeds them has not
  been analysed.
- The Liberty models carry no crosstalk, model ``func`` only, give an early
  clock-to-output on ``snap_*`` (see Open items), and rest on the
  typical-only SRAM models, so every arc through a macro is an estimate.

1.0
===

Coquina-BSE 1.0 is the first release of the book snapshot capture engine of
the recorder chip, hardened flat as ``coquina_bse`` in ASAP7 at 900 MHz on
the seven-metal stack. It is built from the frozen RTL of commit e132dbb by
the flow and configuration of commit e88d20f. The release run (run 11)
built it with an empty ``build/`` from a fresh clone, of commit befe9ae up
to the ECO on the routed database and of e88d20f from there, since
e88d20f changes no input of the earlier stages. Release 1.0 is commit
dad592f, which adds the run's records and these notes.

**This release is not signed off.** The whole sign-off run on run 11's GDS
(signoff 1.6d, ``--record``) ended in SIGNOFF FAIL, with 25 checks passed
and the slack, clocks and electrical checks failed. ``signoff run
--release`` ended in SIGNOFF FAIL on the same three checks, with its
comparison against the record passing 17 of 17 figures. Run 11's final
database equals run 10's (the same DEF and netlist), so run 10's records
describe it. Every figure below is run 11's.

Contents
--------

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
       scripts, and the repair of the routed database with its detailed
       route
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
     - built by ``make views`` from run 11's final database: GDS, abstract
       LEF, the synthesized, scan, final and LVS netlists, SDC for
       ``func``, ``shift`` and the flow, and for each of SS, TT and FF a
       SPEF, a Liberty timing model and the model's SDC. The manifest
       records the commit, the database, the sign-off run and a checksum
       of every file. ``make check-views`` passes 19 of its 22 checks and
       fails the Liberty model against flat timing at SS, TT and FF (see
       Open items). Its eight self-tests, each on a corrupted copy of a
       view, fail as they must (run 11)

Results
-------

.. list-table:: Results of run 11
   :header-rows: 1
   :widths: 34 28 38

   * - Target
     - Specification
     - Run 11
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
     - -15.6 ps / +192.5 ps / +285.9 ps, **miss**
   * - Hold, SS / TT / FF
     - WNS 0
     - +20.7 / +9.8 / -3.8 ps, **miss**
   * - Clocks
     - clock-pin slew 60 ps at TT, port registers within 55.6 ps of the mean
     - clock-pin slew 77.9 ps at TT, every port register within the limit
       (worst 52.9 ps at SS), **miss**
   * - Electrical
     - Liberty and SDC slew and capacitance limits
     - slew up to 553.9 ps at SS, capacitance up to 28.9 fF at FF, **miss**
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
     - 0.5%
   * - GDS layers
     - nothing above M7
     - top metal M7
   * - Scan
     - 12 chains, chain 11 on ``reg_clk`` alone
     - 11 chains of 1,216 to 1,301 flops and one of 59, shift simulation
       0 wrong
   * - Power at 900 MHz, TT, workload
     - figure
     - 142.8 mW

Open items
----------

Each item below stood in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Run 11 and cause
   * - Setup
     - 2 of 30,580 endpoints miss at SS (TNS -24.7 ps), worst from
       ``u_regs.increments_q[14]`` to ``u_regs.g_counter[7].count_q[31]``
       through a 151 ps hold delay cell that the repair after the tree put
       on the counter's carry path. The repair of the routed database left
       +10.3 ps at WC with extracted parasitics and a 5 ps margin, and its
       full detailed route and sign-off's libraries took 26 ps. The second
       repair round shrinks the cell (see below)
   * - Hold
     - 1 of 30,586 endpoints misses at FF, the scan input
       ``u_lane1.u_pipe.g_window[1].record_q[383]/SI``, in both modes. The
       15 ps margin of the routed repair at BC did not cover its own full
       reroute
   * - Clock-pin slew
     - 3 of 13,885 clock pins over 60 ps at TT, worst
       ``u_lane1.u_pipe.result_record_q[354]``, registers 31 to 35 um from
       their leaf buffer
   * - Data slew and capacitance
     - 8 pins over 320 ps at SS, 2 at TT and none at FF, and 3 pins over
       the 23.04 fF limit at every corner, behind four HB1xp67 delay cells
       that the routed repair's slew repair used as long-wire buffers
   * - Liberty models
     - clock-to-output of ``snap_*`` 10.5 / 9.7 / 9.6 ps earlier than flat
       timing at SS / TT / FF (the view check allows 5 ps), because the
       model leaves out the wire from the output driver to its pin

The second repair round on the routed database (``make flow-fix``) is in
the release but off. On run 10's database, with extracted parasitics, it
brought setup to +15.5 ps at WC and hold to +10.3 ps at BC, repaired every
slew and capacitance miss and moved the three far clock sinks to nearer
leaves, with 13 new cells and 41 changed nets. Routing those nets with
every other wire kept left 3,045 markers after two passes, so the release
keeps the routed ECO's result. A later probe with the non-default rules
taken off routed them clean, but has no sign-off run yet (run 11's
record).
