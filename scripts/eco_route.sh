#!/usr/bin/env bash
# An ECO's detailed route, started again in a new session while the router
# stops on a pin without an access point (DRT-1231)
set -uo pipefail

usage() {
    echo "usage: $0 LOG ALL_AFTER OPENROAD_COMMAND..." >&2
    echo "  ALL_AFTER: try after which every signal net is routed again (0: never)" >&2
    exit 2
}
[ $# -ge 3 ] || usage
log=$1
all_after=$2
shift 2
list=${FLOW_BUILD:?FLOW_BUILD not set}/eco_unroute.txt
rm -f "$list"
unset ECO_UNROUTE_ALL

for try in 1 2 3; do
    ECO_UNROUTE=$list "$@" 2>&1 | tee "${log%.log}_try$try.log"
    status=${PIPESTATUS[0]}
    cp "${log%.log}_try$try.log" "$log"
    if [ "$status" -eq 0 ]; then
        exit 0
    fi
    pin=$(grep -o 'Pin .* does not have access point' "$log" | tail -1 | sed 's/^Pin //; s/ does not have access point$//')
    if [ -z "$pin" ]; then
        echo "eco route: try $try failed without a pin to unroute" >&2
        exit 1
    fi
    echo "${pin%/*}" >> "$list"
    echo "eco route: try $try stopped on $pin; its instance's nets are unrouted in the next try"
    if [ "$all_after" -gt 0 ] && [ "$try" -ge "$all_after" ]; then
        export ECO_UNROUTE_ALL=1
        echo "eco route: every signal net is routed again in the next try"
    fi
done
echo "eco route: three tries failed" >&2
exit 1
