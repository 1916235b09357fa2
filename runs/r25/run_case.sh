#!/usr/bin/env bash
# run_case.sh BINARY CASE_DIR: one bench run, prints the case, verdict and seconds
bin=$1 dir=$2
start=$(date +%s.%N)
result=$(cd "$dir" && "$bin" +test=capacity +period_ns=1.111 2>&1 | grep -E "BENCH (PASS|FAIL)" | head -1)
end=$(date +%s.%N)
printf "%s %s %.1f\n" "$(basename "$dir")" "${result:-NO VERDICT}" "$(echo "$end - $start" | bc)"
