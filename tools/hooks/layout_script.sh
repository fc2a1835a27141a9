#!/usr/bin/env bash
# ============================================================================
# layout_script.sh
# Layout tool session running one Tcl script
# ============================================================================

set -euo pipefail

if [ "$#" -ne 3 ]; then
  echo "usage: layout_script.sh SCRIPT LOG THREADS" >&2
  exit 2
fi

exec laypnr -no_init -no_splash -threads "$3" -log "$2" -exit "$1"
