#!/usr/bin/env bash
# Runs the capacity variant of capacity_states.py for each padding given, in
# a copy of the repository whose bench runs test=capacity alone
set -euo pipefail
copy=$1 gap=$2
shift 2
python3 - "$copy/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = ["+test=capacity"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
PY
for padding in "$@"; do
  python3 "$(dirname "$0")/capacity_states.py" "$copy" "$padding" "$gap"
  result=$(cd "$copy" && signoff run signoff/vauxite_ob.toml --only lock,design,bench --out "$copy.out" 2>&1 | grep -E "^(PASS|FAIL)  bench|fail run" || true)
  echo "padding $padding: $result"
done
