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

The picture is the floorplan of release 1.2's final database (378 x 189 um, the
north-east notch outside the die), drawn by `flow/scripts/floorplan_picture.py`
(`make pictures`): macros outlined in black on the light grey rows, standard
cells coloured by unit (lane 0 blue, lane 1 cyan, copy and control orange,
snapshot buffer green, drain red, register port purple, unassigned buffers
grey), no routing.

## Status

**Release 2.0: in progress, not signed off.** Release 2.0 is the block's next
base, laid out again on every layer from release 1.3's RTL (commit 4c7800d;
`MAX_LATENCY` is cleared by a register write) with one mend in the register
port (commit a25ef1a): its request fields and its response register have no
reset, so that neither domain's reset changes a value that the other clock
can still capture. It adds 1,206 spare cells in 34 clusters for metal-only
ECOs, makes the flow repeat whatever runs beside it (seven threads a stage,
the global route on one, no order taken from memory), keeps every input pin
of the clock network at most 100 ps at TT and every data pin at most 304 ps
at SS, and bounds the window around a clock edge in which `scan_en` must
not change with a check of its own (`make checks`, `check-scan-en`).

Run 23 (commits a25ef1a to da78af9) built release 2.0 from synthesis on a
new machine, in the development build and the release build (a fresh clone
with an empty `build/`) side by side at seven threads each. Every database
from synthesis through the detailed route is equal in the two builds, the
global route's too now that it runs on one thread. Its routed database reads
146.7 ps at worst on the clock network at TT and 352.8 ps on data pins at
SS, before the repair rounds. Its routed ECO gave 19 clock trunk nets twice
the width, and the router left 249 `RECTONLY` markers on them after 20
passes, equal in both builds; the rule was withdrawn. Run 24 (commits
25eb73d to f34f188) gives the 13 trunk nets over 85 ps at WC a repeater
halfway to their far loads instead, and reached release 2.0's first final
database, equal in both builds (`6_final.odb`). On it, with its own
extraction, the clock network reads 82.8 ps at worst at TT (no pin over 100
ps), data pins 287.0 ps at SS, and the `scan_en` window, spare, SLVT, strap
and layer checks pass. A quick OpenSTA session with the `func` constraints
reads setup -27.1 ps at SS, on a path from `snap_ready` through two hold
buffers of the routed ECO, and hold +5.3 ps at FF. The views, the
`--record` and `--release` sign-off runs, the other steps of `make checks`,
`make check-views` and `make check-rebuild` have not been run on it.
`signoff/pending` lists the two checks that cannot pass before then. Record: `runs/run23_release20.rst`
(runs 23 and 24; runs 20 to 22 in `runs/run20_release20_dev.rst`).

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

