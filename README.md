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

The picture is the floorplan of release 2.0's final database (run 26; 378 x
189 um, the north-east notch outside the die), drawn by `flow/scripts/floorplan_picture.py`
(`make pictures`): macros outlined in black on the light grey rows, standard
cells coloured by unit (lane 0 blue, lane 1 cyan, copy and control orange,
snapshot buffer green, drain red, register port purple, unassigned buffers
grey), no routing.

## Status

**Release 2.0 (commit 2f583aa): signed off** (runs 23 to 26). Release
2.0 is the block's next base, laid out again on every layer from release
1.3's RTL (commit 4c7800d; `MAX_LATENCY` is cleared by a register write)
with one mend in the register port (commit a25ef1a): its request fields and
its response register have no reset, so that neither domain's reset changes
a value that the other clock can still capture. It adds 1,206 spare cells
in 34 clusters for metal-only ECOs, makes the flow repeat whatever runs
beside it (seven threads a stage, the global route on one, no order taken
from memory), keeps every input pin of the clock network at most 100 ps at
TT and every data pin at most 304 ps at SS, and bounds the window around a
clock edge in which `scan_en` must not change with a check of its own
(`make checks`, `check-scan-en`).

Runs 23 and 24 built release 2.0 from synthesis on a new machine, in the
development build and a release build (a fresh clone with an empty
`build/`) side by side at seven threads each; every stage database was
equal in the two. Run 24's final database missed setup by 27.1 ps at SS on
a `snap_ready` path through a hold buffer of the second repair round,
which had read the port budgets of the tree as it stood before the routed
ECO's trunk repeaters and counted the buffer's nets without wires. Run 25
(commit d4921ad) ran the second round again with the port budgets read
from the tree as it stands and 50 ps of setup kept on the paths it delays;
its `--record` and `--release` runs ended in SIGNOFF PASS, with setup
+8.4 ps at SS against the +10 ps aim. Run 26 (commit 47f97f5) gave the
second round a setup margin of 15 ps, and release 2.0 is its final
database, equal in both builds. On it `make signoff
SIGNOFF_ARGS='--record -j 7'` (commit c7dbb73) ended in SIGNOFF PASS (29
checks passed), `make checks` 10 of 10, `make check-views` 23 of 23 and
`make check-rebuild` 36 files equal. The release run, `make signoff
SIGNOFF_ARGS='--release -j 7'` at commit 2f583aa in the release build (a
clone that started with an empty `build/` for run 23 and reran each stage
whose key changed since; its run 26 stages were made beside the
development build's record run), ended in SIGNOFF PASS (29 checks passed,
record 17 of 17; `lock` is not applicable outside the project's folder),
with `make checks` 10 of 10, `make check-views` 23 of 23 and `make
check-rebuild` 36 files equal. `signoff/pending` is empty.
Record: `runs/run23_release20.rst` (runs 23 to 26; runs 20 to 22 in
`runs/run20_release20_dev.rst`).

**Release 1.3 (commit ba9a28c): signed off.** Release 1.3 clears
`MAX_LATENCY` on a register write, made as an ECO on release 1.2's final
database with its own configuration, `coquina_bse_eco1` (runs 17 and 19).
Its release run (run 19) took a fresh clone with an empty `build/`, built the
base to GDS with nothing else on the machine until its tree stage had ended,
and ended both `--release` runs in SIGNOFF PASS (30 and 31 checks passed,
record 17 of 17 each) with every stage database of both levels equal to
release 1.2's and run 17's. The ECO configuration, its patches and views
have left main, since release 2.0 holds the change in its RTL. Release 1.3
is rebuilt from a clone of commit ba9a28c with an empty `build/` and `make
signoff`, with the machine to itself until the base's tree stage has ended,
as that commit's README and DEVELOPERS.md say.

**Release 1.2 (commit 68a6a48): signed off** (run 16).

| Target | Specification | Release 1.3 (runs 17 and 19) | Release 2.0 (run 26) | Source |
|---|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s | 600 M updates/s on the RTL | bench `test=workload` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | 377 cycles on the RTL | bench `test=workload` |
| Function | every bench run passes | 16 of 16 on the patched RTL; gate-level 24 of 24 | 16 of 16 (with the register reset case in `test=regreset`); gate-level 24 of 24 | sign-off run, CI |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one equivalent survivor | 29 of 30, 20 of 20; the same survivor | CI |
| Cells | about 47,000 | 48,644 synthesized; 57,693 standard cells | 48,378 synthesized (ceiling 70,500, 1.5 times the planned 47,000); 60,344 standard cells with 1,206 spares, 10,997 um2 | sign-off run, `make checks` (`check-vt-share`) |
| Spare cells | 1 to 3% of the standard cells, a cluster within about 30 um of every register | none | 1,206 in 34 clusters (2.0% of the 60,344 standard cells), every register within 31.7 um of a cluster centre (aim 30) | `flow/spare_map.txt`, `make checks` (`check-spares`) |
| Setup, `func` SS/TT/FF; `shift` | WNS 0, aim +10 ps at SS | +15.2 / +204.6 / +293.2 ps; +4.6 ns or more | +16.8 / +222.8 / +308.8 ps; +4.6 ns or more | sign-off run |
| Hold, SS/TT/FF | 0, aim +5 ps at FF | +30.4 / +23.1 / +10.4 ps | +25.7 / +16.8 / +8.7 ps | sign-off run |
| Clock network input pins | at most 100 ps at TT (aim of this release) | 90 over 100 ps, 266.2 ps at worst | 0 over 100 ps, 82.8 ps at worst at TT (86.1 ps at SS), with the routed ECO's trunk repeaters | `make checks` (`check-clock-slew`) |
| Register clock pins | 60 ps | 47.7 ps at TT | 49.4 ps at TT | sign-off run |
| Port registers from the mean | 55.6 ps, aim 50 | 51.3 ps at SS | 44.5 ps at SS | sign-off run |
| Data slew | 320 ps (Liberty), aim 304 ps at SS | 315.8 ps at SS | 287.0 ps at SS, 0 pins over 304 | `make checks` (`check-data-slew`), sign-off run |
| Hold cells | aim not above release 1.2's 10.0% | 5,771 (10.0%) | 7,115 (12.0%; aim missed) | `hold_kinds.py` |
| Power at 900 MHz (workload) | figure | 142.8 mW at TT, clock network 7.54 mW | 143.5 mW at TT, clock network 8.08 mW | sign-off run, `power_groups.py` |
| Static IR drop | at most 2.5% | 1.11% VDD, 1.14% VSS | 1.11% VDD, 1.14% VSS | sign-off run |
| SLVT share, strap share, GDS layers | at most 35%; at most 25%; nothing above M7 | 0.5%; 14.3% and 11.7%; M7 | 0.4% of 60,344 cells; 14.3% and 11.7%; M7 | `make checks` |
| Scan | 12 chains | 11 chains of 1,256 or 1,257 flops and one of 59 | the same chains, 109 spare flops on none | tree stage, `make checks` (`check-scan-shift`) |
| `scan_en` window | setup and hold in every mode (integration notes, Scan: no change from 3.2 ns before to 0.7 ns after an edge) | not measured (run 9's figures at the pin only) | 2.89 ns before to 0.54 ns after a `clk` edge at SS (1.80 and 0.37 at FF), 0.85 ns before a `reg_clk` edge | `make checks` (`check-scan-en`) |
| Repeat under load | every stage, the GDS and the views equal the development build's | the tree stage repeats only on an idle machine | the release build, run side by side with the development build, gives equal databases at every stage, the GDS and the views (36 files of `flow/rebuild_release20.sha256`) | `make check-rebuild` |
| CI | about 20 minutes | 1,765 s at its last landing | 977 s at the landing of commit 093e0e9 | CI |

Release 1.3's figures come from run 17 (its `--record` run) and run 19 (its
release run at commit ba9a28c, which repeated them). Release 2.0's come from
run 26's `--record` run (`make signoff SIGNOFF_ARGS='--record -j 7'` at
commit c7dbb73: the command, `make checks` and the power and hold-cell
scripts on its final database and views); the release run at commit
2f583aa repeated its figures (record 17 of 17). The command reports the die as its bounding box
(`die_area_um2` 71,442), not the L. Each run's record under `runs/` gives its
inputs and excerpts, `signoff/pending` lists what is still open, and the
release notes (`doc/release.rst`) give the changes of each release and its
views.

