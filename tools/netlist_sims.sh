#!/usr/bin/env bash
# Scan shift, BIST and TAP replay on the netlists with poppy

set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: tools/netlist_sims.sh scan-shift [--level bank|top|all] [--bank-chains FILE] [--top-chains FILE]
       tools/netlist_sims.sh bist-netlist [--register FILE] [--tap FILE]
       tools/netlist_sims.sh tap-netlist [--tap FILE]
   each also takes [--case DIR] [--seed N] [--out DIR] [--bank-netlist FILE] [--top-netlist FILE]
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
  scan-shift|bist-netlist|tap-netlist) ;;
  *) usage ;;
esac

LEVEL=all
CASE=""
SEED=1
OUT=""
BANK_NETLIST=""
TOP_NETLIST=""
BANK_CHAIN_FILE=""
TOP_CHAIN_FILE=""
REGISTER_FILE=""
TAP_FILE=""
while [ $# -gt 0 ]; do
  case "$1" in
    --level) LEVEL=${2:-}; shift 2 || usage ;;
    --case) CASE=${2:-}; shift 2 || usage ;;
    --seed) SEED=${2:-}; shift 2 || usage ;;
    --out) OUT=${2:-}; shift 2 || usage ;;
    --bank-netlist) BANK_NETLIST=${2:-}; shift 2 || usage ;;
    --top-netlist) TOP_NETLIST=${2:-}; shift 2 || usage ;;
    --bank-chains) BANK_CHAIN_FILE=${2:-}; shift 2 || usage ;;
    --top-chains) TOP_CHAIN_FILE=${2:-}; shift 2 || usage ;;
    --register) REGISTER_FILE=${2:-}; shift 2 || usage ;;
    --tap) TAP_FILE=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
case "$LEVEL" in
  bank|top|all) ;;
  *) usage ;;
