#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
threads=4
limit=300
failed=0

mkdir -p "$out"
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# copy of a model with one constant changed
variant() {
  local source=$1 target=$2 name=$3 value=$4
  sed "s/^  $name: [a-z0-9]*;/  $name: $value;/" "$source" > "$target"
  if ! grep -q "^  $name: $value;" "$target"; then
    echo "FAIL: constant $name not found in $source"
    exit 1
  fi
}

build() {
  local model=$1 stem=$2
  rumur --threads "$threads" --deadlock-detection stuck --output "$out/$stem.c" "$model" &&
    cc -std=c11 -O2 -mcx16 -o "$out/$stem" "$out/$stem.c" -lpthread
}

states() {
  sed -n 's/^[[:space:]]*\([0-9]* states\), [0-9]* rules fired in \([0-9]*s\)\./\1 in \2/p' "$1" | tail -n 1
}

# expect 0: the model must pass; expect 1: the fault must be caught
check() {
  local label=$1 model=$2 stem=$3 expect=$4
  local log="$out/$stem.log" status

  if ! build "$model" "$stem" > "$out/$stem.build.log" 2>&1; then
    echo "FAIL  $label: build failed, see $out/$stem.build.log"
    failed=1
    return
  fi

  timeout "$limit" "$out/$stem" > "$log" 2>&1
  status=$?

  if [ "$status" -eq 124 ]; then
    echo "FAIL  $label: ran past $limit s"
    failed=1
  elif [ "$expect" -eq 0 ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS  $label: $(states "$log")"
    else
      echo "FAIL  $label: $(grep -m1 -A2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
      failed=1
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log"; then
      echo "PASS  $label caught: $(grep -m1 -A2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
    else
      echo "FAIL  $label: the fault was not caught"
      failed=1
    fi
  fi
}

snapshot="$here/snapshot_protocol.m"
lane="$here/lane_pipeline.m"

# models
check "snapshot_protocol" "$snapshot" snapshot_protocol 0
check "lane_pipeline FWD_DEPTH=2" "$lane" lane_pipeline_fwd2 0
variant "$lane" "$out/lane_pipeline_fwd3.m" FWD_DEPTH 3
check "lane_pipeline FWD_DEPTH=3" "$out/lane_pipeline_fwd3.m" lane_pipeline_fwd3 0

# deliberate faults
for fault in ALIAS_FAULT EARLY_DONE_FAULT; do
  variant "$snapshot" "$out/snapshot_protocol_$fault.m" "$fault" true
  check "snapshot_protocol with $fault" "$out/snapshot_protocol_$fault.m" "snapshot_protocol_$fault" 1
done
for fault in LATE_WINDOW_LOAD EARLY_FREE_FAULT RESERVATION_FAULT UNGATED_DONE_FAULT; do
  variant "$lane" "$out/lane_pipeline_$fault.m" "$fault" true
  check "lane_pipeline with $fault" "$out/lane_pipeline_$fault.m" "lane_pipeline_$fault" 1
done

if [ "$failed" -ne 0 ]; then
  echo "model check FAILED"
  exit 1
fi
echo "model check passed"
