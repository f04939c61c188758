#!/usr/bin/env bash
# Scan shift and BIST on the netlists with poppy

set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: tools/netlist_sims.sh scan-shift [--level bank|top|all] [--case DIR] [--seed N]
                                        [--bank-netlist FILE] [--top-netlist FILE]
       tools/netlist_sims.sh bist-netlist [--case DIR] [--bank-netlist FILE] [--top-netlist FILE]
EOF
  exit 2
}

POPPY=${POPPY:-poppy}
LAYPNR=${LAYPNR:-laypnr}
SIM_THREADS=${NETLIST_SIM_THREADS:-2}
SIM_TIMEOUT=${NETLIST_SIM_TIMEOUT:-1800}
CELL_DELAY=${NETLIST_SIM_CELL_DELAY:-0.02}

[ $# -ge 1 ] || usage
CHECK=$1
shift
case "$CHECK" in
  scan-shift|bist-netlist) ;;
  *) usage ;;
esac

LEVEL=all
CASE=""
SEED=1
BANK_NETLIST=""
TOP_NETLIST=""
while [ $# -gt 0 ]; do
  case "$1" in
    --level) LEVEL=${2:-}; shift 2 || usage ;;
    --case) CASE=${2:-}; shift 2 || usage ;;
    --seed) SEED=${2:-}; shift 2 || usage ;;
    --bank-netlist) BANK_NETLIST=${2:-}; shift 2 || usage ;;
    --top-netlist) TOP_NETLIST=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
case "$LEVEL" in
  bank|top|all) ;;
  *) usage ;;
esac

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1
OUT=$ROOT/build/netlist_sims
BANK_RESULTS=build/rob_bank/flow/results/asap7/rob_bank/base
TOP_RESULTS=${NETLIST_SIM_TOP_RESULTS:-build/rob_top/flow/results/asap7/rob_top/base}
BANK_CHAINS=build/rob_bank/flow/scan_chains.txt
TOP_CHAINS=build/rob_top/flow/scan_chains.txt
TOP_SYNTH=build/rob_top/synth/rob_top.v

fail() {
  echo "$CHECK: $*"
  echo "$CHECK: FAIL"
  exit 1
}

# Find the simulator, Python and the kit's cell models
command -v "$POPPY" >/dev/null 2>&1 || fail "simulator '$POPPY' not found"
command -v python3 >/dev/null 2>&1 || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
KIT_CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$KIT_CELLS" ] || fail "no cell models in $KIT_CELLS"
for file in macros/rob_macro_fault_pkg.sv macros/fakeregfile_64x64.sv macros/fakeregfile_32x46.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# Pick the run folder, a fresh one for each case
NAME=${CHECK//-/_}
if [ -n "$CASE" ]; then
  [ -d "$CASE" ] || fail "case $CASE not found"
  CASE=$(cd "$CASE" && pwd)
  NAME=${NAME}_case_$(basename "$CASE")
fi
RUN=$OUT/$NAME
rm -rf "$RUN"
mkdir -p "$RUN/inputs"
START=$(date +%s)

# Copy each input into the run folder, so a layout run that rewrites it
# meanwhile cannot mix two versions
snapshot() {
  local source=$1 name=$2
  [ -f "$source" ] || fail "$source not found"
  cp "$source" "$RUN/inputs/$name" || fail "cannot copy $source"
  echo "$CHECK: $name from $source ($(date -r "$source" '+%F %T'), sha256 $(sha256sum "$source" | cut -c1-12))"
}

# Bank: the final netlist
[ -n "$BANK_NETLIST" ] || BANK_NETLIST=$BANK_RESULTS/6_final.v
snapshot "$BANK_NETLIST" rob_bank.v

# Top: the final netlist, or else the placed one (scan) or the synthesized
# one (BIST), with a note in the result
TOP_KIND=final
if [ "$CHECK" = scan-shift ] && [ "$LEVEL" = bank ]; then
  TOP_KIND=none
elif [ -n "$TOP_NETLIST" ]; then
  TOP_KIND=given
  snapshot "$TOP_NETLIST" rob_top.v
elif [ -f "$TOP_RESULTS/6_final.v" ]; then
  snapshot "$TOP_RESULTS/6_final.v" rob_top.v
elif [ "$CHECK" = scan-shift ] && [ -f "$TOP_RESULTS/3_5_place_dp.odb" ]; then
  TOP_KIND=placed
  command -v "$LAYPNR" >/dev/null 2>&1 || fail "the top is not routed, and '$LAYPNR' is not found to write the placed netlist"
  cat > "$RUN/placed.tcl" <<EOF
read_db $TOP_RESULTS/3_5_place_dp.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set name [\$master getName]
    if {[string match TAPCELL* \$name] || [string match FILL* \$name] || [string match DECAP* \$name]} {
      lappend physical \$name
    }
  }
}
write_verilog -remove_cells \$physical $RUN/inputs/rob_top.v
EOF
  "$LAYPNR" -threads 1 -exit "$RUN/placed.tcl" > "$RUN/placed.log" 2>&1 || fail "cannot write the placed top netlist ($RUN/placed.log)"
  echo "$CHECK: NOTE the top is not routed yet, so its placed netlist is used"
