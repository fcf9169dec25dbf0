#!/bin/sh
# Scan shift simulation of a final netlist in Icarus
# Usage: run.sh WORK CELL_MODELS "MACRO_MODELS" NETLIST... (a .odb is written out as Verilog first)
set -u
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -lt 4 ]; then
  echo "usage: $0 WORK CELL_MODELS \"MACRO_MODELS\" NETLIST..."
  exit 2
fi
work=$1
models=$2
macros=$3
shift 3

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -f "$models" ] || fail "cell models $models do not exist"
for file in $macros "$@"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$work" || fail "cannot make $work"

# Netlists, written from the databases where needed
netlists=""
index=0
for file in "$@"; do
  case $file in
    *.odb)
      out=$work/netlist$index.v
      printf 'read_db {%s}\nwrite_verilog {%s}\n' "$file" "$out" > "$work/write$index.tcl"
      openroad -no_init -no_splash -threads 2 -exit "$work/write$index.tcl" > "$work/write$index.log" 2>&1 ||
        fail "openroad could not write $file as Verilog, see $work/write$index.log"
      netlists="$netlists $out"
      ;;
    *)
      netlists="$netlists $file"
      ;;
  esac
  index=$((index + 1))
done

# Chains. Those that could be traced are shifted even when others could not.
rm -f "$work/scan_chains.vh" "$work/scan_dut.vh"
traced=yes
python3 "$here/scan_chains.py" --out "$work" $netlists || traced=no
[ -f "$work/scan_dut.vh" ] || fail "no chain could be traced"

# Shift
iverilog -g2012 -o "$work/scan.vvp" -I "$work" -s scan_tb "$here/scan_tb.v" $netlists $macros "$models" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "Icarus could not compile"; }
vvp -n "$work/scan.vvp" > "$work/shift.log" 2>&1
cat "$work/shift.log"
grep -qx "SHIFT PASS" "$work/shift.log" || fail "see $work/shift.log"
[ $traced = yes ] || fail "the netlist's chains have the faults listed above"
echo "SCAN PASS"
