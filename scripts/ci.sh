#!/bin/bash
# Landing checks, one make target each
cd "$(dirname "$0")/.."
stages="$*"
passed=0
failed=0
failed_names=""
mkdir -p build/ci

for stage in $stages; do
  echo "=== ci: $stage ($(date +%H:%M:%S))"
  start=$(date +%s)
  if make --no-print-directory "$stage" > "build/ci/$stage.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== ci: $stage passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $stage"
    echo "=== ci: $stage FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$stage.log:"
    tail -40 "build/ci/$stage.log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed stages:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
