#!/usr/bin/env bash
# run_matrix.sh BINARY RESULT [CASE_LIST]: every case of the list under ./cases, two at a time
bin=$1 result=$2 list=${3:-$(dirname "$0")/matrix.txt}
awk '{print "cases/" $1 "_" $2 "_" $3}' "$list" | xargs -P 2 -I{} "$(dirname "$0")/run_case.sh" "$bin" "$PWD/{}" > "$result"
