#!/usr/bin/env bash
# build.sh SRC_ROOT OUT_DIR [EXTRA_FILES...]: Verilator build of the bench, as signoff builds it
set -euo pipefail
src=$1 out=$2
shift 2
files=$(python3 -c "
import json
d = json.load(open('$src/design.json'))
print(' '.join('$src/' + f for f in d['files'] + d['bench']['files']))")
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module vauxite_tb \
  -O3 -j 2 --Mdir "$out/obj" $files "$@" > "$out/build.log" 2>&1
ls -la "$out/obj/Vvauxite_tb"
