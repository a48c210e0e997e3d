# Coquina-BSE

Coquina-BSE is the book snapshot capture engine of a market-data recorder chip.
It keeps the top four price levels per side for 256 instruments, fed by two
128-bit update lanes, and at every accepted interval tick it writes out a
consistent snapshot of every instrument that changed, as a 128-bit record
stream with a 32-bit header sideband. A register port on its own 100 MHz clock
carries enables, status and counters. The block is hardened flat in ASAP7 at
900 MHz on a seven-metal stack (M1 to M7), with 16 `fakeram7_128x64` live-book
macros and 8 `fakeram_256x128` snapshot-buffer macros on an L-shaped outline.

![Placed coquina_bse](runs/layout.png)

The picture is the placed database of run 5, since no routed database exists yet (378 x 189 um; the north-east
notch lies outside the die, and the macros are outlined).

## Status

**Not signed off.** RTL is frozen (see below). The RTL, testbench, models,
constraints, floorplan, power grid, scan, placement, clock tree and global
route are in place. Detailed routing of run 7 went from 27,485 markers after
its first pass to 4,870 after its second and had not converged when these
figures were taken, so there is
no GDS yet and the whole `signoff run` has not been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s (offered load met, no backlog) | bench `test=workload`, signoff `--only bench` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | bench `test=workload` |
| Largest lane split | stated in the specification (9:7) | 600 M updates/s, 373 cycles at 9:7 | bench `test=split` |
| Function | every bench run passes | 12 of 12 runs pass | signoff `--only lock,design,bench` |
| Coverage | 90% of lines and branches | 100% and 100% (477 lines, 220 branches) | signoff `--only coverage`, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one equivalent survivor | signoff `--only mutants` |
| Cells | about 47,000 | 48,441 (44,087 without buffers and ties) | synthesis of the frozen RTL, `FWD_DEPTH` = 2 |
| Starting utilization | 52% | 51.8% of the L-shaped core (47,577 um2) | floorplan, run 6 |
| Strap share of M6 and M7 tracks | at most 25% | 14.2% and 12.2% (flow's cut line); 14.4% and 11.7% of track length (own check) | power grid, run 5 |
| Placed setup at SS, ideal clocks | within 56 ps | `func` WNS 0, TNS 0; `shift` WNS 0, TNS 0 | placement, run 5 |
| Register clock latency at SS | balanced tree | mean 471 ps, spread 114 ps (run 5: about 580 and 280) | clock tree, run 6 |
| Setup after the clock tree, SS | WNS 0 | one endpoint at -6.8 ps before repair, met after it | clock tree, run 6 |
| Hold after the clock tree | 8 ps plus margin | 15 ps margin met with 11,749 hold buffers | clock tree, run 6 |
| SLVT share | at most 35% | 0.0% on the placed database | `tests/check_vt_share.py`, run 5 |
| Global-route overflow | none | 0 (21.3% of the resources used), 0 antenna faults | global route, run 7 |
| Setup at global route, both corners | WNS 0 | WNS +9.8 ps, TNS 0 | global route, run 7 |
| Hold at global route, both corners | 8 ps | WNS -63.7 ps, not repaired at this stage | global route, run 7 |
| Scan | 12 chains, chain 11 on `reg_clk` alone | 11 x 1,216 to 1,301 plus 59 flops; shift simulation passes on the placed netlist | placement, `tests/scan_shift` |
| Detailed routing | no marker | 27,485 markers after the first of up to 64 passes, 4,870 after the second (mostly M2 and M3 end-of-line and spacing) | detailed route, run 7, not finished |
| DRC, LVS, IR drop, GDS layers, timing with extracted parasitics | see the specification | not yet measured | open |

The figures come from commit 862d32b (flow scripts) on the frozen RTL of
e132dbb, and the runs they name; each run's record under `runs/` gives its
inputs. `signoff/pending` lists the open items of the project's own checks.

## RTL freeze

The RTL is frozen at commit e132dbb. The outline was sized from its
synthesized netlist and is fixed: a bounding box of 378 x 189 um with the
north-east notch from (126, 104) to (378, 189), 30.0% of the box; the L has
50,022 um2 and its core 47,577 um2, which the synthesized cells and macros
fill to 51.8%. From here an RTL change needs a reason from a report, a
review or a failing test, recorded under `runs/`.

## Closed

- Specification, interface and review table in `doc/`, with the second
  review's cases R11 (main reset during a register acknowledge) and R12
  (copy queue load at a tick), each covered by a bench run.
- Murphi models of the snapshot protocol and the lane pipeline (`make model`).
- RTL of every unit and the top, with the six-cycle write-back assertion.
- Self-checking testbench with its own reference model, twelve runs.
- Seven-metal platform trim, constraints for `func` and `shift`, L-shaped
  polygon floorplan, macro and pin placement, power grid, scan swap and stitch.
- Clock tree with the macros hung from taps ahead of the register mean.

## Open

- Hold at global route: the tree's branch nets over the snapshot strip are
  slower with routed wires than estimated. Hold repair at global route
  stalled at a TNS of -0.58 ns in three attempts, and no limit of the repair
  ended its loop (runs 6, 7), so global route repairs setup only and the
  hold misses (-63.7 ps) are left for an ECO on the routed database. The
  lasting fix is a tree whose branch buffers stay on their branch points
  over the snapshot strip.
- Detailed routing (run 7): 27,485 markers after the first pass and 4,870
  after the second, mostly on M2 and M3; not yet converged or read.
- GDS, the whole `signoff run`, the own checks on the final database (SLVT
  share, GDS layers, strap share, scan shift), IR drop, `make views`.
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
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow by stage; a stage reruns when its inputs' content changes |
| `make signoff` | the flow to GDS and a whole `signoff run` |

`build/` holds everything generated and may be a link to another disk.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. `make model` needs Debian's `rumur`, and the layout picture needs
Debian's `xvfb`.
