#!/usr/bin/env bash
# steps of `make ci`; each failure is counted, none stops the others
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL"
  fi
}

step platform make platform
step signoff-function signoff run signoff/coquina_bse.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci
step reset-x sh tests/reset_x/run.sh
# release 1.3's ECO: the patched copy of the design, bench and model, and its bench runs
step eco1-source make eco1-src
step eco1-function signoff run signoff/coquina_bse_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1
step flow-place make flow-place
step floorplan-targets make flow-check-floorplan
# The stages after placement take well over an hour, so their scripts are only read here,
# which keeps the whole run near twenty minutes.
step later-stage-scripts tclsh tests/check_tcl_scripts.tcl --self-test \
  flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/scan_restitch.tcl flow/scripts/post_grt.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_fix_extract.tcl flow/scripts/eco_fix.tcl flow/scripts/eco_fix_route.tcl \
  flow/scripts/pre_final.tcl \
  eco/scripts/eco1_apply.tcl eco/scripts/eco1_route.tcl eco/scripts/eco1_extract.tcl eco/scripts/eco1_timing.tcl \
  eco/scripts/eco1_fill.tcl eco/scripts/eco1_blif.tcl
step signoff-early signoff run signoff/coquina_bse.toml --early build/flow/results/asap7/coquina_bse/base/3_place.odb --out build/signoff-ci-early

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