elif [ "$CHECK" = bist-netlist ] && [ -f "$TOP_SYNTH" ]; then
  TOP_KIND=synthesized
  snapshot "$TOP_SYNTH" rob_top.v
  echo "$CHECK: NOTE the top is not routed yet, so its synthesized netlist is used with the banks' final netlists"
else
  fail "no top netlist in $TOP_RESULTS"
fi

# Chain files, with a case's changes of chain length applied to the copies
if [ "$CHECK" = scan-shift ]; then
  snapshot "$BANK_CHAINS" bank_chains.txt
  [ "$LEVEL" = bank ] || snapshot "$TOP_CHAINS" top_chains.txt
  if [ "$BANK_CHAINS" -nt "$BANK_NETLIST" ] || { [ "$LEVEL" != bank ] && [ "$TOP_KIND" = final ] && [ "$TOP_CHAINS" -nt "$TOP_RESULTS/6_final.v" ]; }; then
    echo "$CHECK: NOTE a chain file is newer than its netlist, so a layout run may be under way"
  fi
  if [ -n "$CASE" ]; then
    [ -f "$CASE/chain_lengths.txt" ] || fail "$CASE/chain_lengths.txt not found"
    while read -r case_level case_chain case_change; do
      chains=$RUN/inputs/${case_level}_chains.txt
      [ -f "$chains" ] || continue
      awk -v chain="$case_chain" -v change="$case_change" \
        '$1 == "chain" && $2 == chain { $5 += change } { print }' "$chains" > "$chains.new" && mv "$chains.new" "$chains"
      echo "$CHECK: case $(basename "$CASE"): $case_level chain $case_chain length changed by $case_change in the copy"
    done < <(grep -v '^#' "$CASE/chain_lengths.txt")
  fi
fi

# Make the run-time copies of the cell models
python3 scripts/netlist_cells.py --kit "$KIT_CELLS" --out "$RUN/cells" --delay "$CELL_DELAY" \
  || fail "cannot prepare the cell models"

