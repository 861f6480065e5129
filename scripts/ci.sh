#!/usr/bin/env bash
# Runs the CI checks: the bench and the mutants beside the flow through placement, then a summary.
set -uo pipefail
cd "$(dirname "$0")/.."

# CHECKS
# The bench and the mutants use four jobs each and run beside the partition's placement.
mkdir -p build
make platform > build/ci-platform.log 2>&1 || { cat build/ci-platform.log; echo "0 passed, 1 failed"; exit 1; }
passed=0
failed=0
make ci-bench NUM_CORES=4 > build/ci-bench.log 2>&1 &
bench=$!
make ci-mutants NUM_CORES=4 > build/ci-mutants.log 2>&1 &
mutants=$!
make check-reset-qualifiers check-reset-qualifiers-bad ci-partition ci-top NUM_CORES=6 TOP_PARTITION_VIEWS="$PWD/build/partition/early_views" > build/ci-flow.log 2>&1
flow=$?
wait $bench
bench=$?
wait $mutants
mutants=$?

for check in bench:$bench mutants:$mutants flow:$flow; do
  name=${check%%:*}
  status=${check##*:}
  echo "===== $name"
  tail -n 25 "build/ci-$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
