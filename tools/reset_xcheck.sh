#!/usr/bin/env bash
# Reset X-check with poppy

set -uo pipefail

usage() {
  echo "usage: tools/reset_xcheck.sh [--design FILE] [--out DIR] [--patch FILE] [--seed N] [--random-seeds \"1 2 3\"] [--vcd]" >&2
  exit 2
}

POPPY=${POPPY:-poppy}
SEED=1
RANDOM_SEEDS="1 2 3"
PATCH=""
VCD=0
DESIGN=design.json
OUT=build/reset_xcheck

while [ $# -gt 0 ]; do
  case "$1" in
    --design) DESIGN=${2:-}; shift 2 || usage ;;
    --out) OUT=${2:-}; shift 2 || usage ;;
    --patch) PATCH=${2:-}; shift 2 || usage ;;
    --seed) SEED=${2:-}; shift 2 || usage ;;
    --random-seeds) RANDOM_SEEDS=${2:-}; shift 2 || usage ;;
    --vcd) VCD=1; shift ;;
    *) usage ;;
  esac
done

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1

fail() {
  echo "reset-xcheck: $*"
  echo "reset-xcheck: FAIL"
  exit 1
}

# Find the simulator and the kit's clock-gate model
command -v "$POPPY" >/dev/null 2>&1 || fail "simulator '$POPPY' not found"
command -v python3 >/dev/null 2>&1 || fail "python3 not found (it reads $DESIGN)"
[ -f "$DESIGN" ] || fail "design file $DESIGN not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
CELL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELL_MODELS=
for cell in ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R AND2x2_ASAP7_75t_R; do
  model=$(grep -l "^module $cell " "$CELL_DIR"/*.v 2>/dev/null | head -1)
  [ -n "$model" ] || fail "no model of $cell in $CELL_DIR"
  case " $CELL_MODELS " in
    *" $model "*) ;;
    *) CELL_MODELS="$CELL_MODELS $model" ;;
  esac
done

# Pick the output folder, and copy and patch the sources when asked. A
# patch applies to a copy of rtl/, so it goes with design.json alone.
case "$OUT" in
  /*) ;;
  *) OUT=$ROOT/$OUT ;;
esac
SOURCE=$ROOT
if [ -n "$PATCH" ]; then
  [ "$DESIGN" = design.json ] || fail "--patch takes the sources of design.json, not of $DESIGN"
  [ -f "$PATCH" ] || fail "patch $PATCH not found"
  PATCH=$(realpath "$PATCH")
  RUN=$OUT/patched_$(basename "$PATCH" .patch)
  SOURCE=$RUN/src
  rm -rf "$RUN"
  mkdir -p "$SOURCE"
  cp -r rtl macros "$SOURCE"/
  patch -d "$SOURCE" -p1 --batch --forward --silent < "$PATCH" || fail "patch $PATCH does not apply"
  echo "reset-xcheck: sources patched with $PATCH in $SOURCE"
else
  RUN=$OUT/rtl
  rm -rf "$RUN"
  mkdir -p "$RUN"
fi

# Write the file list: macro models, design units, kit cells, testbench
python3 - "$DESIGN" "$SOURCE" > "$RUN/files.f" <<'EOF' || fail "cannot read the file list from $DESIGN"
import json, sys
design = json.load(open(sys.argv[1]))
source = sys.argv[2]
files = []
for macro in design["macros"]:
    for name in macro.get("model", []):
        if name not in files:
            files.append(name)
files += design["files"]
for name in files:
    print(f"{source}/{name}")
EOF
for model in $CELL_MODELS; do
  echo "-v $model" >> "$RUN/files.f"
done
echo "$ROOT/tests/reset_xcheck_tb.sv" >> "$RUN/files.f"
echo "reset-xcheck: $(grep -c . "$RUN/files.f") files, kit cells from$CELL_MODELS"

# Stop a running simulation when the check is interrupted
SIM_PID=""
trap '[ -n "$SIM_PID" ] && kill "$SIM_PID" 2>/dev/null; fail "interrupted"' INT TERM

# Run one case; the testbench must end on its own PASS line
FAILED=()
run_case() {
  local name=$1 case_arg=$2
  shift 2
  local log=$RUN/$name.log
  local options=(-f "$RUN/files.f" --top rob_reset_xcheck_tb --seed "$SEED" -nospecify --threads 1 --build-threads 4)
  [ "$VCD" = 1 ] && options+=(-vcd "$RUN/$name.vcd")
  echo "reset-xcheck: $name ..."
  (cd "$RUN" && exec timeout 600 "$POPPY" sim "${options[@]}" "$@" "+case=$case_arg") > "$log" 2>&1 &
  SIM_PID=$!
  wait $SIM_PID
  local status=$?
  SIM_PID=""
  grep "^XCHECK $case_arg: " "$log" | sed 's/^XCHECK /  /'
  if [ $status -eq 0 ] && grep -qx "XCHECK $case_arg PASS" "$log"; then
    echo "reset-xcheck: $name pass"
  else
    case $status in
      0) echo "reset-xcheck: $name fail (no PASS line in $log)" ;;
      124) echo "reset-xcheck: $name fail (time-out after 600 s, $log)" ;;
      *) echo "reset-xcheck: $name fail (simulator exit $status, $log)"
         grep -i -m 5 -e "error" -e "fatal" "$log" | sed 's/^/  /' ;;
    esac
    FAILED+=("$name")
  fi
}

# Run each reset alone, all three at power-up, then the TAP start bit cases
run_case core core
run_case cfg cfg
run_case tap tap
run_case power_up power_up
run_case bist_unknown bist_unknown
run_case bist_set bist_set

# Repeat the unknown start bit with random values in the segment network
for seed in $RANDOM_SEEDS; do
  run_case "bist_random_$seed" bist_random --two-state=random:"$seed" --two-state-module rob_sib_net
done

if [ ${#FAILED[@]} -eq 0 ]; then
  echo "reset-xcheck: PASS (logs in $RUN)"
  exit 0
fi
echo "reset-xcheck: FAIL (${FAILED[*]}; logs in $RUN)"
exit 1
