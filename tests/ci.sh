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
step flow-place make flow-place
step floorplan-targets make flow-check-floorplan
step signoff-early signoff run signoff/coquina_bse.toml --early build/flow/results/asap7/coquina_bse/base/3_place.odb --out build/signoff-ci-early

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
