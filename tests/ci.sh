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

# The flow through placement takes the flow's seven threads and about a quarter of an
# hour, so its steps run in a group of their own beside the function checks, which share
# the other cores; the group's output follows theirs. The stages after placement take well
# over an hour, so their scripts are only read here. The last landing took 1,765 s in CI.
cores=$(nproc 2>/dev/null || echo 1)
jobs=$(( cores > 8 ? cores - 7 : 1 ))
mkdir -p build
flow_log=build/ci-flow.log
flow_counts=build/ci-flow.counts
rm -f "$flow_counts"
(
  passed=0
  failed=0
  failures=""
  step flow-place make flow-place
  step floorplan-targets make flow-check-floorplan
  step signoff-early signoff run signoff/coquina_bse.toml --early build/flow/results/asap7/coquina_bse/base/3_place.odb --out build/signoff-ci-early
  echo "$passed $failed$failures" > "$flow_counts"
) > "$flow_log" 2>&1 &
flow_pid=$!

echo "== function checks with $jobs of $cores cores, beside the flow group"
step signoff-function signoff run signoff/coquina_bse.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/signoff-ci
step reset-x sh tests/reset_x/run.sh
step later-stage-scripts tclsh tests/check_tcl_scripts.tcl --self-test \
  flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/scan_restitch.tcl flow/scripts/pre_grt.tcl flow/scripts/post_grt.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_fix_extract.tcl flow/scripts/eco_fix.tcl flow/scripts/eco_fix_route.tcl \
  flow/scripts/pre_final.tcl \
  eco/scripts/apply.tcl eco/scripts/route.tcl eco/scripts/extract.tcl eco/scripts/timing.tcl \
  eco/scripts/fill.tcl eco/scripts/blif.tcl tests/check_slews.tcl tests/check_scan_en.tcl
# the release fingerprints' check on a build that has none of their stages must fail
step rebuild-check-fails-on-missing sh -c '! bash tests/check_rebuild.sh flow/rebuild_release20.sha256 build/ci-no-build > /dev/null'

echo "== waiting for the flow group"
wait $flow_pid
cat "$flow_log"
if read -r flow_passed flow_failed flow_failures < "$flow_counts" 2>/dev/null; then
  passed=$((passed + flow_passed))
  failed=$((failed + flow_failed))
  [ -n "${flow_failures:-}" ] && failures="$failures $flow_failures"
else
  failed=$((failed + 1))
  failures="$failures flow-group"
  echo "== flow group: no counts written"
fi

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
