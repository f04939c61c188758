#!/usr/bin/env bash
# Invariant assertions of the top-level bench (tb/rob_invariants.sv), with
# poppy and Verilator
#
# The assertions read signals inside the design, so the sign-off bench leaves
# them out; here the bench is built with ROB_INVARIANTS, which instantiates them.
#
#   good: every run of design.json's bench on the RTL, in each simulator asked
#         for; each must end on BENCH PASS with no assertion failing
#   bad:  each case (tests/cases/invariant_*/) patches a copy of rtl/, runs the
#         runs that its expect.txt names in poppy, and must make its invariant
#         fire ("INVARIANT <name>:" in the log); the check fails otherwise

set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: tools/bench_invariants.sh good [--sims "poppy verilator"] [--runs "tap bist"] [--jobs N]
       tools/bench_invariants.sh bad [--case DIR]... [--jobs N]
EOF
  exit 2
}

POPPY=${POPPY:-poppy}
VERILATOR=${VERILATOR:-verilator}
RUN_TIMEOUT=${BENCH_INVARIANTS_TIMEOUT:-900}

[ $# -ge 1 ] || usage
MODE=$1
shift
case "$MODE" in
  good|bad) ;;
  *) usage ;;
esac

SIMS="poppy verilator"
SELECTED=""
JOBS=3
CASES=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sims) SIMS=${2:-}; shift 2 || usage ;;
    --runs) SELECTED=${2:-}; shift 2 || usage ;;
    --jobs) JOBS=${2:-}; shift 2 || usage ;;
    --case) CASES+=("${2:-}"); shift 2 || usage ;;
    *) usage ;;
  esac
done

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1
OUT=$ROOT/build/invariants

fail() {
  echo "bench-invariants: $*"
  echo "bench-invariants: FAIL"
  exit 1
}

# Tools, and the kit's models of the cells that the RTL instantiates
command -v python3 >/dev/null 2>&1 || fail "python3 not found (it reads design.json)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
CELL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELL_MODELS=()
for cell in ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R AND2x2_ASAP7_75t_R; do
  model=$(grep -l "^module $cell " "$CELL_DIR"/*.v 2>/dev/null | head -1)
  [ -n "$model" ] || fail "no model of $cell in $CELL_DIR"
  case " ${CELL_MODELS[*]} " in
    *" $model "*) ;;
    *) CELL_MODELS+=("$model") ;;
  esac
done

# The bench's runs, with the first clock's period added last as sign-off does
mapfile -t RUNS < <(python3 - "$ROOT/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for entry in design["bench"]["plusargs"]:
    print(f"{entry} +period_ns={period:g}")
EOF
) || fail "cannot read the bench's runs from design.json"
[ ${#RUNS[@]} -gt 0 ] || fail "design.json names no runs of the bench"

# Keep only the runs asked for by their +test name
if [ -n "$SELECTED" ]; then
  KEPT=()
  for test in $SELECTED; do
    found=0
    for args in "${RUNS[@]}"; do
      case " $args " in
        *" +test=$test "*) KEPT+=("$args"); found=1 ;;
      esac
    done
    [ $found -eq 1 ] || fail "design.json has no run +test=$test"
  done
  RUNS=("${KEPT[@]}")
  echo "bench-invariants: only the runs $SELECTED"
fi

run_name() {
  echo "$1" | sed 's/ +period_ns=[^ ]*//; s/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=-]/_/g'
}

# Write a file list: macro models, design files from SOURCE, kit cells, bench
# files, and the invariants
write_files() {
  local source=$1 list=$2
  python3 - "$ROOT/design.json" "$source" "$ROOT" > "$list" <<'EOF' || return 1
import json, sys
design, source, root = json.load(open(sys.argv[1])), sys.argv[2], sys.argv[3]
files = []
for macro in design["macros"]:
    for name in macro.get("model", []):
        if name not in files:
            files.append(name)
for name in files:
    print(f"{root}/{name}")
for name in design["files"]:
    print(f"{source}/{name}")
EOF
  local model
  for model in "${CELL_MODELS[@]}"; do
    echo "-v $model" >> "$list"
  done
  python3 -c 'import json, sys; [print(f"{sys.argv[2]}/{name}") for name in json.load(open(sys.argv[1]))["bench"]["files"]]' \
    "$ROOT/design.json" "$ROOT" >> "$list" || return 1
  echo "$ROOT/tb/rob_invariants.sv" >> "$list"
}

