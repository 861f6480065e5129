#!/usr/bin/env bash
# Runs every step of the full sign-off, each to its end, and prints a table of results.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps

# The hand-off names the commit that this run builds, and it comes before the 128x64 check, which
# reads its netlists too.
run="make signoff at commit $(git rev-parse --short HEAD)"
steps=(
  "partition layout:partition-gds abstract"
  "partition sign-off:signoff-partition"
  "top layout:top-gds"
  "top sign-off:signoff-top"
  "hand-off views:handoff HANDOFF_RUN='$run'"
  "no 128x64 in any netlist:check-128x64"
  "view against flat timing:handoff-abstract-check"
  "partition floorplan:check-partition-floorplan"
  "top floorplan:check-top-floorplan TOP_CHECK_DB=build/top/3_place.odb"
  "partition scan shift:scan-sim"
  "top scan shift:top-scan-sim"
  "reset simulation:reset-sim"
  "bench on routed netlists:routed-bench"
  "flat timing:flat-timing"
  "clock through both levels:clock-report-hierarchy"
  "SLVT share:check-slvt"
)

results=()
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  targets=${step#*:}
  log="build/signoff-steps/$(echo "$name" | tr ' ,' '__').log"
  start=$(date +%s)
  if eval make $targets > "$log" 2>&1; then
    status=PASS
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  results+=("$(printf '%-30s %-5s %6ss  %s' "$name" "$status" "$(( $(date +%s) - start ))" "$log")")
done

for line in "${results[@]}"; do
  echo "$line"
done
grep -h '^SIGNOFF ' build/signoff-partition.log build/signoff-top.log 2>/dev/null
echo "$failed of ${#steps[@]} steps failed"
test "$failed" -eq 0
