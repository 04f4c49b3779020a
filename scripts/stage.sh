#!/usr/bin/env bash
#==============================================================================
# stage.sh  Runs a flow stage when its inputs' content changed
#==============================================================================
# usage: stage.sh STAGE PREVIOUS STAMPS INPUT...
# STAGE_VARS holds the make variables that the stage depends on, STAGE_MAKE
# the make command that runs target stage-STAGE. A stage is skipped only when
# the hash of its inputs equals the one stored when it last passed. File dates
# are never read, since a new checkout dates every file anew.
set -euo pipefail

stage=$1
previous=$2
stamps=$3
shift 3
mkdir -p "$stamps"

# Installation
# The first stage also hashes the tools and the flow's own scripts, and the
# later stages inherit that through the stamp of the stage before.
installation() {
  openroad -version
  yosys -V
  klayout -v 2>/dev/null || echo "klayout missing"
  find "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" "$FLOW_HOME/util" "$FLOW_HOME/platforms/asap7" \
       /opt/signoff/sdc.tcl -maxdepth 1 -type f \
       \( -name Makefile -o -name '*.tcl' -o -name '*.mk' -o -name '*.sh' -o -name '*.py' -o -name '*.cfg' -o -name '*.lyt' \) \
       -print0 | sort -z | xargs -0 sha256sum
}

# Input hash
inputs() {
  echo "stage $stage"
  if [ "$previous" = - ]; then
    installation
  else
    cat "$stamps/$previous.sha"
  fi
  echo "vars $STAGE_VARS"
  for file in "$@"; do
    echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
  done
}

if [ "$previous" != - ] && [ ! -f "$stamps/$previous.sha" ]; then
  echo "stage.sh: stage $previous has not passed, so $stage cannot run" >&2
  exit 1
fi
for file in "$@"; do
  [ -f "$file" ] || { echo "stage.sh: input $file of stage $stage is missing" >&2; exit 1; }
done
hash=$(inputs "$@" | sha256sum | cut -d' ' -f1)

# Skip or run
if [ -f "$stamps/$stage.sha" ] && [ "$(cat "$stamps/$stage.sha")" = "$hash" ]; then
  echo "stage $stage: inputs unchanged (sha256 ${hash:0:16}), skipped"
  exit 0
fi
rm -f "$stamps/$stage.sha"
echo "stage $stage: inputs changed or never built (sha256 ${hash:0:16}), running"
start=$(date +%s)
eval "$STAGE_MAKE stage-$stage"
minutes=$(( ($(date +%s) - start + 30) / 60 ))
echo "$hash" > "$stamps/$stage.sha"
echo "$stage $minutes $(date -u +%Y-%m-%dT%H:%M:%SZ) ${hash:0:16}" >> "$stamps/times.txt"
echo "stage $stage: passed in $minutes min"
