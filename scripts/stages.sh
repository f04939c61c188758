#!/bin/bash
# Make targets in turn, a log each
cd "$(dirname "$0")/.."
stages="$*"
logs=${STAGE_LOGS:-build/ci}
passed=0
failed=0
failed_names=""
mkdir -p "$logs"

for stage in $stages; do
  echo "=== stage: $stage ($(date +%H:%M:%S))"
  start=$(date +%s)
  if make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== stage: $stage passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $stage"
    echo "=== stage: $stage FAILED in $(( $(date +%s) - start )) s; last lines of $logs/$stage.log:"
    tail -40 "$logs/$stage.log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed stages:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