| Target | Specification | Release 1.3 (runs 17 and 19) | Release 2.0 (runs 20 to 24) | Source |
|---|---|---|---|---|
| Sustained update rate | at least 600 M updates/s | 600 M updates/s | 600 M updates/s on the RTL | bench `test=workload` |
| Snapshot complete after its tick | at most 1,024 cycles | 377 cycles | 377 cycles on the RTL | bench `test=workload` |
| Function | every bench run passes | 16 of 16 on the patched RTL; gate-level 24 of 24 | 16 of 16 on the RTL of commit a25ef1a (with the register reset case in `test=regreset`); gate-level not yet run | sign-off run (`--only`, CI) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one equivalent survivor | 29 of 30, 20 of 20; the same survivor | CI |
| Cells | about 47,000 | 48,644 synthesized; 57,693 standard cells | 48,378 synthesized in sign-off's size check (run 23; ceiling 70,500, 1.5 times the planned 47,000); final count not yet | synthesis, sign-off run (`--only size`) |
| Spare cells | 1 to 3% of the standard cells, a cluster within about 30 um of every register | none | 1,206 in 34 clusters (2.1% of release 1.2's 57,668 standard cells), every register within 30.0 um of a cluster centre on release 1.2's placement and within 31.7 um on run 24's final database, where the spare check passes | `flow/spare_map.txt`, `make checks` (`check-spares`) |
| Setup, `func` SS/TT/FF; `shift` | WNS 0, aim +10 ps at SS | +15.2 / +204.6 / +293.2 ps; +4.6 ns or more | not yet; run 24's final database, quick OpenSTA session with the `func` constraints: -27.1 ps at SS (`snap_ready` to `u_regs.increments_q[16]`), +272.3 ps at FF | sign-off run |
| Hold, SS/TT/FF | 0, aim +5 ps at FF | +30.4 / +23.1 / +10.4 ps | not yet; run 24's final database, the same quick session: +19.4 ps at SS, +5.3 ps at FF | sign-off run |
| Clock network input pins | at most 100 ps at TT (aim of this release) | 90 over 100 ps, 266.2 ps at worst | run 24's final database: 0 over 100 ps, 82.8 ps at worst at TT (86.1 ps at SS) with the trunk repeaters (run 23's routed database: 146.7 ps; the trunk nets at double width could not be routed) | `make checks` (`check-clock-slew`) |
| Register clock pins | 60 ps | 47.7 ps at TT | not yet | sign-off run |
| Port registers from the mean | 55.6 ps, aim 50 | 51.3 ps at SS | not yet | sign-off run |
| Data slew | 320 ps (Liberty), aim 304 ps at SS | 315.8 ps at SS | run 24's final database: 287.0 ps at SS, 0 pins over 304 | `make checks` (`check-data-slew`), sign-off run |
| Hold cells | aim not above release 1.2's 10.0% | 5,771 (10.0%) | not yet | `hold_kinds.py` |
| Power at 900 MHz (workload) | figure | 142.8 mW at TT, clock network 7.54 mW | not yet | sign-off run |
| Static IR drop | at most 2.5% | 1.11% VDD, 1.14% VSS | not yet | sign-off run |
| SLVT share, strap share, GDS layers | at most 35%; at most 25%; nothing above M7 | 0.5%; 14.3% and 11.7%; M7 | run 24's final database: 0.4% of 60,286 cells; 14.3% and 11.7%; M7 | `make checks` |
| Scan | 12 chains | 11 chains of 1,256 or 1,257 flops and one of 59 | the same chains at run 23's tree stage, 109 spare flops on none | tree stage, `make checks` |
| `scan_en` window | setup and hold in every mode (integration notes, Scan: no change from 3.2 ns before to 0.7 ns after an edge) | not measured (run 9's figures at the pin only) | run 24's final database: 2.89 ns before to 0.54 ns after a `clk` edge at SS (1.80 and 0.37 at FF), 0.85 ns before a `reg_clk` edge; released database not yet | `make checks` (`check-scan-en`) |
| Repeat under load | every stage, the GDS and the views equal the development build's | the tree stage repeats only on an idle machine | runs 23 and 24: the two builds, side by side, give equal databases at every stage from synthesis to the final database (`6_final.odb`), the global route's included (on one thread; run 22's differed in pin-access pattern indices); the GDS and the views not yet compared, no fingerprint list yet | `make check-rebuild` |
| CI | about 20 minutes | 1,765 s at its last landing | 1,545 s at the landing of commit 450240c | CI |

Release 1.3's figures come from run 17 (its `--record` run) and run 19 (its
release run at commit ba9a28c, which repeated them). Release 2.0's come from
run 24's final database (commit f34f188; the project's checks run one by
one with the final stage's extraction, the timing from a quick OpenSTA
session, not from a sign-off run), and from the function checks
(`signoff run --only lock,design,bench,coverage,mutants`) on the RTL of
commit a25ef1a. The command reports the die as its bounding box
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

- Release 2.0's flow (commits b014cb3 to 25eb73d): spare clusters placed after global
  placement from a committed map, with their own check; spare flops passed
  over by the stitch, the re-stitch and the scan-shift check; dead scan
  buffers removed in net-name order; the last trunk level's repeaters at the
  centre of their leaves, a clock root repeater and macro taps within 60 um;
  long data nets split halfway in the second repair round; clock trunk nets
  over 85 ps at WC given a repeater halfway to their far loads in the routed
  ECO (run 24); a second round that goes on when its hold repair reaches
  its cell limit; seven threads for every stage but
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

- Release 2.0's sign-off: run 24's final database (equal in both builds)
  has no views, `--record` or `--release` run, full `make checks`, `make
  check-views`, fingerprint list or `make check-rebuild` yet. A quick
  OpenSTA session reads setup -27.1 ps at SS with the `func` constraints,
  on a path from `snap_ready` through two hold buffers of the routed ECO to
  a register whose clock arrives 107 ps before the mean, so the setup aim
  (+10 ps at SS) and WNS 0 are not met; hold reads +5.3 ps at FF. Open as
  well: hold cells against 10.0% on release 1.2's basis, the port
  registers' spread against release 1.3's 51.3 ps (the trunk repeaters move
  some registers' clock), the clock network's power, and the `scan_en`
  window of a released database.
- The routed ECO's route stops on DRT-1231 on pins that the ECO did not
  change (four sessions in run 23); the cause is not known, and each stop
  costs a session of 10 to 20 minutes.
- The spare flops are clocked from `clk`, not tied as planned, because
  sign-off's timing checks list a register with a tied clock pin as
  unclocked (run 20's record).
- CI took 1,545 s at the landing of commit 450240c, against an aim of about 20 minutes.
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
