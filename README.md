# Coquina-BSE

Coquina-BSE is the book snapshot capture engine of a market-data recorder chip.
It keeps the top four price levels per side for 256 instruments, fed by two
128-bit update lanes, and at every accepted interval tick it writes out a
consistent snapshot of every instrument that changed, as a 128-bit record
stream with a 32-bit header sideband. A register port on its own 100 MHz clock
carries enables, status and counters. The block is hardened flat in ASAP7 at
900 MHz on a seven-metal stack (M1 to M7), with 16 `fakeram7_128x64` live-book
macros and 8 `fakeram_256x128` snapshot-buffer macros on an L-shaped outline.


![Floorplan of coquina_bse](runs/layout.png)

The picture is the floorplan of the final database (378 x 189 um, the
north-east notch outside the die), drawn by `flow/scripts/floorplan_picture.py`
(`make pictures`): macros outlined in black on the light grey rows, standard
cells coloured by unit (lane 0 blue, lane 1 cyan, copy and control orange,
snapshot buffer green, drain red, register port purple, unassigned buffers
grey), no routing.

## Status

**Release 1.3 (commit ba9a28c): signed off.** Release 1.3 clears
`MAX_LATENCY` on a register write. It is made as an ECO on release 1.2's
final database (`eco/`, run 17, record `runs/run17_eco1.rst`), with the
frozen RTL of release 1.2 patched in a copy, and has its own sign-off
configuration, `coquina_bse_eco1`. The ECO adds the 193 cells of the 32
changed registers' new fan-in cones, removes 168 gates that nothing read
any more, moves no start cell and routes the changed nets with every other
wire kept. Run 17's `--record` run on a development build ends in SIGNOFF
PASS with 30 checks passed (its record is in `runs/signoff.csv`). The
release run (run 19, record `runs/run19_release.rst`) took a fresh clone
with an empty `build/`, built the base to GDS with nothing else on the
machine until its tree stage had ended, and ran `make signoff
SIGNOFF_ARGS='--release -j 6'` at commit ba9a28c: both `--release` runs end
in SIGNOFF PASS (`coquina_bse` 30 passed, record 17 of 17; `coquina_bse_eco1`
31 passed, record 17 of 17, frozen 7 of 7), `make checks` 6 of 6
and `make check-views` 23 of 23 on the base, `make eco1-checks` 6 of 6 and
`make eco1-check-views` 23 of 23 on the ECO, and every stage database of
both levels equals release 1.2's and run 17's byte for byte (`make
check-rebuild-base`, `make check-rebuild-eco1`). signoff 1.6d. The first
release run (run 18, `runs/run18_release.rst`) failed the rebuilt check,
because its tree stage, sharing the machine with other runs, gave another
database (see Open).

**Release 1.2 (commit 68a6a48): signed off.** The release run (run 16, record
`runs/run16_release.rst`) took a fresh clone with an empty `build/` under
/var/cache and built every stage, the views and both sign-off runs there:
`make signoff SIGNOFF_ARGS='--record -j 12'` ends in SIGNOFF PASS with 29 checks passed (signoff 1.6d;
its record is `runs/signoff.csv`), and `signoff run --release -j 12` on the
same build ends in SIGNOFF PASS with 30 checks passed, its record comparison 17 of 17 among them. `make checks` passes 6 of 6 and
`make check-views` 23 of 23 (its nine self-tests fail on corrupted views, as they must) on its final database. The clone was made at
commit 076058f and brought to commit a3f36fa after its ECO stage; the
commits between change the second repair round, the committed views and
records, so make kept the stages up to the ECO by their content keys, and
those stages' reports equal run 14's. The final DEF, netlists and SPEF
equal run 15's.

Release 1.2 stitches the scan chains again after the clock tree, with a
lockup latch where two branches part high, clocks the copy path's later
stages ahead of the earlier ones, gives far register clock pins a leaf of
their own, and fixes the Liberty model's clock-to-output at its cause; the
small views are committed in `views/` and compared by the sign-off run.
Against release 1.1: hold cells 5,771 of 57,668 standard cells (10.0%)
against 7,949 of 59,194 (13.4%), port registers 51.1 ps from the mean
against 54.0 ps, power 142.77 mW against 142.79 mW at TT (clock network
7.54 against 7.50 mW). The aims of about 5% hold cells and 50 ps of port
skew are not reached (see Open). Release 1.1 (commit a75a1e9, runs 12 and 13)
was signed off the same way.

