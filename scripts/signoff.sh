#!/usr/bin/env bash
# Runs every step of the full sign-off, each to its end, and prints a table of results.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps
rm -f build/signoff-steps/*.result

# THREADS
# The layouts are built at a fixed thread count, because the router's result depends on it. Steps
# that run side by side share the machine's cores.
layout_threads=8
side_threads=4

# The hand-off names the commit that this run builds, and it comes before the 128x64 check, which
# reads its netlists too.
run="make signoff at commit $(git rev-parse --short HEAD)"

# With SIGNOFF_RELEASE=1 each level also gets a run of its own with the release bars.
release=${SIGNOFF_RELEASE:-0}

# STEPS
# Each phase starts when the one before it has ended. A phase runs its lanes side by side, and the
# steps of one lane one after the other.
order=()
run_step() {
  local name=$1
  local targets=$2
  local log="build/signoff-steps/$(echo "$name" | tr ' ,' '__').log"
  local start=$(date +%s)
  local status=PASS
  eval make $targets > "$log" 2>&1 || status=FAIL
  printf '%-30s %-5s %6ss  %s\n' "$name" "$status" "$(( $(date +%s) - start ))" "$log" \
    > "build/signoff-steps/$(echo "$name" | tr ' ,' '__').result"
}

lane() {
  local step
  for step in "$@"; do
    run_step "${step%%:*}" "${step#*:}"
  done
}

phase() {
  local lane_steps
  local pids=()
  for lane_steps in "$@"; do
    local steps=()
    IFS='|' read -r -a steps <<< "$lane_steps"
    local step
    for step in "${steps[@]}"; do
      order+=("${step%%:*}")
    done
    lane "${steps[@]}" &
    pids+=($!)
  done
  wait "${pids[@]}"
}

if [ "$release" = 1 ]; then
  partition_release="|partition release bars:signoff-partition-release NUM_CORES=$side_threads"
  top_release="top release bars:signoff-top-release NUM_CORES=$side_threads"
else
  partition_release=""
  top_release=""
fi

phase "platform:platform"

phase "partition layout:partition-gds abstract NUM_CORES=$layout_threads"

phase "top layout:top-gds top-abstract NUM_CORES=$layout_threads" \
  "partition sign-off:signoff-partition NUM_CORES=$side_threads$partition_release|partition floorplan:check-partition-floorplan|partition scan shift:scan-sim"

phase "top sign-off:signoff-top NUM_CORES=$side_threads" \
  "top floorplan:check-top-floorplan TOP_CHECK_DB=build/top/3_place.odb|top scan shift:top-scan-sim|reset simulation:reset-sim|bench on routed netlists:routed-bench" \
  ${top_release:+"$top_release"}

phase "hand-off views:handoff NUM_CORES=$side_threads HANDOFF_RUN='$run'|no 128x64 in any netlist:check-128x64|reset qualifiers:check-reset-qualifiers|view against flat timing:handoff-abstract-check NUM_CORES=$side_threads" \
  "flat timing:flat-timing NUM_CORES=$side_threads|clock through both levels:clock-report-hierarchy NUM_CORES=$side_threads|SLVT share:check-slvt"

# RESULTS
failed=0
for name in "${order[@]}"; do
  result="build/signoff-steps/$(echo "$name" | tr ' ,' '__').result"
  if [ -f "$result" ]; then
    cat "$result"
    grep -q ' PASS ' "$result" || failed=$((failed + 1))
  else
    printf '%-30s %-5s\n' "$name" "NOT RUN"
    failed=$((failed + 1))
  fi
done
grep -h '^SIGNOFF ' build/signoff-partition.log build/signoff-top.log 2>/dev/null
if [ "$release" = 1 ]; then
  grep -h '^SIGNOFF ' build/signoff-partition-release.log build/signoff-top-release.log 2>/dev/null
fi
echo "$failed of ${#order[@]} steps failed"
test "$failed" -eq 0