## RTL freeze

The RTL was frozen at commit e132dbb for releases 1.0 to 1.2. Release 2.0's
RTL, bench and reference model are release 1.3's function, copied from the
locked files at commit 4c7800d, with one mend in the register port (commit
a25ef1a, run 23's record) and the bench case that fails without it. The outline was
sized from the first frozen netlist and is fixed: a bounding box of 378 x 189
um with the north-east notch from (126, 104) to (378, 189), 30.0% of the box;
the L has 50,022 um2 and its core 47,577 um2. From here an RTL change needs a
reason from a report, a review or a failing test, recorded under `runs/`.

## Closed

- Release 2.0 (runs 23 to 26) signed off: `--record` run SIGNOFF PASS at
  commit c7dbb73 and `--release` run SIGNOFF PASS at commit 2f583aa
  (record 17 of 17), with `make checks`, `make check-views` and `make
  check-rebuild` passing in both builds.
- Release 2.0's flow (commits b014cb3 to 47f97f5): spare clusters placed after global
  placement from a committed map, with their own check; spare flops passed
  over by the stitch, the re-stitch and the scan-shift check; dead scan
  buffers removed in net-name order; the last trunk level's repeaters at the
  centre of their leaves, a clock root repeater and macro taps within 60 um;
  long data nets split halfway in the second repair round; clock trunk nets
  over 85 ps at WC given a repeater halfway to their far loads in the routed
  ECO (run 24); a second round that goes on when its hold repair reaches
  its cell limit, reads the port budgets of the tree as it stands, keeps
  50 ps of setup on the paths that its hold repair delays (run 25) and
  works on every path under 15 ps of setup at WC (run 26); seven threads for every stage but
  the global route, which runs on one; stage stamps that follow content
  only; routing sessions that go on from the pins a stopped run listed.
  Trial trees, the probes and the causes are in the records of runs 20 and 23.
- The register port's mend (commit a25ef1a): no reset on the request fields
  and the response, with a bench case (`test=regreset`) that fails on the
  RTL before it (20 errors) and passes on it.
- The `scan_en` window check (`tests/check_scan_en.tcl`, `make checks`),
  seen failing on a window of zero; the integration notes give the window.
- Stage fingerprints with the GDS (dates masked) and the views
  (`tests/check_rebuild.sh`, `make check-rebuild`), seen failing on run 18's
  build and, in its self-test, on a GDS with one moved shape.
- Generic functional-ECO scripts (`eco/eco.mk`, `ECO_NAME`), kept from
  release 1.3's ECO; the cone comparison finds 0 differing registers on
  release 2.0's synthesis against itself.
- Release 1.3 (commit ba9a28c) and release 1.2 (commit 68a6a48) signed off;
  their records are runs 16 to 19.
- Specification, interface, integration notes, review table (with release
  2.0's cases F1 to F5) and release notes in `doc/`.
- Murphi models of the snapshot protocol and the lane pipeline (`make model`).
- RTL of every unit and the top, with the six-cycle write-back assertion and
  release 1.3's `MAX_LATENCY` clear with its assertion and cover point.
- Self-checking testbench with its own reference model, twelve runs.
- Seven-metal platform trim, constraints for `func` and `shift`, L-shaped
  polygon floorplan, macro and pin placement, power grid, scan swap, stitch
  and re-stitch by the tree, the routed ECO and second repair round as
  stages of the default flow, hand-off views with their checks.

## Open

- Release 2.0's aims that its layout misses: hold cells 12.0% of the
  standard cells against release 1.2's 10.0% (the routed ECO's trunk
  repeaters move the clock of the registers behind them, and the second
  round repairs hold against that; no attempt to lower the count was made
  in this release), and the farthest register 31.7 um from a spare cluster
  centre against about 30 um.
- The routed ECO's route stops on DRT-1231 on pins that the ECO did not
  change (four sessions in run 23, two in run 24, on the same pin
  `g_order[273].instrument_q[7]/D` first in both); the cause is not known,
  and each stop costs a session of 10 to 20 minutes. The second round's
  route in runs 25 and 26 needed one session.
- The routed ECO's first round (`flow/scripts/eco_repair.tcl`) and the
  functional-ECO scripts (`eco/scripts/`) still time against the stage SDC
  that the flow wrote after the tree, whose port budgets count from a
  register picked then; on run 24's routed ECO it read input hold at BC
  about 10 ps better than the mean that sign-off counts from. The second
  round reads the budgets again (runs 25 and 26), so the final database is
  not affected; an ECO on it must check its port paths by sign-off.
- The spare flops are clocked from `clk`, not tied as planned, because
  sign-off's timing checks list a register with a tied clock pin as
  unclocked (run 20's record).
- Hold cells: release 1.2 and 1.3 had 10.0% of the standard cells, against an
  earlier aim of about 5% (runs 14 and 15 give the attempts and what limits
  them).
- Leakage was not recovered: 0.116 mW at TT in release 1.1, 0.07% of the
  block's power (`runs/power_baseline.rst`).
- The abstract LEF cannot describe the L (the technology has no overlap
  layer).
- Mutant survivor: an inverted clock on one order-table row gate, which
  loads the same values half a cycle early and changes no output in any
  legal sequence.
- A metal-only ECO needs an apply step that only reconnects spares; it is
  not written (integration notes, section Spare cells and metal-only ECOs).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function, mutants and coverage in `signoff`, the four-state reset check, the flow through placement, the floorplan check, a read of the later stages' and the ECO scripts and an early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the Murphi models (needs the `rumur` package, about ten minutes) |
| `make platform` | the seven-metal platform, derived from the installed ASAP7 kit |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-fix`, `flow-final` | the flow by stage, seven threads each; a stage reruns when its inputs' content changes; `flow-eco` repairs the routed database and routes what changed; `flow-fix` is the second round |
| `make signoff` | the flow to GDS, the views, a whole `signoff run` (with `SIGNOFF_ARGS`, for example `--record -j 7`), `make checks`, `make check-views` and `make check-rebuild` |
| `make views`, `make views-commit`, `make check-views` | the hand-off views of the final database with their manifest, the small ones copied to `views/`, and their own checks |
| `make pictures` | the floorplan and clock-tree pictures of the final database |
| `make checks` | the project's own checks on the final database: SLVT share, GDS layers, strap share, scan shift, four-state reset, floorplan, spare cells, clock-network and data slews, the `scan_en` window |
| `make check-rebuild` | each stage database, the GDS and the views of the build against release 2.0's fingerprints; names the first file that differs |
| `make eco-diff ECO_NAME=NAME` and the other `eco-*` targets | a functional ECO on the final database (DEVELOPERS.md, section Functional ECOs) |

`build/` holds everything generated and may be a link to another disk.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. `make model` needs Debian's `rumur`, and `flow/scripts/picture.tcl` (a
picture of the routing) needs Debian's `xvfb`.
