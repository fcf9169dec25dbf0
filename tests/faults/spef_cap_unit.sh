#!/bin/sh
# A deliberate test bug: a parasitics file whose capacitance unit reads ten times too large, so every
# wire load in that level is ten times its extracted value. Usage: spef_cap_unit.sh SPEF
set -eu
spef=$1
grep -q '^\*C_UNIT 1 PF' "$spef"
sed -i '0,/^\*C_UNIT 1 PF/s//*C_UNIT 10 PF/' "$spef"
