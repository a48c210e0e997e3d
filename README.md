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

**Release 1.0, not signed off.** The release run (run 11) rebuilt the block
with `build/` empty from a fresh clone, of befe9ae up to the ECO and then of
e88d20f, which changes no input of those stages (run 11's record). Its whole
`signoff run --record` ends in SIGNOFF FAIL with 25 checks passed and 3
failed (slack, clocks, electrical), each on a handful of points, and
`signoff run --release` ends in SIGNOFF FAIL on the same three checks, with
its record comparison passing 17 of 17 figures. Its final database is the
same as run 10's (equal DEF and netlist), so every figure below holds for
both. A second repair round on the routed database is in the flow but off,
since it has no sign-off run yet (see Open).

| Target | Specification | Measured (run 11) | Source |
|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s (offered load met, no backlog) | bench `test=workload` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | bench `test=workload` |
| Largest lane split | stated in the specification (9:7) | 600 M updates/s, 371 cycles at 9:7 | bench `test=split` |
| Function | every bench run passes | 16 of 16 items (12 runs) pass; gate-level 24 of 24 on the synthesized and final netlists | sign-off run |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off run, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one equivalent survivor | sign-off run |
| Equivalence, RTL match, crossings | proved | equiv 6/6, rtl 6/6, crossings 7/7 pass | sign-off run |
| Cells | about 47,000 | 48,417 synthesized; 59,189 standard cells in the final database, 7,944 of them hold cells | sign-off run |
| Outline | at most 71,442 um2 (bounding box) | 71,442 um2; the L has 50,022 um2, its core 47,577 um2 | sign-off run (goal passes), floorplan check |
| Starting utilization | 52% | 51.8% of the L-shaped core | floorplan check |
| Setup, `func` and `shift`, SS/TT/FF | WNS 0 | `func` SS -15.6 ps (2 endpoints, TNS -24.7 ps), TT +192.5, FF +285.9 ps | sign-off run, **miss** |
| Hold, SS/TT/FF | 0 | +20.7 / +9.8 / -3.8 ps (1 endpoint at FF, a scan input) | sign-off run, **miss** |
| Detailed routing | no marker | 0 markers (ninth pass of the ECO's route); sign-off routing passes | flow, sign-off run |
| DRC (kit deck), LVS | clean | pass, LVS 7/7 | sign-off run |
| Clocks | built tree, sharp edges, port registers near the mean | port registers within the limit at every corner (52.9 ps at SS, limit 55.6); clock-pin slew 77.9 ps on 3 of 13,885 pins at TT (limit 60) | sign-off run, **miss** |
| Electrical | Liberty and SDC limits, port buffers | data slew up to 553.9 ps on 8 pins at SS and 2 at TT (limit 320); 3 pins over the 23.04 fF capacitance limit (28.9 fF at FF); every port buffered | sign-off run, **miss** |
| Power at 900 MHz (workload) | figure | 142.8 mW (TT, macros at their stated power) | sign-off run |
| Static IR drop | at most 2.5% | 1.11% VDD, 1.14% VSS, fed over the M7 pins | sign-off run |
| SLVT share | at most 35% | 0.5% (285 of 59,189 cells) | `make checks` |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 11.7% of the track length | `make checks` |
| GDS layers | nothing above M7 | top metal M7 | `make checks` |
| Scan | 12 chains, chain 11 on `reg_clk` alone | shift simulation of the final netlist passes (1,317 bits a chain, 0 wrong) | `make checks` |

The figures come from run 11: the flow and configuration of commit e88d20f
(frozen RTL of e132dbb), the whole sign-off run on its GDS (signoff 1.6d,
`--record`; its main figures are in `runs/signoff.csv`) and `make checks` on
its final database. The command reports the die as its bounding box
(`die_area_um2` 71,442), not the L. Each run's record under `runs/` gives
its inputs and excerpts, `signoff/pending` lists every open item with its
figure and cause, and the release notes (`doc/release.rst`) list the views.

## RTL freeze

The RTL is frozen at commit e132dbb. The outline was sized from its
synthesized netlist and is fixed: a bounding box of 378 x 189 um with the
north-east notch from (126, 104) to (378, 189), 30.0% of the box; the L has
50,022 um2 and its core 47,577 um2, which the synthesized cells and macros
fill to 51.8%. From here an RTL change needs a reason from a report, a
review or a failing test, recorded under `runs/`.

## Closed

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
  extracted parasitics, then a full detailed route) as a stage of the
  default flow.
- The flow to GDS from a clean checkout (run 11) and a whole `signoff run`
  on it; in that run function, coverage, mutants, gate-level simulation,
  equivalence, RTL match, crossings, placement, macros, grid, routing,
  power, IR drop, DRC, LVS, corners, parasitics, SDC, constraints,
  exceptions and goals pass. The project's own checks (`make checks`) pass
  6 of 6 on the final database.
- Hand-off views (`make views`) with a manifest, and their own checks
  (`make check-views`), each seen to fail on a corrupted copy.

## Open

Each sign-off item is in `signoff/pending` with its figure. Run 10's record
gives the causes and run 11's the second repair round.

- Setup (`slack`): -15.6 ps on 2 counter endpoints at SS, behind a 151 ps
  delay cell that the hold repair after the tree put on the counter's carry
  path. The ECO kept +10.3 ps at WC, and its full detailed route took 26 ps
  of it.
- Hold (`slack`): -3.8 ps on 1 scan input at FF. The ECO's 15 ps margin at
  BC did not cover its own full reroute.
- Clocks: 3 clock pins at 77.9 ps of slew at TT (limit 60 ps), registers
  31 to 35 um from their leaf buffer.
- Electrical: 8 data pins up to 553.9 ps of slew at SS and 3 pins over the
  capacitance limit, behind two delay cells that the ECO's slew repair used
  as buffers on long nets.
- The second repair round (`make flow-fix`) is off in the release. On run
  10's database it shrinks the delay cell, resizes the four cells and moves
  the far clock sinks (13 new cells, 41 changed nets). A probe route of its
  changed nets with every other wire kept, after the non-default rules came
  off, finished with 0 markers, and an own OpenSTA check on it read setup
  +18.2 ps at SS, hold +6.5 ps at FF, clock-pin slew at most 52.5 ps and 2
  data pins at 354 ps. No sign-off run has been made with it.
- Hold cells are 13.4% of the standard cells, against an aim of about 5%.
  Chain order by clock leaf after the tree, lockup latches between branches
  and one tree for the gated and ungated registers were not tried.
- Views: the Liberty model's clock-to-output on `snap_*` is 9.6 to 10.5 ps
  earlier than flat timing (limit 5 ps), since the model leaves out the wire
  from the output driver to its pin. The abstract LEF cannot describe the L
  (the technology has no overlap layer).
- Mutant survivor: an inverted clock on one order-table row gate, which
  loads the same values half a cycle early and changes no output in any
  legal sequence.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function, mutants and coverage in `signoff`, the four-state reset check, the flow through the clock tree, the floorplan check, a read of the routed stages' scripts and an early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the Murphi models (needs the `rumur` package, about ten minutes) |
| `make platform` | the seven-metal platform, derived from the installed ASAP7 kit |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-fix`, `flow-final` | the flow by stage; a stage reruns when its inputs' content changes; `flow-eco` repairs the routed database and routes it again; `flow-fix` is the second round, off unless `FLOW_FIX_ENABLE` is 1 |
| `make signoff` | the flow to GDS, a whole `signoff run` (with `SIGNOFF_ARGS`, for example `--record`), and `make checks` |
| `make views`, `make check-views` | the hand-off views of the final database with their manifest, and their own checks |
| `make pictures` | the floorplan and clock-tree pictures of the final database |
| `make checks` | the project's own checks on the final database: SLVT share, GDS layers, strap share, scan shift, four-state reset, floorplan |

`build/` holds everything generated and may be a link to another disk.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. `make model` needs Debian's `rumur`, and `flow/scripts/picture.tcl` (a
picture of the routing) needs Debian's `xvfb`.
