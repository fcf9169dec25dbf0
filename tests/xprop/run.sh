#!/bin/sh
# Four-state reset run of one level in Icarus, on netlists with the kit's cell models or on RTL
# Usage: run.sh WORK TOP CELL_MODELS SOURCE... (TOP is dwc_part or nylon_dwc)
set -u
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -lt 4 ]; then
  echo "usage: $0 WORK TOP CELL_MODELS SOURCE..."
  exit 2
fi
work=$1
top=$2
models=$3
shift 3

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

bench=$here/${top}_xprop_tb.v
[ -f "$bench" ] || fail "no bench for $top"
[ -f "$models" ] || fail "cell models $models do not exist"
for file in "$@"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$work" || fail "cannot make $work"

iverilog -g2012 -o "$work/xprop.vvp" -s ${top}_xprop_tb "$bench" "$@" "$models" > "$work/compile.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "Icarus could not compile"; }
vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1
cat "$work/run.log"
grep -qx "XPROP PASS" "$work/run.log" || fail "see $work/run.log"
