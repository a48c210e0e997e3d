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

The picture is the placed database of run 5 (378 x 189 um; the north-east
notch lies outside the die, and the macros are outlined).

## Status

**Not signed off.** The RTL, testbench, models, constraints, floorplan, power
grid, scan and placement are in place. The whole flow to GDS and a whole
`signoff run` have not yet completed; see the table and the open items below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s (offered load met, no backlog) | bench `test=workload`, signoff `--only bench` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | bench `test=workload` |
| Largest lane split | stated in the specification (9:7) | 600 M updates/s, 373 cycles at 9:7 | bench `test=split` |
| Function | every bench run passes | 10 of 10 runs pass | signoff `--only lock,design,bench` |
| Coverage | 90% of lines and branches | 100% and 100% | signoff `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | pass, 2 survivors listed below | signoff `--only mutants` |
| Cells | about 47,000 | 48,441 (44,087 without buffers and ties) | synthesis, `FWD_DEPTH` = 2 |
| Starting utilization | 52% | 51.8% of the L-shaped core (47,577 um2) | floorplan, run 5 |
| Strap share of M6 and M7 tracks | at most 25% | 14.2% and 12.2% (flow's cut line); 14.4% and 11.7% of track length (own check) | power grid, run 5 |
| Placed setup at SS, ideal clocks | within 56 ps | `func` WNS 0, TNS 0; `shift` WNS 0, TNS 0 | placement, run 5 |
| Setup after the clock tree, SS | WNS 0 | WNS -445 ps, TNS -13.8 ns, 280 ps of skew | clock tree, run 5 |
| Hold after the clock tree | 8 ps plus margin | met with 13,584 hold buffers | clock tree, run 5 |
| SLVT share | at most 35% | 0.0% on the placed database | `tests/check_vt_share.py`, run 5 |
| Global-route overflow | none | 0 (17% of the resources used) | global-route trial on run 2's placement |
| Scan | 12 chains, chain 11 on `reg_clk` alone | 11 x 1,257 plus 59 flops; shift simulation passes | placement, `tests/scan_shift` |
| Routing, DRC, LVS, IR drop, GDS layers, timing with extracted parasitics | see the specification | not yet measured | open |

The figures come from the commit that last changed this table; each run's
record under `runs/` gives its inputs. `make ci` passed 6 of 6 steps on a
clean clone of that commit (the floorplan step after its path fix).

## Closed

- Specification, interface and review table in `doc/`.
- Murphi models of the snapshot protocol and the lane pipeline (`make model`).
- RTL of every unit and the top, with the six-cycle write-back assertion.
- Self-checking testbench with its own reference model, ten runs.
- Seven-metal platform trim, constraints for `func` and `shift`, L-shaped
  polygon floorplan, macro and pin placement, power grid, scan swap and stitch.

## Open

- Clock tree: the tree builder puts the 549 clock gates with the macros on one
  tree and balances the registers against it with delay buffers, which gives
  about 580 ps of latency and 280 ps of skew (run 5). Hold then needs 13,584
  buffers and setup misses by 445 ps. The macros' clock pins are to come off
  the tree and hang from an early tap, with the gates on the register tree.
- Routing, GDS, the whole `signoff run`, the own checks on the final database
  (SLVT share, GDS layers, strap share), IR drop, RTL freeze.
- Mutant survivors: the register port's field capture with `take` stuck at 1
  (changes nothing under the port protocol) and an inverted clock on one
  order-table row gate (no effect in a zero-delay simulation).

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
