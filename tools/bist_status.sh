#!/usr/bin/env bash
# BIST status capture in poppy

set -uo pipefail

usage() {
  echo "usage: tools/bist_status.sh [--seeds \"1 2 3\"] [--jobs N] [--out DIR] [--patch DIR] [--clk-ps N]" >&2
  exit 2
}

POPPY=${POPPY:-poppy}
SEEDS="1 2 3 4 5 6 7 8 9 10 11 12"
JOBS=${BIST_STATUS_JOBS:-3}
RUN_TIMEOUT=${BIST_STATUS_TIMEOUT:-600}
OUT=build/bist_status
PATCH_DIR=""
CLK_PS=1111
while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) SEEDS=${2:-}; shift 2 || usage ;;
    --jobs) JOBS=${2:-}; shift 2 || usage ;;
    --out) OUT=${2:-}; shift 2 || usage ;;
    --patch) PATCH_DIR=${2:-}; shift 2 || usage ;;
    --clk-ps) CLK_PS=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
[ -n "$SEEDS" ] && [ -n "$OUT" ] || usage

fail() {
  echo "bist-status: FAIL, $*"
  exit 1
}

# Resolve the folders from where the script was called, then work from the checkout
OUT=$(realpath -ms "$OUT")
[ -z "$PATCH_DIR" ] || PATCH_DIR=$(realpath -ms "$PATCH_DIR")
ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1

# Check the simulator and the sources
RTL="rtl/rob_sync.sv rtl/rob_sync_bus.sv rtl/rob_sib_net.sv rtl/rob_tap.sv"
BENCH=tests/bist_status_tb.sv
MONITOR=tests/bist_status_monitor.sv
command -v "$POPPY" >/dev/null 2>&1 || fail "simulator '$POPPY' not found"
command -v timeout >/dev/null 2>&1 || fail "timeout not found"
for file in $RTL $BENCH $MONITOR; do
  [ -f "$file" ] || fail "$file not found"
done

# Copy and patch the RTL when asked, never the checkout
rm -rf "$OUT" && mkdir -p "$OUT/runs" || fail "cannot create $OUT"
SOURCE=$ROOT
if [ -n "$PATCH_DIR" ]; then
  [ -d "$PATCH_DIR" ] || fail "patch folder $PATCH_DIR not found"
  compgen -G "$PATCH_DIR/*.patch" >/dev/null || fail "no *.patch in $PATCH_DIR"
  command -v patch >/dev/null 2>&1 || fail "patch not found"
  SOURCE=$OUT/src
  mkdir -p "$SOURCE" && cp -r rtl "$SOURCE"/ || fail "cannot copy rtl/ to $SOURCE"
  for patch_file in "$PATCH_DIR"/*.patch; do
    patch -d "$SOURCE" -p1 --batch --forward --silent < "$patch_file" || fail "$patch_file does not apply"
    echo "bist-status: applied $patch_file to $SOURCE"
  done
  for file in $RTL; do
    [ -f "$SOURCE/$file" ] || fail "$SOURCE/$file not found after patching"
  done
fi

# Write the file list
{
  echo "--timescale 1ps/1ps"
  for file in $RTL; do
    echo "$SOURCE/$file"
  done
  echo "$ROOT/$BENCH"
  # Time the copy where rob_tap uses the word synchronizer
  if grep -q "rob_sync_bus" "$SOURCE/rtl/rob_tap.sv"; then
    echo "+define+COPY_MONITOR"
    echo "$ROOT/$MONITOR"
  fi
} > "$OUT/files.f"
echo "bist-status: $(wc -w <<< "$SEEDS") seeds, clk period $CLK_PS ps, $JOBS at a time, logs in $OUT/runs"

# Run one seed and print its result line
run_seed() {
  local seed=$1
  local log=$OUT/runs/seed_$seed.log
  local status result
  timeout "$RUN_TIMEOUT" "$POPPY" sim -f "$OUT/files.f" --top bist_status_tb +seed="$seed" +clk_ps="$CLK_PS" > "$log" 2>&1
  status=$?
  echo "$status" > "$OUT/runs/seed_$seed.status"
  result=$(grep -m 1 "^BIST STATUS" "$log")
  case $status in
    124) result="time-out after $RUN_TIMEOUT s" ;;
    0) ;;
    *) result="${result:-no result}, simulator exit $status" ;;
  esac
  echo "bist-status: seed $seed: ${result:-no result}"
}

trap 'kill $(jobs -p) 2>/dev/null; fail "interrupted"' INT TERM
for seed in $SEEDS; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  run_seed "$seed" &
done
wait
trap - INT TERM

# Count the seeds; a seed that did not report, or reported PASS and still
# exited non-zero, does not pass
total=0
passed=0
failed=0
silent=0
for seed in $SEEDS; do
  total=$((total + 1))
  log=$OUT/runs/seed_$seed.log
  status=$(cat "$OUT/runs/seed_$seed.status" 2>/dev/null || echo none)
  if grep -q "^BIST STATUS FAIL" "$log"; then
    failed=$((failed + 1))
  elif grep -q "^BIST STATUS PASS" "$log"; then
    if [ "$status" = 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  else
    silent=$((silent + 1))
  fi
done
echo "passed $passed failed $failed silent $silent" > "$OUT/counts.txt"

grep -h "^ERROR" "$OUT"/runs/*.log 2>/dev/null | head -3 | sed 's/^/  /'
if [ "$failed" -ne 0 ] || [ "$silent" -ne 0 ]; then
  fail "$failed of $total seeds failed and $silent ended without a result ($SECONDS s)"
fi
echo "bist-status: PASS, $passed of $total seeds ($SECONDS s)"