# Run one simulation; its own PASS line and a zero exit make a pass
SIM_STATUS=0
simulate() {
  local top=$1 verdict=$2 folder=$3
  shift 3
  local log=$folder/sim.log
  local started
  started=$(date +%s)
  {
    echo "$ROOT/macros/rob_macro_fault_pkg.sv"
    echo "$ROOT/macros/fakeregfile_64x64.sv"
    echo "$ROOT/macros/fakeregfile_32x46.sv"
    cat "$RUN/cells/cells.f"
    echo "$RUN/inputs/rob_bank.v"
    [ "$top" = rob_scan_shift_bank_tb ] || echo "$RUN/inputs/rob_top.v"
  } > "$folder/files.f"
  (cd "$folder" && exec timeout "$SIM_TIMEOUT" "$POPPY" sim -f files.f "$ROOT/$TESTBENCH" --top "$top" \
      -nospecify --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" --seed "$SEED" "$@") 2>&1 \
    | tee "$log" | grep --line-buffered -E "^(SCAN|BIST)" | sed -u 's/^/  /'
  SIM_STATUS=${PIPESTATUS[0]}
  echo "$CHECK: simulation took $(( $(date +%s) - started )) s"
  if [ "$SIM_STATUS" -eq 0 ] && grep -q "^$verdict PASS" "$log"; then
    return 0
  fi
  case $SIM_STATUS in
    0) echo "$CHECK: no $verdict PASS line in $log" ;;
    124) echo "$CHECK: time-out after $SIM_TIMEOUT s ($log)" ;;
    *) echo "$CHECK: simulator exit $SIM_STATUS ($log)"
       grep -m 8 -E "FATAL|: error" "$log" | sed "s/^/  /" ;;
  esac
  return 1
}

FAILED=()

# Scan shift of one level
scan_level() {
  local level=$1 width folder
  folder=$RUN/$level
  mkdir -p "$folder"
  echo "$CHECK: $level level"
  local arguments=(--level "$level" --cells "$KIT_CELLS" --seed "$SEED" --out "$folder"
                   --bank-chains "$RUN/inputs/bank_chains.txt" --bank-netlist "$RUN/inputs/rob_bank.v")
  if [ "$level" = bank ]; then
    width=12
    arguments+=(--netlist "$RUN/inputs/rob_bank.v" --chains "$RUN/inputs/bank_chains.txt")
  else
    width=108
    arguments+=(--netlist "$RUN/inputs/rob_top.v" --chains "$RUN/inputs/top_chains.txt")
  fi

  python3 scripts/scan_chains.py "${arguments[@]}" --width "$width"
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 3 ]; then
    echo "$CHECK: $level chain tables not written"
    FAILED+=("$level")
    return
  fi
  [ $status -eq 3 ] && FAILED+=("$level chain files")
  TESTBENCH=tests/scan_shift_tb.sv
  if ! simulate "rob_scan_shift_${level}_tb" SCAN "$folder" "+chains=$folder/chains.txt" "+pattern=$folder/pattern.txt"; then
    FAILED+=("$level shift")
  fi
}

if [ "$CHECK" = scan-shift ]; then
  [ "$LEVEL" = top ] || scan_level bank
  [ "$LEVEL" = bank ] || scan_level top
else
  PLUSARGS=()
  if [ -n "$CASE" ]; then
    [ -f "$CASE/plusargs.txt" ] || fail "$CASE/plusargs.txt not found"
    read -r -a PLUSARGS < <(grep -v '^#' "$CASE/plusargs.txt" | tr '\n' ' ')
    echo "$CHECK: case $(basename "$CASE"): ${PLUSARGS[*]}"
  fi
  TESTBENCH=tests/bist_netlist_tb.sv
  simulate rob_bist_netlist_tb BIST "$RUN" "${PLUSARGS[@]}" || FAILED+=("BIST")
fi

NOTE=""
case $TOP_KIND in
  placed) NOTE=", top from its placed netlist" ;;
  synthesized) NOTE=", top from its synthesized netlist" ;;
  given) NOTE=", top from $TOP_NETLIST" ;;
esac
ELAPSED=$(( $(date +%s) - START ))
if [ ${#FAILED[@]} -eq 0 ]; then
  echo "$CHECK: PASS in $ELAPSED s$NOTE (logs in $RUN)"
  exit 0
fi
echo "$CHECK: FAIL in $ELAPSED s: $(IFS=,; echo "${FAILED[*]}")$NOTE (logs in $RUN)"
exit 1
