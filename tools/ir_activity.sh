#!/usr/bin/env bash
# Activity of the final netlists for the drop estimate with poppy

set -uo pipefail

usage() {
  echo "usage: tools/ir_activity.sh --out DIR --bank-netlist FILE --top-netlist FILE [--threads N] [--seed N] [--design FILE]" >&2
  exit 2
}

POPPY=${POPPY:-poppy}
OUT=""
BANK_NETLIST=""
TOP_NETLIST=""
THREADS=3
SEED=1
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
DESIGN=${IR_ACTIVITY_DESIGN:-design.json}

while [ $# -gt 0 ]; do
  case "$1" in
    --out) OUT=${2:-}; shift 2 || usage ;;
    --bank-netlist) BANK_NETLIST=${2:-}; shift 2 || usage ;;
    --top-netlist) TOP_NETLIST=${2:-}; shift 2 || usage ;;
    --threads) THREADS=${2:-}; shift 2 || usage ;;
    --seed) SEED=${2:-}; shift 2 || usage ;;
    --design) DESIGN=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
[ -n "$OUT" ] && [ -n "$BANK_NETLIST" ] && [ -n "$TOP_NETLIST" ] || usage

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1

fail() {
  echo "ir_activity: FAIL, $*"
  exit 1
}

# Find the simulator, the netlists, the register file models and the bench
command -v "$POPPY" >/dev/null 2>&1 || fail "simulator '$POPPY' not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
for file in "$BANK_NETLIST" "$TOP_NETLIST"; do
  [ -s "$file" ] || fail "netlist $file not found"
done
mapfile -t SOURCES < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
seen = []
for path in [m for macro in design["macros"] for m in macro.get("model", [])] + design["bench"]["files"]:
    if path not in seen:
        seen.append(path)
print("\n".join(seen))' "$DESIGN") || fail "cannot read $DESIGN"
[ "${#SOURCES[@]}" -gt 0 ] || fail "$DESIGN lists no bench"

mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
echo "ir_activity: bank $BANK_NETLIST (sha256 $(sha256sum "$BANK_NETLIST" | cut -c1-12))"
echo "ir_activity: top $TOP_NETLIST (sha256 $(sha256sum "$TOP_NETLIST" | cut -c1-12))"

# Make run-time copies of the kit's cell models, without timing checks
python3 scripts/netlist_cells.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" --out "$OUT/cells" --delay 0.02 \
  || fail "cannot prepare the cell models"
{
  printf '%s\n' "${SOURCES[@]/#/$ROOT/}" | grep -v "/tb/"
  cat "$OUT/cells/cells.f"
  readlink -f "$BANK_NETLIST"
  readlink -f "$TOP_NETLIST"
  printf '%s\n' "${SOURCES[@]/#/$ROOT/}" | grep "/tb/"
} > "$OUT/files.f"

# Run one test, keeping the activity of the DUT. A run cut off by -timeout
# exits with 1, so the caller says which status it expects.
simulate() {
  local name=$1 expected=$2
  shift 2
  echo "ir_activity: simulating $name ($*)"
  (cd "$OUT" && exec timeout "$SIM_TIMEOUT" "$POPPY" sim -f files.f --top rob_tb -nospecify \
      --threads "$THREADS" --build-threads "$THREADS" --seed "$SEED" "$@") > "$OUT/$name.log" 2>&1
  local status=$?
  [ $status -eq "$expected" ] || fail "the $name run ended with status $status, see $OUT/$name.log"
}

# Sustained workload, the whole run as the sign-off command counts it
rm -f "$OUT"/*.saif
simulate workload 0 +test=workload --activity "$OUT/workload.saif" --activity-scope rob_tb.dut
grep -q "^BENCH PASS" "$OUT/workload.log" || fail "the workload run did not pass, see $OUT/workload.log"
grep -h "^FIGURE" "$OUT/workload.log" | sed 's/^/ir_activity:   /'

# BIST: find the phase in which all eight controllers run together, then
# keep the activity of that phase alone
simulate bist_full 0 +test=bist
grep -q "^BENCH PASS" "$OUT/bist_full.log" || fail "the BIST run did not pass, see $OUT/bist_full.log"
start=$(sed -n 's/^\[\([0-9]*\)\] bist: all eight controllers together.*/\1/p' "$OUT/bist_full.log" | head -1)
end=$(sed -n 's/^\[\([0-9]*\)\] BIST mask ff serial 0 finished.*/\1/p' "$OUT/bist_full.log" | head -1)
[ -n "$start" ] && [ -n "$end" ] && [ "$end" -gt "$start" ] || fail "no phase of eight controllers together in $OUT/bist_full.log"

# Cycles of the 1.111 ns clock, which starts at 0.2 ns, in ticks of 1 ps
from_ps=$(( start * 1111 + 200 ))
to_ps=$(( end * 1111 + 200 ))
echo "ir_activity: all eight controllers together from cycle $start to $end ($from_ps to $to_ps ps)"
simulate bist 1 +test=bist --activity "$OUT/bist.saif" --activity-scope rob_tb.dut --activity-from "$from_ps" -timeout "$to_ps"
grep -q "BIST mask ff serial 0 finished" "$OUT/bist.log" || fail "the BIST run stopped before the controllers finished"
duration=$(sed -n 's/^(DURATION \([0-9]*\))/\1/p' "$OUT/bist.saif")
[ "${duration:-0}" -eq $(( to_ps - from_ps )) ] || fail "the BIST activity covers ${duration:-no} ps, not the $(( to_ps - from_ps )) ps of the phase"

for name in workload bist; do
  [ -s "$OUT/$name.saif" ] || fail "the $name run wrote no activity"
  grep -q "^(DURATION" "$OUT/$name.saif" || fail "$OUT/$name.saif has no DURATION"
done
echo "ir_activity: wrote $OUT/workload.saif and $OUT/bist.saif"