# Judge one run's log: BENCH PASS last, no assertion or $error
judge_good() {
  local log=$1 status=$2
  if grep -q "INVARIANT [a-z_]*:" "$log"; then
    local fired
    fired=$(grep -o "INVARIANT [a-z_]*:" "$log" | sort | uniq -c | awk '{ sub(":", "", $3); printf "%s%s x%d", sep, $3, $1; sep = ", " }')
    echo "fail (fired: $fired; first $(grep -m 1 -o 'INVARIANT [a-z_]*:.*' "$log"))"
  elif [ "$status" -ne 0 ]; then
    echo "fail (exit $status; $(grep -m 1 -i -e 'error' -e 'fatal' "$log" | cut -c1-160))"
  elif ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "fail (no BENCH PASS)"
  else
    echo "pass"
  fi
}

# One run in poppy: FOLDER LIST PLUSARGS...
poppy_run() {
  local folder=$1 list=$2 name=$3
  shift 3
  (cd "$folder" && exec timeout "$RUN_TIMEOUT" "$POPPY" sim -f "$list" --top rob_tb --seed 1 -nospecify \
    --threads 1 --build-threads 1 +define+ROB_INVARIANTS "$@") > "$folder/poppy.$name.log" 2>&1
}

# Build the bench in Verilator with the flags that sign-off uses: FOLDER LIST
verilator_build() {
  local folder=$1 list=$2
  "$VERILATOR" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DROB_INVARIANTS \
    --top-module rob_tb --x-initial unique --x-assign unique -j "$JOBS" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -I"$ROOT/tb" -I"$ROOT/rtl" -I"$ROOT/macros" --Mdir "$folder/obj" -o bench -f "$list" \
    > "$folder/verilator.build.log" 2>&1
}

export -f poppy_run judge_good
export POPPY RUN_TIMEOUT

