#!/bin/sh
# A deliberate test bug: the first scan flop of a netlist gets its SI from a new, undriven net, so
# its chain breaks there. Usage: scan_link_cut.sh NETLIST
set -eu
netlist=$1
grep -q '\.SI(' "$netlist"
sed -i '0,/\.SI([^)]*)/s//.SI(fault_scan_cut)/' "$netlist"
grep -q 'fault_scan_cut' "$netlist"