| Target | Specification | Release 1.2 (run 16) | Release 1.3, ECO (run 17) | Source |
|---|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s (offered load met, no backlog) | 600 M updates/s | bench `test=workload` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | 377 cycles | bench `test=workload` |
| Largest lane split | stated in the specification (9:7) | 600 M updates/s, 371 cycles at 9:7 | 600 M updates/s, 371 cycles at 9:7 | bench `test=split` |
| Function | every bench run passes | 16 of 16 items (12 runs) pass; gate-level 24 of 24 on the synthesized and final netlists | 16 of 16 on the patched RTL, `regs` with the clear test (4 writes meeting a completion); gate-level 24 of 24 | sign-off run |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off run, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one equivalent survivor | 29 of 30, 20 of 20; the same survivor | sign-off run |
| Equivalence, RTL match, crossings | proved | equiv 6/6, rtl 6/6, crossings 7/7 pass | equiv 6/6 (with the patched synthesis), rtl 6/6, crossings 7/7 | sign-off run |
| ECO | no start cell moved; cells added within the changed cones | not applicable | 0 moved, 193 added (bound 193), 168 removed, 489 nets rerouted; frozen 7/7 | sign-off run (frozen, goals) |
| Cells | about 47,000 | 48,417 synthesized; 57,668 standard cells in the final database, 5,771 of them hold cells (10.0%) | 48,644 synthesized; 57,693 standard cells, hold cells unchanged | sign-off run, `hold_kinds.py` |
| Outline | at most 71,442 um2 (bounding box) | 71,442 um2; the L has 50,022 um2, its core 47,577 um2 | unchanged | sign-off run (goal passes), floorplan check |
| Starting utilization | 52% | 51.8% of the L-shaped core | 51.8% (patched netlist) | floorplan check |
| Setup, `func` and `shift`, SS/TT/FF | WNS 0 | `func` SS +15.2 ps, TT +204.7 ps, FF +292.4 ps; `shift` +4.6 ns or more | `func` +15.2 / +204.6 / +293.2 ps; `shift` +4.6 ns or more | sign-off run |
| Hold, SS/TT/FF | 0 | +31.2 / +23.1 / +10.1 ps | +30.4 / +23.1 / +10.4 ps | sign-off run |
| Detailed routing | no marker | 0 markers (route, ECO and second round); sign-off routing passes | 0 markers (ECO route in two sessions) | flow, sign-off run |
| DRC (kit deck), LVS | clean | pass, LVS 7/7 | pass, LVS 7/7 | sign-off run |
| Clocks | built tree, sharp edges, port registers near the mean | clock-pin slew at most 47.7 ps at TT (limit 60); port registers within the limit at every corner (51.1 ps at SS, limit 55.6, aim 50) | 47.7 ps; 51.3 ps at SS | sign-off run |
| Electrical | Liberty and SDC limits, port buffers | data slew at most 315.8 ps at SS (limit 320), capacitance at most 13.45 fF (limit 23.04); every port buffered | 315.8 ps (4.2 ps of margin), 13.45 fF; every port buffered | sign-off run |
| Power at 900 MHz (workload) | figure | 142.8 mW (TT, macros at their stated power; clock network 7.54 mW) | 142.8 mW (clock network 7.54 mW) | sign-off run |
| Static IR drop | at most 2.5% | 1.11% VDD, 1.14% VSS, fed over the M7 pins | 1.11% VDD, 1.14% VSS | sign-off run |
| SLVT share | at most 35% | 0.5% (317 of 57,668 cells) | 0.5% (317 of 57,693) | `make checks`, `make eco1-checks` |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 11.7% of the track length | 14.3% and 11.7% | `make checks`, `make eco1-checks` |
| GDS layers | nothing above M7 | top metal M7 | top metal M7 | `make checks`, `make eco1-checks` |
| Scan | 12 chains, chain 11 on `reg_clk` alone | 11 chains of 1,256 or 1,257 flops and one of 59, 646 lockup latches; shift simulation of the final netlist passes (1,273 bits a chain, 0 wrong) | the same chains; shift simulation of the ECO's final netlist passes (0 wrong) | `make checks`, `make eco1-checks` |
| Hand-off views | Liberty no earlier than flat timing; views rebuilt and compared | each Liberty arc equal to flat timing at SS, TT and FF; `make check-views` 23 of 23; the committed LEF, Liberty and SDC equal the built ones (rebuilt 6 of 6) | `make eco1-check-views` 23 of 23; `views/eco1` equal the built ones (rebuilt 6 of 6) | `make check-views`, `make eco1-check-views`, sign-off `rebuilt` |

