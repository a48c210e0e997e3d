# Coquina-BSE

Coquina-BSE is the book snapshot capture engine of a market-data recorder chip.
It keeps the top four price levels per side for 256 instruments, fed by two
128-bit update lanes, and at every accepted interval tick it writes out a
consistent snapshot of every instrument that changed, as a 128-bit record
stream with a 32-bit header sideband. A register port on its own 100 MHz clock
carries enables, status and counters. The block is hardened flat in ASAP7 at
900 MHz on a seven-metal stack (M1 to M7), with 16 `fakeram7_128x64` live-book
macros and 8 `fakeram_256x128` snapshot-buffer macros on an L-shaped outline.


The picture is the final database of run 9 (378 x 189 um; the north-east
notch lies outside the die).

![Floorplan of coquina_bse](runs/layout.png)

The picture is the floorplan of run 10's final database (378 x 189 um, the
north-east notch outside the die), drawn by `flow/scripts/floorplan_picture.py`
(`make pictures`): macros outlined in black on the light grey rows, standard
cells coloured by unit (lane 0 blue, lane 1 cyan, copy and control orange,
snapshot buffer green, drain red, register port purple, unassigned buffers
grey), no routing.

## Status

**Not signed off.** The whole `signoff run --record` on run 10's GDS ends in
SIGNOFF FAIL with 25 checks passed and 3 failed (slack, clocks, electrical),
each now on a handful of points: setup misses by 15.6 ps on 2 endpoints at
SS, hold by 3.8 ps on 1 endpoint at FF, 3 clock pins have 77.9 ps of slew at
TT (limit 60), and 8 data pins break the slew limit at SS and 3 the
capacitance limit. In run 9 these were 545 hold misses at FF, 62 clock pins
and 7 port registers beyond the skew limit, which now passes. The ECO on the
routed database (slew, setup and hold repair with extracted parasitics, then
a full detailed route) is part of the default flow. RTL is frozen (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s (offered load met, no backlog) | whole sign-off run, bench `test=workload` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | whole sign-off run, bench `test=workload` |
| Largest lane split | stated in the specification (9:7) | 600 M updates/s, 371 cycles at 9:7 | bench `test=split` (run 9's sign-off run) |
| Function | every bench run passes | 16 of 16 items (12 runs) pass; gate-level 24 of 24 on the synthesized and final netlists | whole sign-off run |
| Coverage | 90% of lines and branches | 100% and 100% | whole sign-off run, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one equivalent survivor | whole sign-off run |
| Equivalence, RTL match, crossings | proved | equiv 6/6, rtl 6/6, crossings 7/7 pass | whole sign-off run |
| Cells | about 47,000 | 48,417 synthesized; 59,189 standard cells in the final database, 7,944 of them hold cells | whole sign-off run, run 10 |
| Outline | at most 71,442 um2 (bounding box) | 71,442 um2; the L has 50,022 um2, its core 47,577 um2 | whole sign-off run (goal passes), floorplan check |
| Starting utilization | 52% | 51.8% of the L-shaped core | floorplan check, run 10 |
| Setup, `func` and `shift`, SS/TT/FF | WNS 0 | `func` SS -15.6 ps (2 endpoints, TNS -24.7 ps), TT +192.5, FF +285.9 ps | whole sign-off run, **miss** |
| Hold, SS/TT/FF | 0 | +20.7 / +9.8 / -3.8 ps (1 endpoint at FF, a scan input) | whole sign-off run, **miss** |
| Detailed routing | no marker | 0 markers (ninth pass of the ECO's route); sign-off routing passes | run 10, whole sign-off run |
| DRC (kit deck), LVS | clean | pass, LVS 7/7 | whole sign-off run |
| Clocks | built tree, sharp edges, port registers near the mean | port registers within the limit at every corner (52.9 ps at SS, limit 55.6); clock-pin slew 77.9 ps on 3 of 13,885 pins at TT (limit 60) | whole sign-off run, **miss** |
| Electrical | Liberty and SDC limits, port buffers | data slew up to 553.9 ps on 8 pins at SS and 2 at TT (limit 320); 3 pins over the 23.04 fF capacitance limit (28.8 fF); every port buffered | whole sign-off run, **miss** |
| Power at 900 MHz (workload) | figure | 142.8 mW (TT, macros at their stated power) | whole sign-off run |
| Static IR drop | at most 2.5% | 1.11% VDD, 1.14% VSS, fed over the M7 pins | whole sign-off run |
| SLVT share | at most 35% | 0.5% (285 of 59,189 cells) | `make checks`, run 10 final |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 11.7% of the track length | `make checks`, run 10 final |
| GDS layers | nothing above M7 | top metal M7, 23,370,378 shapes | `make checks`, run 10 GDS |
| Scan | 12 chains, chain 11 on `reg_clk` alone | shift simulation of the final netlist passes (1,317 bits a chain, 0 wrong) | `make checks`, run 10 final |

The figures come from run 10 (flow scripts of commit 7326170, frozen RTL of
e132dbb) and the whole sign-off run on its GDS (signoff 1.6d, `--record`,
configuration of commit 7326170, whose limits carry the outline goal;
its main figures are in `runs/signoff.csv`). The command reports the die as
its bounding box (`die_area_um2` 71,442), not the L. Each run's record under
`runs/` gives its inputs and excerpts; `signoff/pending` lists every open
item with its figure and cause. The documents in `doc/` still give run 9's
figures, each named as such.

## RTL freeze

The RTL is frozen at commit e132dbb. The outline was sized from its
synthesized netlist and is fixed: a bounding box of 378 x 189 um with the
north-east notch from (126, 104) to (378, 189), 30.0% of the box; the L has
50,022 um2 and its core 47,577 um2, which the synthesized cells and macros
fill to 51.8%. From here an RTL change needs a reason from a report, a
review or a failing test, recorded under `runs/`.

## Closed

- Specification, interface and review table in `doc/`, with the second
  review's cases R11 and R12, each covered by a bench run; integration notes
  and draft release notes (run 9's figures).
- Murphi models of the snapshot protocol and the lane pipeline (`make model`).
- RTL of every unit and the top, with the six-cycle write-back assertion.
- Self-checking testbench with its own reference model, twelve runs.
- Seven-metal platform trim, constraints for `func` and `shift`, L-shaped
  polygon floorplan, macro and pin placement, power grid, scan swap and stitch.
- Clock tree: leaf buffers moved to their registers, a BUFx24 tap for each
  macro pair, clock buffers ahead of early port registers, delay cells for
  hold (hold cells 13.4% of the standard cells, from 23.9% in run 9).
  Port skew passes at every corner.
- The ECO on the routed database as a stage of the default flow.
- The flow to GDS (run 10) and a whole `signoff run` on it; in that run
  function, coverage, mutants, gate-level simulation, equivalence, RTL match,
  crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
  corners, parasitics, SDC, constraints, exceptions and goals pass. The
  project's own checks (`make checks`) all pass on the final database.
- Hand-off views of run 10 (`make views`) with a manifest, and their own
  checks (`make check-views`): 19 pass, 3 fail (see Open).

## Open

Each item is in `signoff/pending` with its figure; run 10's record gives the
excerpts.

- Setup (`slack`): -15.6 ps on 2 counter endpoints at SS. The ECO kept
  +10.3 ps at WC with extracted parasitics, and the full detailed route after
  it, with sign-off's libraries, took 26 ps of it. A hold cell after the tree
  (152 ps) sits on the counter's carry path.
- Hold (`slack`): -3.8 ps on 1 scan input at FF; the ECO's 15 ps margin at
  BC did not cover the reroute.
- Clocks: 3 clock pins at 77.9 ps of slew at TT (limit 60 ps).
- Electrical: 8 data pins up to 553.9 ps of slew at SS and 3 pins over the
  capacitance limit, on long-wire buffers that the ECO's slew repair placed
  before its route.
- Hold cells are 13.4% of the standard cells, against an aim of about 5%.
  Chain order by clock leaf after the tree, lockup latches between branches
  and one tree for the gated and ungated registers were not tried.
- Views: the Liberty model's clock-to-output on `snap_*` is 9.6 to 10.5 ps
  earlier than flat timing (limit 5 ps), since the model leaves out the wire
  from the output driver to its pin. The abstract LEF cannot describe the L
  (the technology has no overlap layer). Release 1.0 is not built.
- Mutant survivor: an inverted clock on one order-table row gate, which
  loads the same values half a cycle early and changes no output in any
  legal sequence.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function, mutants and coverage in `signoff`, the four-state reset check, the flow through placement, the floorplan check and an early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the Murphi models (needs the `rumur` package, about ten minutes) |
| `make platform` | the seven-metal platform, derived from the installed ASAP7 kit |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the flow by stage; a stage reruns when its inputs' content changes; `flow-eco` repairs the routed database and routes it again |
| `make signoff` | the flow to GDS, a whole `signoff run`, and `make checks` |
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
