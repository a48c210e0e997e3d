# Working on Coquina-BSE

## Build folder

Everything generated goes to `build/`. Make it a link to a folder on a large disk before
the first `make`, and do not commit it:

    mkdir -p /var/cache/coquina-build && ln -sfn /var/cache/coquina-build build

A release run takes a fresh clone with a link to an empty folder of its own.

## Stages and keys

Each flow stage (`flow/flow.mk`) and each ECO stage (`eco/eco.mk`) has a key made from the
content of what it reads and the key of the stage before. A stage runs again when that
content changes, not when a file is only touched, so a checkout laid anew over an old
`build/` reuses what still holds. In `flow/flow.mk` a stage runs only when its key differs
from its stamp (the key of its last run): a stage made again under the same key does not
make the later stages run, and a key that comes back to the one of a stage's last run
reuses that run, as run 22 reused run 20's detailed route. The views and the sign-off
runs have no key and run every time.

Thread counts are fixed, since the router and the repairs repeat their result only at the
same count. From release 2.0 every flow stage and every ECO session, detailed routes
included, runs on seven threads (`FLOW_THREADS` in `flow/flow.mk`, which is part of the
synthesis key and so of every key), but for the global route stage, which runs on one
(`flow/scripts/pre_grt.tcl`: with seven, pin access numbered the instances' access
patterns in its threads' finishing order), and each views session on four. Two builds side by
side then take fourteen of the machine's fifteen cores. A sign-off run beside a build
takes `-j 7` at most, and one beside another sign-off run `-j 7` as well.

## Functional ECOs

A functional change to a signed-off base can be made as an ECO on the base's final
database (`build/flow/results/asap7/coquina_bse/base/6_final.odb`), so that the base's
RTL, scripts and databases stay as they are. Release 1.3 was made this way on release
1.2 (run 17). An ECO is named by a lower-case word, such as `eco2`. Its RTL, bench and
model changes are patches in `eco/NAME/`, made from the repository root for `patch -p1`,
which make applies in name order to a copy in `build/eco/NAME/src`. Its stages are in
`eco/eco.mk`, its views and checks in `eco/checks.mk` and its scripts in `eco/scripts/`.
No ECO file is an input of a base stage, and the ECO's work goes to `build/eco/NAME/`.

Each target takes the name as `ECO_NAME=NAME` and, without it, prints a usage line and
fails. Every stage has a key made from the content of what it reads, as the base stages
do, and runs with the flow's thread count.

| Target | What it does |
|---|---|
| `eco-src` | the patched copy of `rtl/`, `tb/` and `model/` |
| `eco-synth` | synthesis of the patched RTL with the base's synthesis settings |
| `eco-diff` | both netlists cut at every register, clock gate and macro and compared by ABC's `cec`, which gives the register inputs whose next state differs (`reports/differ.txt`), and the patch made of their fan-in cones in the patched netlist (`patch.tcl`, `reports/cones.rpt`) |
| `eco-apply` | the cones' cells created in a copy of the base's final database, the old gates that nothing reads any more removed, the new cells legalized with every other cell locked, and the changed nets' wires destroyed (`reports/apply.rpt`) |
| `eco-route` | detailed route of the changed nets with every other wire kept, with a new session after each DRT-1231 stop (at most four) |
| `eco-final` | extraction, timing against the margins below, fill, the stock final stage and GDS |
| `eco-picture` | the new cells and removed gates on the floorplan, for the ECO's record |
| `eco-views`, `eco-views-commit`, `eco-check-views`, `eco-checks` | the hand-off views and the project's checks on the ECO's folder, views committed in `views/NAME/` |
| `eco-signoff` | `eco-final`, the views, `signoff run signoff/coquina_bse_NAME.toml`, the checks |

The changed paths must keep 10 ps of setup at WC and 15 ps of hold at BC, and the block
10 ps of setup and 5 ps of hold. A missed margin stops `eco-final`, because the ECO stages
have no repair step.

An ECO adds its own sign-off configuration, `signoff/coquina_bse_NAME.toml`. It includes
the locked `signoff/coquina_bse.limits.toml`, so the limits are the base's, and takes the
base's macros, modes, corners, platform, port budgets, crossings and allowances. It names
the ECO's synthesized netlist, final database and GDS under
`build/eco/NAME/flow/results/asap7/coquina_bse/NAME/`, and a design description
(`eco/NAME/design.json`) that reads the RTL, bench and model from the patched copy. It
also has:

- a `[frozen]` table that starts from the base's final database, keeps the ports, pins,
  pin order, outline, clock tree and placement, and lists the removed gates (the
  `removed` lines of `reports/apply.rpt`) under `except` with a reason
- its own goals, `cells_moved` at most 0 and `cells_added` at most the cone count in
  `reports/cones.rpt`
- a `[[rebuilt]]` entry for each committed view in `views/NAME/`

An ECO that is part of the hand-off is added to `make signoff`, which then also runs
`make eco-signoff ECO_NAME=NAME`.

These scripts create cells, the resynthesized cones, and remove the gates that the change
leaves unread, so an ECO made with them needs free sites and changes the base layers. A
metal-only ECO on release 2.0's spare cells (`spare_c07_nand2_1` and the like) needs its
own apply step that only reconnects spare cells and their tie cells. That step is not
written. The removal passes over spare cells. The comparison covers register inputs only,
so a change to the logic of an output port, or an added or removed register, stops
`eco-diff`. A cone input tied to a constant would need a tie cell, which `apply.tcl` does
not create.

## Repeating the flow

A stage repeats its database byte for byte whatever runs beside it, as long as its inputs
and the thread count are the same. OpenROAD visits instances and nets in database-id order,
and the ids depend only on the order in which cells are created and removed. Release 1.2's
tree stage broke this: `flow/scripts/scan_restitch.tcl` removed the first stitch's dead
scan buffers in the order of their nets' object handles, whose text is a memory address,
so the ids that `repair_design` then gave its new buffers, and every later stage,
followed the allocator (run 18). From release 2.0 it removes them in order of the nets'
names. No other order in the flow's scripts comes from handles, memory or a hash; the
audit is listed in the record of run 20.

`make check-rebuild` (also run at the end of `make signoff`) compares each stage's
database, the final DEF, netlist, SPEF and GDS, the chain file and every hand-off view in
`build/views` with the fingerprints of release 2.0's development build
(`flow/rebuild_release20.sha256`, written by `tests/check_rebuild.sh --write`), and names
the first file that differs. The synthesis netlist names the checkout folder in its `src`
attributes and the views' library lists name the platform folder, so those paths are cut
to file names; a SPEF is hashed without its `*DATE` line, and the GDS with the twelve date
fields of its BGNLIB and BGNSTR records zeroed. The check first fails once on a copy of
the list with one hash changed and on a copy of the GDS with one boundary moved by one
unit, which must still differ.

## Records

Each run that decides something gets a record under `runs/` (what was run, the tool's own
lines, the figures before and after, what failed or was not checked) and a row in
`runs/index.rst`. Figures in the documents name the run that made them. After a change
that moves the main figures, a `--record` sign-off run renews that configuration's rows
of `runs/signoff.csv`; a release run compares with them.

## Releases

Releases are named by commit in the README and the release notes; the repository carries
no tags. A release run clones the release candidate with an empty `build/` and runs
`make signoff SIGNOFF_ARGS='--release -j 7'`, which ends with `make checks`,
`make check-views` and `make check-rebuild`. It runs beside other work (the development
build's record run or another build of the same commit), with the thread counts above, and
its record states the stage times and what ran beside it. A release that is not the latest
is rebuilt from a clone of its own commit under the conditions that its own README gives.
