# Working on Coquina-BSE

## Build folder

Everything generated goes to `build/`. Make it a link to a folder on a large disk before
the first `make`, and do not commit it:

    mkdir -p /var/cache/coquina-build && ln -sfn /var/cache/coquina-build build

A release run takes a fresh clone with a link to an empty folder of its own.

## Stages and keys

Each flow stage (`flow/flow.mk`) and each ECO stage (`eco/eco1.mk`) has a key made from the
content of what it reads and the key of the stage before. A stage runs again when that
content changes, not when a file is only touched, so a checkout laid anew over an old
`build/` reuses what still holds. The views and the sign-off runs have no key and run
every time.

Thread counts are fixed, since the router repeats its result only at the same count:
eight threads a flow stage, twelve for the base's detailed routes, four for every ECO
session, four for each views session. Beside a flow run, a sign-off run takes the rest
of the machine's cores with `-j`.

## Frozen design and ECOs

The RTL of release 1.2, its bench and reference model (`rtl/`, `tb/`, `model/`) and the
base's flow scripts are frozen: `make` must rebuild release 1.2's database and sign-off
run exactly. A later change reaches the block as an ECO on that database. Its RTL, bench
and model changes are patches in `eco/`, which make applies to a copy in
`build/eco1/src`, and its scripts and stages are its own (`eco/scripts`, `eco/eco1.mk`).
No ECO file is an input of a base stage.

## Repeating the frozen flow

The tree stage of the frozen flow does not always repeat. After the second stitch,
`flow/scripts/scan_restitch.tcl` removes the buffers that fed only the first stitch's
links, walking the old scan-input nets in `lsort -unique` order. That list holds
OpenROAD object handles, whose text is the object's memory address (bytes in memory
order), so the removal order follows where the nets happen to lie in memory. Each removal
frees a database id, `repair_design` right after hands those ids to its new buffers in
reverse order of removal, and `global_connect` and the later stages visit instances in id
order: the cells, places and nets are the same, but the supply nets' lists and the
router's result are not. On a machine with nothing else running the stage gave release
1.2's database byte for byte, in the development build and in a fresh clone elsewhere on
disk (runs 15, 16 and 19); with other runs on the machine it gave two other orders
(run 18's record; run 19's record gives the cause). The
scripts are frozen with release 1.2, so sorting by net name (not tried) waits for a release
that may change the base's databases. Until then:

- a release run keeps the machine to itself until the base's tree stage has ended;
- `make check-rebuild-base` and `make check-rebuild-eco1` (also run at the end of each
  half of `make signoff`) compare each stage's database with the fingerprints of release
  1.2's and release 1.3's builds (`flow/rebuild_release12.sha256`,
  `eco/rebuild_release13_eco1.sha256`, written by `tests/check_rebuild.sh --write`) and
  name the first stage that differs. Run it right after `make flow-final`: a tree stage
  that left the release is then found before any sign-off run.

OpenROAD writes a database byte for byte the same whenever a stage repeats, in any
checkout folder; the synthesis netlist names the folder in its `src` attributes, so the
check reads `1_synth.odb` for synthesis, and each SPEF without its date.

## Records

Each run that decides something gets a record under `runs/` (what was run, the tool's own
lines, the figures before and after, what failed or was not checked) and a row in
`runs/index.rst`. Figures in the documents name the run that made them. After a change
that moves the main figures, a `--record` sign-off run renews that configuration's rows
of `runs/signoff.csv`; a release run compares with them.

## Releases

Releases are named by commit in the README and the release notes; the repository carries
no tags. A release run clones the release candidate with an empty `build/`, runs
`make flow-final` alone on the machine and `make check-rebuild-base`, then
`make signoff SIGNOFF_ARGS='--release -j N'` (both levels and both configurations, each
half ending with `make checks`, `make check-views` and the rebuild check on its final
database), and its record states the stage times and thread counts.
