#!/usr/bin/env bash
# Runs an ECO stage's command, and runs it again when its detailed route
# stopped at pins without an access point (DRT-1231).
#
# Usage: eco_route_retry.sh LOG COMMAND...
#
# eco.tcl ends with FLW-986 and the pins' names when the router stops so. The
# router stopped there on nets that the ECO had not touched, next to cells
# that it had (r10, r11 and r19 of the slice, r17 of the top); destroying
# those nets' wires as well let the same stage route. The names go to the
# next attempt in ECO_RETRY_PINS, which eco.tcl treats as it treats the
# level's ECO_REROUTE_PINS. At most two further attempts are made, each with
# the pins of every attempt before it; any other failure, or a stop at
# pins that were already rerouted, ends the stage.
set -euo pipefail
# Pin names hold brackets: no globbing of the word lists below
set -f
log=$1
shift
pins=${ECO_RETRY_PINS:-}
for attempt in 1 2 3; do
  if ECO_RETRY_PINS="$pins" "$@"; then
    exit 0
  fi
  [ -f "$log" ] || { echo "eco_route_retry: no log $log" >&2; exit 1; }
  found=$(sed -n 's/.*FLW-0986.*add them to ECO_REROUTE_PINS: //p' "$log" | tail -1 | tr -d '{}')
  if [ -z "$found" ] || [ "$attempt" = 3 ]; then
    exit 1
  fi
  merged=$(printf '%s\n' $pins $found | sort -u | tr '\n' ' ')
  if [ "$merged" = "$(printf '%s\n' $pins | sort -u | tr '\n' ' ')" ]; then
    echo "eco_route_retry: the router stopped again at pins already rerouted: $found" >&2
    exit 1
  fi
  pins=$merged
  cp "$log" "${log%.log}_attempt$attempt.log"
  echo "eco_route_retry: attempt $((attempt + 1)), pins rerouted again: $pins" >&2
done
