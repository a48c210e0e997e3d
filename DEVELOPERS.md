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

## Records

Each run that decides something gets a record under `runs/` (what was run, the tool's own
lines, the figures before and after, what failed or was not checked) and a row in
`runs/index.rst`. Figures in the documents name the run that made them. After a change
that moves the main figures, a `--record` sign-off run renews that configuration's rows
of `runs/signoff.csv`; a release run compares with them.

## Releases

Releases are named by commit in the README and the release notes; the repository carries
no tags. A release run clones the release candidate with an empty `build/`, runs
`make signoff SIGNOFF_ARGS='--release -j N'` (both levels and both configurations), then
`make checks` and `make check-views` on each final database, and its record states the
stage times and thread counts.
