#!/bin/sh
# A deliberate test bug: two LVT cells in five of a netlist become their SLVT twins, which puts the
# level at about 40% SLVT. Usage: slvt_swap.sh NETLIST
set -eu
netlist=$1
awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_L / { if (count++ % 5 < 2) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
  "$netlist" > "$netlist.fault"
mv "$netlist.fault" "$netlist"
