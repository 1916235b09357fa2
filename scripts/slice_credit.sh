#!/usr/bin/env bash
# Level-credit bench of book_slice at its own ports, with Icarus Verilog
set -euo pipefail

out=build/slice_credit
credits=
usage="usage: $0 [-c LEVEL_CREDITS] [-o OUTPUT_DIR]"
while getopts "c:o:h" option; do
  case $option in
    c) credits=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "slice_credit: $tool not found" >&2
    exit 1
  fi
done

# The slice's own file list, then the macro models and the bench
mapfile -t sources < <(python3 -c '
import json
for name in json.load(open("designs/book_slice.json"))["files"]:
    print(name)
')
sources+=(tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v tb/slice_credit_tb.sv)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "slice_credit: missing $source" >&2
    exit 1
  fi
done

mkdir -p "$out"
rm -f "$out/slice_credit.vvp" "$out/compile.log" "$out/sim.log"

# Compile, with the bench's own credit count unless one is given
parameters=()
if [ -n "$credits" ]; then
  parameters=(-P "slice_credit_tb.LEVEL_CREDITS=$credits")
fi
if ! iverilog -g2012 -s slice_credit_tb "${parameters[@]}" \
    -o "$out/slice_credit.vvp" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -E 'error|syntax' "$out/compile.log" | sort -u | head -20 >&2 || true
  echo "slice_credit: FAIL, compile failed, see $out/compile.log" >&2
  exit 1
fi

# Simulate
# vvp exits 0 after $finish whatever the bench found, so the verdict is read
# from the log. The bench prints its last BENCH line only after its last case.
if ! vvp -n "$out/slice_credit.vvp" > "$out/sim.log" 2>&1; then
  tail -20 "$out/sim.log" >&2
  echo "slice_credit: FAIL, simulation crashed, see $out/sim.log" >&2
  exit 1
fi
grep -E '^(case |BENCH |level credits)' "$out/sim.log" || true
verdict=$(grep '^BENCH ' "$out/sim.log" | tail -n 1 || true)
if grep -q 'BENCH FAIL' "$out/sim.log" || [ "$verdict" != "BENCH PASS" ]; then
  echo "slice_credit: FAIL, see $out/sim.log" >&2
  exit 1
fi
echo "slice_credit: PASS"
