#!/bin/sh
# A deliberate test bug: every cell pin on the rst_core_n port of a netlist moves to a new, undriven
# net, as if the reset's input buffer were left unconnected. Usage: reset_input_open.sh NETLIST
set -eu
netlist=$1
sed -i 's/\(\.[A-Za-z0-9_]*\)(rst_core_n)/\1(fault_reset_open)/g' "$netlist"
grep -q 'fault_reset_open' "$netlist"
