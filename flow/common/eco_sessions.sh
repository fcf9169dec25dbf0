#!/usr/bin/env bash
# Closing ECO stage, run again while the router names pins without access points
# Usage: eco_sessions.sh RESULTS_DIR COMMAND... (the stage's ORFS run, without RUN_LOG_NAME_STEM)
set -u
access=$1/eco_access_nets.txt
shift
rm -f "$access"

"$@" RUN_LOG_NAME_STEM=6_0_eco && exit 0

# Each new session removes the wires of every net listed so far. A session that lists no new net
# ends the retries.
listed=0
for attempt in 1 2 3; do
  test -s "$access" || exit 1
  count=$(wc -l < "$access")
  [ "$count" -gt "$listed" ] || break
  listed=$count
  "$@" RUN_LOG_NAME_STEM=6_0_eco_access$attempt && exit 0
done

# Pins still lose their access points, so every signal wire is routed again on its guides.
test -s "$access" || exit 1
"$@" ECO_REROUTE_ALL=1 RUN_LOG_NAME_STEM=6_0_eco_all
