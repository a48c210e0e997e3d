# Coquina-BSE

Coquina-BSE is the book snapshot capture engine of a market-data recorder chip.
It keeps the top four price levels per side for 256 instruments, fed by two
128-bit update lanes, and at every accepted interval tick it writes out a
consistent snapshot of every instrument that changed, as a 128-bit record
stream with a 32-bit header sideband. A register port on its own 100 MHz clock
carries enables, status and counters. The block is hardened flat in ASAP7 at
900 MHz on a seven-metal stack (M1 to M7), with 16 `fakeram7_128x64` live-book
macros and 8 `fakeram_256x128` snapshot-buffer macros on an L-shaped outline.

![Routed coquina_bse](runs/layout.png)

The picture is the final database of run 9 (378 x 189 um; the north-east
notch lies outside the die).

## Status

**Not signed off.** The whole `signoff run --record` on run 9's GDS ends in
SIGNOFF FAIL with 25 checks passed and 3 failed (slack, clocks,
electrical): setup misses by 10.4 ps on 2 endpoints at SS, hold misses at
every corner (no hold ECO has landed), clock-pin slew on 62 pins and 7 port
registers beyond the skew limit, and data slew on 36 pins at SS. Routing
(0 markers) and the scan port buffers now pass. RTL is frozen (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s (offered load met, no backlog) | whole sign-off run, bench `test=workload` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | whole sign-off run, bench `test=workload` |
| Largest lane split | stated in the specification (9:7) | 600 M updates/s, 373 cycles at 9:7 | bench `test=split` |
| Function | every bench run passes | 16 of 16 items (12 runs) pass; gate-level 24 of 24 on the synthesized and final netlists | whole sign-off run |
| Coverage | 90% of lines and branches | 100% and 100% (477 lines, 220 branches) | whole sign-off run, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one equivalent survivor | whole sign-off run |
| Equivalence, RTL match, crossings | proved | equiv 6/6, rtl 6/6, crossings 7/7 pass | whole sign-off run |
| Cells | about 47,000 | 48,417 synthesized (44,063 without buffers and ties); 67,266 placed cells in the final database (16,078 hold buffers) | whole sign-off run, `make checks` |
| Starting utilization | 52% | 51.8% of the L-shaped core (47,577 um2) | floorplan check, run 9 |
| Setup, `func` and `shift`, SS/TT/FF | WNS 0 | `func` -10.4 (2 endpoints, TNS -18.4 ps) / +210.7 / +305.0 ps; `shift` +4.65 / +4.74 / +4.79 ns | whole sign-off run, **miss** |
| Hold, SS/TT/FF | 0 | -41.5 / -64.7 / -79.0 ps; 21 / 254 / 545 endpoints, TNS -0.15 / -4.55 / -10.96 ns (both modes) | whole sign-off run, **miss** |
| Detailed routing | no marker | 0 markers after the ninth pass; sign-off routing passes | run 9, whole sign-off run |
| DRC (kit deck), LVS | clean | pass (145 of 722 windows, as the command samples), LVS 7/7 | whole sign-off run |
| Clocks | built tree, sharp edges, port registers near the mean | 12 of 16 items: clock-pin slew 146.1 ps on 62 of 13,885 pins at TT (limit 60); 7 of 571 port registers up to 64.2 ps off the mean at SS, 2 at TT (limit 55.6) | whole sign-off run, **miss** |
| Electrical | Liberty and SDC limits, port buffers | data slew over 320 ps on 36 pins at SS (338.6 ps), 4 at TT, 16 at FF; every port buffered | whole sign-off run, **miss** |
| Power at 900 MHz (workload) | figure | 143.3 mW (TT, macros at their stated power) | whole sign-off run |
| Static IR drop | at most 2.5% | 1.11% VDD, 1.14% VSS (7.8 and 8.0 mV), fed over the M7 pins (flow's own report: 1.14% and 1.30%) | whole sign-off run, run 9 final report |
| SLVT share | at most 35% | 0.4% (277 of 67,266 cells) | `make checks`, run 9 final |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 11.7% of the track length | `make checks`, run 9 final |
| GDS layers | nothing above M7 | top metal M7, 23,960,237 shapes | `make checks`, run 9 GDS |
| Scan | 12 chains, chain 11 on `reg_clk` alone | 11 x 1,216 to 1,301 plus 59 flops; shift simulation of the final netlist passes (1,317 bits a chain, 0 wrong) | `make checks`, run 9 final |

The figures come from run 9 (flow scripts of commit 4bbb12f, frozen RTL of
e132dbb) and the whole sign-off run on its GDS (signoff 1.6d, `--record`,
configuration of commit 1c4ed43; its main figures are in `runs/signoff.csv`).
Run 8 routed to 0 markers but stopped at the final stage, since its macro
grid left the 8 mirrored macros without supply straps (PSM-0069). The
command reports the die as its bounding box (`die_area_um2` 71,442,
`core_area_um2` 69,011), not the L (50,022 and 47,577 um2, from the
floorplan check). Each run's record under `runs/` gives its inputs and
excerpts. `signoff/pending` lists every open item with its figure and cause.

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
- The flow to GDS (run 9) and a whole `signoff run` on it; in that run
  function, coverage, mutants, gate-level simulation, equivalence, RTL match,
  crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
  corners, parasitics, SDC, constraints and exceptions pass. The project's
  own checks (`make checks`) all pass on the final database.
- Hand-off views of run 9 (`make views`): GDS, abstract LEF, netlist, SDC,
  and SPEF and Liberty timing model for SS, TT and FF, each corner in a
  session of its own and the SDC's driving cells left out of the models.

## Open

Each item is in `signoff/pending` with its figure; run 9's record gives the
excerpts.

- Setup (`slack`): -10.4 ps on 2 endpoints at SS (run 7 met +25.8 ps with
  fewer hold buffers). Nothing repairs setup after routing.
- Hold (`slack`): 545 endpoints at FF, worst -79.0 ps. Hold is repaired after
  the tree with estimated wires; the routed clock leaf nets lie on M2 and M3
  and are slower. The hold ECO on the routed database inserts its cells
  (run 7: 1,065 delay cells brought every endpoint to 12 ps with extracted
  parasitics), but it is off (`FLOW_ECO_ENABLE` in `flow/flow.mk`). Routing
  only the ECO's nets with the other wires kept counted 2.6 million markers
  after one pass on run 7's database (see the ECO routing record), so its
  routing session removes every signal wire and keeps the guides: a second
  full detailed route, not yet run. No clock wire setting makes the
  estimates match extracted hold at both corners (same record).
- Clocks: 62 clock pins up to 146.1 ps of slew at TT (limit 60 ps), and 7
  port registers beyond the skew limit at SS (64.2 ps, limit 55.6 ps).
- Electrical: 36 data pins over 320 ps of slew at SS (338.6 ps), 4 at TT,
  16 at FF. Not repaired after routing.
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
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the flow by stage; a stage reruns when its inputs' content changes (the hold ECO stage is off and only copies) |
| `make signoff` | the flow to GDS, a whole `signoff run`, and `make checks` |
| `make checks` | the project's own checks on the final database: SLVT share, GDS layers, strap share, scan shift, four-state reset, floorplan |

`build/` holds everything generated and may be a link to another disk.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. `make model` needs Debian's `rumur`, and the layout picture needs
Debian's `xvfb`.