Release 1.3's figures come from run 17: the ECO stages of commit 0b3367f on
the final database of release 1.2 (run 15's build), its `--record` sign-off
run and `make eco1-checks` and `make eco1-check-views` on its folder. Run 19,
the release run of commit ba9a28c, rebuilt both levels' databases byte for
byte and repeated these figures (its record).
Release 1.2's figures come from run 16: the flow and configuration of commit a3f36fa
(frozen RTL of e132dbb), the whole sign-off runs on its GDS (signoff 1.6d;
the main figures are in `runs/signoff.csv`) and `make checks` and
`make check-views` on its final database. The block keeps +15.2 ps of setup
at SS and +10.1 ps of hold at FF for chip integration. The command reports
the die as its bounding box (`die_area_um2` 71,442), not the L. Each run's
record under `runs/` gives its inputs and excerpts, `signoff/pending` lists
what is still open, and the release notes (`doc/release.rst`) give the
changes of each release and its views.

## RTL freeze

The RTL is frozen at commit e132dbb. The outline was sized from its
synthesized netlist and is fixed: a bounding box of 378 x 189 um with the
north-east notch from (126, 104) to (378, 189), 30.0% of the box; the L has
50,022 um2 and its core 47,577 um2, which the synthesized cells and macros
fill to 51.8%. From here an RTL change needs a reason from a report, a
review or a failing test, recorded under `runs/`.

## Closed

- Release 1.3's change as an ECO (`eco/`): the RTL, bench and model
  patches, applied by make to a copy; synthesis of the patched RTL with
  the base's settings; the registers whose next state differs, by ABC's
  equivalence check of the two netlists with their registers cut (the 32
  `MAX_LATENCY` registers); their new fan-in cones copied into release
  1.2's final database and the dead gates removed; an incremental route
  with a new session after each DRT-1231; the ECO's own configuration with
  a `[frozen]` table and goals. Run 17's `--record` run ends in SIGNOFF
  PASS, and the views of release 1.3 are in `views/eco1`.
- Specification, interface, integration notes, review table and release
  notes in `doc/`, with the second review's cases R11 and R12, each covered
  by a bench run.
- Murphi models of the snapshot protocol and the lane pipeline (`make model`).
- RTL of every unit and the top, with the six-cycle write-back assertion.
- Self-checking testbench with its own reference model, twelve runs.
- Seven-metal platform trim, constraints for `func` and `shift`, L-shaped
  polygon floorplan, macro and pin placement, power grid, scan swap and stitch.
- Clock tree: leaf buffers moved to their registers, a BUFx24 tap for each
  macro pair, clock buffers ahead of early port registers, delay cells for
  hold. Port skew passes at every corner.
- The ECO on the routed database (slew, setup and hold repair with
  parasitics extracted in a session of their own, then a route of the
  changed nets with every other wire kept) and a second, small repair round
  after it (delay cells on setup paths made smaller, far clock sinks moved
  to a nearer leaf of their gate, slew, setup and hold repair), both with
  the flow's don't-use list, as stages of the default flow.
- Sign-off: release 1.2's record run and release run (run 16) end in SIGNOFF PASS (29 and 30 checks passed),
  and the project's own checks (`make checks`) pass 6 of 6 on its final
  database. Release 1.1 (runs 12 and 13) passed the same way.
- The second repair round gives a register clock pin over its slew target
  that no nearer leaf can take a copy of its leaf buffer at its centre
  (run 15: clock-pin slew from 74.2 to 47.7 ps at TT).
- Hand-off views (`make views`) with a manifest, and their own checks
  (`make check-views`), each seen to fail on a corrupted copy. The Liberty
  model's clock-to-output includes the wire from the output driver to its
  pin (`make check-views` 23 of 23 on run 16's database, each output arc
  equal to flat timing). The LEF, Liberty and SDC views carry no date or
  path, are committed in `views/` and are compared by the sign-off run's
  rebuilt check, and `make signoff` builds them first.
- Scan chains stitched again after the clock tree, in the tree's order,
  with a lockup latch on each hop between branches that part at a shared
  net or above (646 latches); the chain table in the integration notes is
  generated from the database and its chain file.
- Power and clock cells of release 1.1 by group (`runs/power_baseline.rst`),
  and of release 1.2 in run 16's record.

## Open

- The frozen tree stage repeats only on an otherwise idle machine.
  `flow/scripts/scan_restitch.tcl` removes the first stitch's dead buffers
  in the order of `lsort` over object handles, whose text is a memory
  address; that order decides the database ids of the buffers that
  `repair_design` adds next, and the later stages read instances in id
  order (run 18's global route already differed).
  Run 18, beside other runs, gave another database (its rebuilt check
  failed); runs 15, 16 and 19 and a rerun of the stage alone gave release
  1.2's. Sorting by net name (not tried) would change the base's
  databases, so it waits for a release that may; until then a release run
  keeps the machine to itself through the tree stage, and `make
  check-rebuild-base` names the first stage that leaves the release
  (DEVELOPERS.md, section Repeating the frozen flow).
- CI took 2,437 s at the last landing, against an aim of about 20
  minutes. The flow through placement now runs beside the function checks,
  which take the cores left over; a test of the script on three cores of
  the development machine passed its 10 steps in 3,221 s. Its time in CI
  is not yet known.
- Hold cells: 10.0% of the standard cells (5,771 of 57,668; release 1.1
  13.4%), against an aim of about 5%. 5,173 serve functional paths (3,301
  in front of logic, 1,171 at `D` pins, 707 at macro pins) and 598 scan
  hops. Three attempts are recorded: one tree for gated and ungated
  registers (run 14, not taken: the macro taps could not reach their
  lead), the chains by the tree and the copy path one level up (run 14,
  taken), and a tree with shorter wire between its buffers (run 15, tree
  stage only: more hold buffers on the placement estimate). What limits the
  rest, by kind, is in run 14's record.
- Port registers: 51.1 ps from the mean at SS (release 1.1: 54.0 ps; limit
  55.6 ps, aim 50 ps). The 23 latest are all in the drain, under a trunk
  net whose repeater drives ten leaf buffers over long wires (run 15's
  record); resizing that repeater gains at most 0.6 ps, and a tree with
  shorter wire between buffers was tried at the tree stage only.
- Inside the clock tree, 89 buffer inputs see more than 100 ps at TT (the
  worst 266 ps; Liberty limit 320 ps) and the copy queue's two first-entry
  gates 92.8 and 102.5 ps at their clock pins. Register clock pins are at
  most 47.7 ps (limit 60).
- Leakage was not recovered: 0.116 mW at TT in release 1.1, 0.07% of the
  block's power (`runs/power_baseline.rst`).
- The abstract LEF cannot describe the L (the technology has no overlap
  layer).
- Mutant survivor: an inverted clock on one order-table row gate, which
  loads the same values half a cycle early and changes no output in any
  legal sequence.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function, mutants and coverage in `signoff`, the four-state reset check, the ECO's bench on the patched copy, the flow through placement, the floorplan check, a read of the later stages' and the ECO's scripts and an early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the Murphi models (needs the `rumur` package, about ten minutes) |
| `make platform` | the seven-metal platform, derived from the installed ASAP7 kit |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-fix`, `flow-final` | the flow by stage; a stage reruns when its inputs' content changes; `flow-eco` repairs the routed database and routes what changed; `flow-fix` is the second round |
| `make signoff` | the flow to GDS, a whole `signoff run` (with `SIGNOFF_ARGS`, for example `--record`), and `make checks` |
| `make views`, `make check-views` | the hand-off views of the final database with their manifest, and their own checks |
| `make pictures` | the floorplan and clock-tree pictures of the final database |
| `make checks` | the project's own checks on the final database: SLVT share, GDS layers, strap share, scan shift, four-state reset, floorplan |
| `make check-rebuild-base`, `make check-rebuild-eco1` | each stage database of the build against release 1.2's and release 1.3's fingerprints; names the first stage that differs |

`build/` holds everything generated and may be a link to another disk.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. `make model` needs Debian's `rumur`, and `flow/scripts/picture.tcl` (a
picture of the routing) needs Debian's `xvfb`.
