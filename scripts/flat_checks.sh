#!/usr/bin/env bash
# The project's own checks across both levels, in sequence
#   scripts/flat_checks.sh [place|cts|final]
# Every check runs, and the exit code is 1 if any failed.
set -uo pipefail

export CHECK_STAGE=${1:-final}
export CHECK_WORK=${CHECK_WORK:-build/checks}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_results=${TOP_RESULTS:-build/flow_top/results/asap7/vauxite_ob/eco}
slice_results=${SLICE_RESULTS:-build/flow_slice/results/asap7/book_slice/eco}
threads=${CHECK_THREADS:-4}
mkdir -p "$CHECK_WORK/logs"

failed=()
check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$CHECK_WORK/logs/$name.log" 2>&1; then
    tail -1 "$CHECK_WORK/logs/$name.log"
  else
    tail -3 "$CHECK_WORK/logs/$name.log"
    failed+=("$name")
  fi
}

# Views of each level before routing: netlist and estimated parasitics
if [ "$CHECK_STAGE" != final ]; then
  stem=$([ "$CHECK_STAGE" = place ] && echo 3_place || echo 4_cts)
  check views_top env VIEW_DATABASE="$top_results/$stem.odb" VIEW_OUT="$CHECK_WORK/views/top/$stem" \
    openroad -exit -no_splash -threads "$threads" scripts/placed_views.tcl
  check views_slice env VIEW_DATABASE="$slice_results/$stem.odb" VIEW_OUT="$CHECK_WORK/views/slice/$stem" \
    openroad -exit -no_splash -threads "$threads" scripts/placed_views.tcl
fi

for mode in func shift; do
  for corner in slow fast; do
    check "flat_${mode}_${corner}" env CHECK_MODE=$mode CHECK_CORNER=$corner \
      sta -no_splash -exit -threads "$threads" scripts/flat_timing.tcl
  done
done
check derive_budgets tclsh scripts/derive_budgets.tcl

# Insertion delay and mean arrival at every corner, for the integration notes
if [ "$CHECK_STAGE" != place ]; then
  for corner in slow typical fast; do
    check "clock_tree_$corner" env CHECK_CORNER=$corner \
      sta -no_splash -exit -threads "$threads" scripts/clock_tree.tcl
  done
fi

check vt_share python3 scripts/vt_share.py
check scan_shift scripts/scan_shift.sh

if [ ${#failed[@]} -ne 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "all checks passed"
