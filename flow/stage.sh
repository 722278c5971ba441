#!/usr/bin/env bash
# flow/stage.sh OUTPUT INPUT... -- COMMAND...
set -euo pipefail

output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  [ -e "$input" ] || { echo "stage.sh: missing input $input" >&2; exit 1; }
done

# The stamp holds a hash of the inputs' contents, the command and the settings named in STAGE_SETTINGS,
# not their dates, so a touched but unchanged file redoes nothing.
# The checkout's own path is taken out of the command, so that another checkout of the same files finds
# the stages up to date.
settings=$(for name in ${STAGE_SETTINGS:-}; do printf '%s=%s\n' "$name" "${!name-}"; done)
command="$*"
command=${command//"$PWD/"/}
hash=$( { sha256sum "${inputs[@]}"; printf '%s\n' "$command" "$settings"; } | sha256sum | cut -d' ' -f1)

stamp=$output.stamp
if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$output"): up to date"
  exit 0
fi

# A stage named in STAGE_LOCK takes that lock only once it has to run, so that a stage found up to date
# never waits behind another level's routing.
if [ -n "${STAGE_LOCK:-}" ]; then
  exec {lock}> "$STAGE_LOCK"
  flock "$lock"
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$hash" > "$stamp"
echo "$(basename "$output"): $(( $(date +%s) - start )) s"