if [ "$MODE" = good ]; then
  FAILED=()
  for sim in $SIMS; do
    folder=$OUT/good_$sim
    rm -rf "$folder"
    mkdir -p "$folder"
    write_files "$ROOT" "$folder/files.f" || fail "cannot write the file list"
    case "$sim" in
      poppy)
        command -v "$POPPY" >/dev/null 2>&1 || fail "simulator '$POPPY' not found"
        ;;
      verilator)
        command -v "$VERILATOR" >/dev/null 2>&1 || fail "'$VERILATOR' not found"
        echo "bench-invariants: building the bench in Verilator with ROB_INVARIANTS ..."
        verilator_build "$folder" "$folder/files.f" || fail "the bench does not build in Verilator; see $folder/verilator.build.log"
        ;;
      *) fail "unknown simulator $sim (poppy or verilator)" ;;
    esac
    echo "bench-invariants: ${#RUNS[@]} runs in $sim ..."
    for args in "${RUNS[@]}"; do
      name=$(run_name "$args")
      if [ "$sim" = poppy ]; then
        echo "poppy_run '$folder' '$folder/files.f' '$name' $args; echo \$? > '$folder/$name.status'"
      else
        echo "(cd '$ROOT' && exec timeout '$RUN_TIMEOUT' '$folder/obj/bench' +verilator+seed+1 $args) > '$folder/verilator.$name.log' 2>&1; echo \$? > '$folder/$name.status'"
      fi
    done | xargs -d "\n" -P "$JOBS" -I{} bash -c "{}"
    for args in "${RUNS[@]}"; do
      name=$(run_name "$args")
      log=$folder/$sim.$name.log
      verdict=$(judge_good "$log" "$(cat "$folder/$name.status" 2>/dev/null || echo 1)")
      counts=$(grep -o "INVARIANT-COUNT .*" "$log" | awk '
        /tap_serial_loaded/ { reads = $3 }
        /^INVARIANT-COUNT bank/ { drain += $4; sel += $8 }
        END { printf "%d tap_serial reads, %d DRAIN cycles, %d bist_sel cycles", reads, drain, sel }')
      printf "  %-10s %-11s %-5s %s\n" "$sim" "$name" "${verdict%% *}" "$counts"
      [ "$verdict" = pass ] || { echo "    $verdict ($log)"; FAILED+=("$sim:$name"); }
    done
  done
  if [ ${#FAILED[@]} -eq 0 ]; then
    echo "bench-invariants: PASS (logs in $OUT/good_*)"
    exit 0
  fi
  echo "bench-invariants: FAIL (${FAILED[*]})"
  exit 1
fi

# Bad cases: each must make its invariant fire
command -v "$POPPY" >/dev/null 2>&1 || fail "simulator '$POPPY' not found"
command -v patch >/dev/null 2>&1 || fail "patch not found"
if [ ${#CASES[@]} -eq 0 ]; then
  for dir in tests/cases/invariant_*/; do
    CASES+=("${dir%/}")
  done
fi
[ ${#CASES[@]} -gt 0 ] || fail "no cases in tests/cases/invariant_*"
MISSED=()
for case_dir in "${CASES[@]}"; do
  [ -f "$case_dir/rtl.patch" ] && [ -f "$case_dir/expect.txt" ] || fail "$case_dir needs rtl.patch and expect.txt"
  case_name=$(basename "$case_dir")
  invariant=$(sed -n 's/^invariant: *//p' "$case_dir/expect.txt")
  mapfile -t case_runs < <(sed -n 's/^runs: *//p' "$case_dir/expect.txt" | tr ',' '\n' | sed 's/^ *//; s/ *$//' | grep .)
  [ -n "$invariant" ] && [ ${#case_runs[@]} -gt 0 ] || fail "$case_dir/expect.txt needs 'runs:' and 'invariant:' lines"
  folder=$OUT/bad/$case_name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/"
  patch -d "$folder" -p1 --batch --forward --silent < "$case_dir/rtl.patch" || fail "$case_dir/rtl.patch does not apply to rtl/"
  write_files "$folder" "$folder/files.f" || fail "cannot write the file list"
  echo "bench-invariants: $case_name: rtl/ patched in $folder, expecting $invariant to fire"
  fired=0
  for args in "${case_runs[@]}"; do
    name=$(run_name "$args")
    # shellcheck disable=SC2086
    poppy_run "$folder" "$folder/files.f" "$name" $args +period_ns=1.111
    status=$?
    log=$folder/poppy.$name.log
    first=$(grep -m 1 -o "INVARIANT $invariant:.*" "$log")
    others=$(grep -o "INVARIANT [a-z_]*:" "$log" | sort | uniq -c | sed 's/INVARIANT //; s/://' | awk '{ printf "%s%s x%d", sep, $2, $1; sep = ", " }')
    bench=$(grep -m 1 -o -e "^BENCH PASS" -e "^BENCH FAIL" "$log")
    if [ -n "$first" ]; then
      fired=1
      echo "  $name: fired (exit $status; ${others}; bench verdict ${bench:-none}): $(echo "$first" | cut -c1-200)"
    else
      echo "  $name: did not fire (exit $status; ${others:-no invariant fired}; bench verdict ${bench:-none}; $log)"
    fi
  done
  [ $fired = 1 ] || MISSED+=("$case_name")
done
if [ ${#MISSED[@]} -eq 0 ]; then
  echo "bench-invariants-bad: every invariant fired on its bad case (logs in $OUT/bad)"
  exit 0
fi
echo "bench-invariants-bad: FAIL, no assertion fired for ${MISSED[*]}"
exit 1
