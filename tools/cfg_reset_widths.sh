#!/usr/bin/env bash
# Register port reset widths in poppy

set -uo pipefail

POPPY=${POPPY:-poppy}
JOBS=${CFG_RESET_JOBS:-3}
OUT=build/cfg_reset_widths
DEFINES=""
while [ $# -gt 0 ]; do
  case "$1" in
    --late-reset) DEFINES="+define+LATE_RESET"; OUT=build/cfg_reset_widths_late; shift ;;
    --out) OUT=${2:-}; shift 2 ;;
    *) echo "usage: tools/cfg_reset_widths.sh [--late-reset] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "cfg-reset-widths: FAIL, $*"
  exit 1
}

# Check the tools and inputs
command -v "$POPPY" >/dev/null 2>&1 || fail "simulator '$POPPY' not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
KIT_CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in $KIT_CELLS/asap7sc7p5t_AO_RVT_TT_201020.v $KIT_CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $KIT_CELLS/asap7sc7p5t_SIMPLE_RVT_TT_201020.v rtl/rob_sync.sv rtl/rob_reset_sync.sv rtl/rob_cfg_port.sv \
    tests/cfg_reset_tb.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# Write the file list, reading the kit's models where they lie
rm -rf "$OUT" && mkdir -p "$OUT/runs"
{
  echo "$DEFINES"
  echo "$KIT_CELLS/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$KIT_CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$KIT_CELLS/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  for file in rtl/rob_sync.sv rtl/rob_reset_sync.sv rtl/rob_cfg_port.sv tests/cfg_reset_tb.sv; do
    echo "$PWD/$file"
  done
} > "$OUT/files.f"

# Sweep reset lengths of 1 to 4 cycles over the points of an access, the
# phase of clk and the gap before the next access
for phase in 50 300 555 800 1000; do
  for point in 0 1 2 3 4 5 6 7 8 9; do
    for gap in 0 1 2; do
      for length in 1 2 3 4; do
        echo "$phase $point $gap $length"
      done
    done
  done
done > "$OUT/cases.txt"
echo "cfg-reset-widths: $(wc -l < "$OUT/cases.txt") cases in $OUT"
xargs -P "$JOBS" -L 1 sh -c '"$0" sim -f "$1/files.f" --top cfg_reset_tb +phase=$2 +point=$3 +gap=$4 +length=$5 \
    > "$1/runs/$2_$3_$4_$5.log" 2>&1' "$POPPY" "$OUT" < "$OUT/cases.txt"

# Count the cases, and fail on a case that did not report
cases=$(wc -l < "$OUT/cases.txt")
passed=$(grep -l "^RESET WIDTH PASS" "$OUT"/runs/*.log 2>/dev/null | wc -l)
failed=$(grep -l "RESET WIDTH FAIL" "$OUT"/runs/*.log 2>/dev/null | wc -l)
silent=$((cases - passed - failed))
grep -h "RESET WIDTH FAIL" "$OUT"/runs/*.log 2>/dev/null | sort | uniq -c | sort -rn | head -5
if [ "$failed" -ne 0 ] || [ "$silent" -ne 0 ]; then
  fail "$failed of $cases cases failed and $silent ended without a result"
fi
echo "cfg-reset-widths: PASS, $passed of $cases cases"
