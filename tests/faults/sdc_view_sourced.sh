#!/bin/sh
# Puts one SDC view back in its former form: the committed SDC behind a line that sets the mode,
# which needs sign-off's procedures and the loaded design
set -eu
view=$1
[ -f "$view" ] || { echo "$view does not exist"; exit 1; }
{ echo "set ::env(SIGNOFF_MODE) func"; cat constraints/nylon_dwc.sdc; } > "$view.new"
mv "$view.new" "$view"
