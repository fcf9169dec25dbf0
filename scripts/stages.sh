#!/usr/bin/env bash
# Keeps or records the built stages of one design by the content of their inputs.
#
#   scripts/stages.sh keep   RESULTS STAGES_FILE
#   scripts/stages.sh record RESULTS STAGES_FILE
#
# STAGES_FILE lists one stage a line, "stage: glob glob ...", in flow order. A stage's key is
# the hash of the contents of its files and those of every earlier stage. 'record' writes the
# key of each stage whose database exists. 'keep' runs before make: a fresh checkout dates every
# file anew, so for each stage whose key is unchanged it dates the stage's inputs back, and make
# then rebuilds only from the first stage whose inputs really changed.
set -euo pipefail

action=$1
results=$2
stages=$3
keys="$results/stage_keys"
old="200001010000"

key_of() {
  local files=$1
  # shellcheck disable=SC2086
  ls -1d $files 2>/dev/null | sort -u | xargs -r sha256sum | sha256sum | cut -d' ' -f1
}

case "$action" in
  keep|record) ;;
  *) echo "stages.sh: unknown action '$action'" >&2; exit 2 ;;
esac

mkdir -p "$keys"
files=""
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  stage=${line%%:*}
  files="$files ${line#*:}"
  key=$(key_of "$files")
  case "$action" in
    record)
      if ls "$results/$stage"*.odb "$results/$stage"*.v >/dev/null 2>&1; then
        echo "$key" > "$keys/$stage"
      fi
      ;;
    keep)
      if [ -f "$keys/$stage" ] && [ "$(cat "$keys/$stage")" = "$key" ]; then
        # shellcheck disable=SC2086
        ls -1d ${line#*:} 2>/dev/null | xargs -r touch -h -t "$old"
      else
        echo "stages.sh: inputs of $stage changed, the flow rebuilds from there"
        exit 0
      fi
      ;;
  esac
done < "$stages"
