#!/bin/bash
# Simulator command line
set -euo pipefail

# leave out the cells' timing for a netlist
timing=()
if [ "${1:-}" = "--gates" ]; then
  timing=(-nospecify)
  shift
fi
top=$1
sources=$2
libraries=$3
shift 3

# A library file only supplies the modules that no source defines.
library_options=()
while read -r file; do
  if [ -n "$file" ]; then
    library_options+=(-v "$file")
  fi
done < "$libraries"

# Compile and run in four states. RTL files carry no time unit, so they take the bench's.
exec poppy sim -f "$sources" "${library_options[@]}" "${timing[@]}" --timescale 1ns/1ps --top "$top" \
  --threads "${SIM_THREADS:-2}" --seed "${SIM_SEED:-1}" "$@"