esac

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1
OUT=${OUT:-$ROOT/build/netlist_sims}
case "$OUT" in
  /*) ;;
  *) OUT=$ROOT/$OUT ;;
esac
BANK_RESULTS=build/rob_bank/flow/results/asap7/rob_bank/base
TOP_RESULTS=${NETLIST_SIM_TOP_RESULTS:-build/rob_top/flow/results/asap7/rob_top/base}
BANK_STITCHED=build/rob_bank/flow/scan_chains.txt
TOP_STITCHED=${NETLIST_SIM_TOP_STITCHED:-build/rob_top/flow/scan_chains.txt}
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

# Pick the run folder, a fresh one for each case, and refuse a case that
# holds nothing this check applies
NAME=${CHECK//-/_}
if [ -n "$CASE" ]; then
  [ -d "$CASE" ] || fail "case $CASE not found"
  CASE=$(cd "$CASE" && pwd)
  NAME=${NAME}_case_$(basename "$CASE")
  case "$CHECK" in
    scan-shift) CASE_FILES="chain_lengths.txt edits.txt" ;;
    bist-netlist) CASE_FILES="plusargs.txt edits.txt" ;;
    tap-netlist) CASE_FILES="edits.txt" ;;
  esac
  found=0
  for file in $CASE_FILES; do
    [ -f "$CASE/$file" ] && found=1
  done
  [ $found -eq 1 ] || fail "case $CASE holds none of $CASE_FILES"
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

short_hash() {
  sha256sum "$1" | cut -c1-12
}

# Bank: the final netlist
[ -n "$BANK_NETLIST" ] || BANK_NETLIST=$BANK_RESULTS/6_final.v
snapshot "$BANK_NETLIST" rob_bank.v

# Top: the final netlist, or else the placed one (scan) or the synthesized
# one (BIST and TAP), with a note in the result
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
elif [ "$CHECK" != scan-shift ] && [ -f "$TOP_SYNTH" ]; then
  TOP_KIND=synthesized
  snapshot "$TOP_SYNTH" rob_top.v
  echo "$CHECK: NOTE the top is not routed yet, so its synthesized netlist is used with the banks' final netlists"
else
  fail "no top netlist in $TOP_RESULTS"
fi

# Take a chain file: a copy of the given one, or one traced here from the
# snapshot
take_chain_file() {
  local level=$1 given=$2 netlist=$RUN/inputs/rob_$1.v
  local copy=$RUN/inputs/rob_$level.chains
  if [ -n "$given" ]; then
    snapshot "$given" "rob_$level.chains"
    # A chain file traced from another netlist would not describe this one
    grep -q "^# traced from .* (sha256 $(short_hash "$netlist"))\$" "$copy" \
      || fail "$given was not traced from the netlist simulated here (sha256 $(short_hash "$netlist"))"
    if [ "$level" = top ]; then
      grep -q "^# bank chains from .* (sha256 $(short_hash "$RUN/inputs/rob_bank.chains"))\$" "$copy" \
        || fail "$given was not traced with the bank chain file simulated here"
    fi
    return
  fi
  local arguments=(trace --level "$level" --netlist "$netlist" --cells "$KIT_CELLS" --out "$copy")
  local stitched=$BANK_STITCHED
  if [ "$level" = top ]; then
    stitched=$TOP_STITCHED
    arguments+=(--bank-netlist "$RUN/inputs/rob_bank.v" --bank-chains "$RUN/inputs/rob_bank.chains")
  fi
  [ -f "$stitched" ] && arguments+=(--stitched "$stitched")
  python3 scripts/chain_defs.py "${arguments[@]}" || fail "cannot trace the $level chains"
}

# Apply a case's edits to the copies: the first record of a file that
# matches a pattern gets one field replaced
apply_edits() {
  [ -n "$CASE" ] && [ -f "$CASE/edits.txt" ] || return 0
  local file match field value target
  while read -r file match field value; do
    target=$RUN/inputs/$file
    [ -f "$target" ] || fail "case $(basename "$CASE"): $file is not an input of this check"
    awk -v match_text="$match" -v field="$field" -v value="$value" \
      'BEGIN { done = 0 } !done && $0 !~ /^#/ && $0 ~ match_text { $field = value; done = 1 } { print } END { exit !done }' \
      "$target" > "$target.new" || fail "case $(basename "$CASE"): no record of $file matches $match"
    mv "$target.new" "$target"
    echo "$CHECK: case $(basename "$CASE"): first record of $file matching $match has field $field set to $value in the copy"
  done < <(grep -v '^#' "$CASE/edits.txt" | grep -v '^[[:space:]]*$')
}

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
    for file in "${EXTRA_SOURCES[@]}"; do
      echo "$file"
    done
    for file in "${TESTBENCHES[@]}"; do
      echo "$ROOT/$file"
    done
  } > "$folder/files.f"
  (cd "$folder" && exec timeout "$SIM_TIMEOUT" "$POPPY" sim -f files.f --top "$top" \
      -nospecify --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" --seed "$SEED" "$@") 2>&1 \
    | tee "$log" | grep --line-buffered -E "^(SCAN|BIST|TAP)" | sed -u 's/^/  /'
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
EXTRA_SOURCES=()
TESTBENCHES=()

# Scan shift of one level, from its chain file
scan_level() {
  local level=$1 folder width scope
  folder=$RUN/$level
  mkdir -p "$folder"
  echo "$CHECK: $level level"
  local plusargs=("+chains=$RUN/inputs/rob_$level.chains")
  local probe_arguments=(probe --chains "$RUN/inputs/rob_$level.chains" --out "$folder/probe.sv")
  if [ "$level" = bank ]; then
    width=12
    scope=u_bank
  else
    width=108
    scope=u_top
    plusargs+=("+bank_chains=$RUN/inputs/rob_bank.chains")
    probe_arguments+=(--bank-chains "$RUN/inputs/rob_bank.chains")
  fi

  # Cross-check the stitch's own file against the netlist, where it exists
  local stitched=$BANK_STITCHED
  [ "$level" = top ] && stitched=$TOP_STITCHED
  if [ -f "$stitched" ]; then
    local arguments=(--level "$level" --cells "$KIT_CELLS" --out "$folder/stitched"
                     --bank-chains "$BANK_STITCHED" --bank-netlist "$RUN/inputs/rob_bank.v" --chains "$stitched"
                     --netlist "$RUN/inputs/rob_$level.v" --width "$width")
    python3 scripts/scan_chains.py "${arguments[@]}"
    case $? in
      0) ;;
      3) echo "$CHECK: NOTE the stitch's chain file differs from the $level netlist ($folder/stitched/problems.txt)" ;;
      *) echo "$CHECK: $level stitch cross-check did not run"; FAILED+=("$level stitch cross-check") ;;
    esac
  fi

  # The probes name every scan flop of the chain file, in its order
  python3 scripts/chain_defs.py "${probe_arguments[@]}" --scope "$scope" --width "$width" \
    || { FAILED+=("$level probes"); return; }
  EXTRA_SOURCES=("$folder/probe.sv")
  TESTBENCHES=(tests/scan_shift_tb.sv)
  simulate "rob_scan_shift_${level}_tb" SCAN "$folder" "${plusargs[@]}" || FAILED+=("$level shift")
}

case "$CHECK" in
  scan-shift)
    take_chain_file bank "$BANK_CHAIN_FILE"
    [ "$LEVEL" = bank ] || take_chain_file top "$TOP_CHAIN_FILE"
    if [ -n "$CASE" ] && [ -f "$CASE/chain_lengths.txt" ]; then
      while read -r case_level case_chain case_change; do
        chains=$RUN/inputs/rob_${case_level}.chains
        [ -f "$chains" ] || continue
        awk -v chain="$case_chain" -v change="$case_change" \
          '$1 == "chain" && $2 == chain { $5 += change } { print }' "$chains" > "$chains.new" && mv "$chains.new" "$chains"
        echo "$CHECK: case $(basename "$CASE"): $case_level chain $case_chain length changed by $case_change in the copy"
      done < <(grep -v '^#' "$CASE/chain_lengths.txt")
    fi
    apply_edits
    [ "$LEVEL" = top ] || scan_level bank
    [ "$LEVEL" = bank ] || scan_level top
    ;;

  bist-netlist)
    if [ -n "$REGISTER_FILE" ] || [ -n "$TAP_FILE" ]; then
      [ -n "$REGISTER_FILE" ] && [ -n "$TAP_FILE" ] || fail "--register and --tap go together"
      snapshot "$REGISTER_FILE" bist_register.txt
      snapshot "$TAP_FILE" bist_tap.vec
    else
      python3 scripts/bist_patterns.py --register "$RUN/inputs/bist_register.txt" --tap "$RUN/inputs/bist_tap.vec" \
        || fail "cannot write the BIST patterns"
    fi
    apply_edits
    PLUSARGS=()
    if [ -n "$CASE" ] && [ -f "$CASE/plusargs.txt" ]; then
      read -r -a PLUSARGS < <(grep -v '^#' "$CASE/plusargs.txt" | tr '\n' ' ')
      echo "$CHECK: case $(basename "$CASE"): ${PLUSARGS[*]}"
    fi
    TESTBENCHES=(tests/tap_netlist_tb.sv tests/bist_netlist_tb.sv)
    simulate rob_bist_netlist_tb BIST "$RUN" "+register=$RUN/inputs/bist_register.txt" \
      "+tap=$RUN/inputs/bist_tap.vec" "${PLUSARGS[@]}" || FAILED+=("BIST")
    ;;

  tap-netlist)
    if [ -n "$TAP_FILE" ]; then
      snapshot "$TAP_FILE" tap_test.vec
    else
      python3 scripts/tap_patterns.py --out "$RUN/inputs/tap_test.vec" || fail "cannot write the TAP patterns"
    fi
    apply_edits
    TESTBENCHES=(tests/tap_netlist_tb.sv)
    simulate rob_tap_netlist_tb TAP "$RUN" "+tap=$RUN/inputs/tap_test.vec" || FAILED+=("TAP")
    ;;
esac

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
