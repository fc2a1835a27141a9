#!/usr/bin/env bash
# ============================================================================
# simulate.sh
# Four-state RTL simulation of a file list
# ============================================================================

set -euo pipefail

if [ "$#" -ne 4 ]; then
  echo "usage: simulate.sh FILE_LIST TOP SEED WORK_DIR" >&2
  exit 2
fi

file_list=$1
top=$2
seed=$3
work_dir=$4

mkdir -p "$work_dir"

# The kit's cell models run without their specify blocks, since the RTL
# around them carries no delays.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" \
  -nospecify --threads 1 --build-threads 4 --cache "$work_dir/cache"
