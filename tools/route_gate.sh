#!/bin/sh
set -eu

# The router's own summary of its last global route before the flow's judgement line. An edge short of tracks
# stops the flow before detailed routing; an edge over its cut capacity with free tracks does not.
log=$1
summary=$(awk '/GRT-9038/ { last = $0 } /^global routing after repair:/ { found = last; marked = 1 } \
    END { if (marked) print found }' "$log")
judged=$(grep '^global routing after repair:' "$log" | tail -1)
[ -n "$judged" ] || { echo "route gate: FAIL, no judgement line in $log"; exit 1; }
overflow=$(echo "$judged" | sed -n 's/^global routing after repair: \([0-9]*\) tracks of overflow.*/\1/p')
[ -n "$overflow" ] || { echo "route gate: FAIL, unreadable line: $judged"; exit 1; }
if [ "$overflow" -eq 0 ]; then
    echo "route gate: pass, no overflow"
    exit 0
fi
short=$(echo "$summary" | sed -n 's/.*, \([0-9][0-9]*\) edges short of tracks.*/\1/p')
[ -n "$short" ] || { echo "route gate: FAIL, no readable router summary for $overflow tracks of overflow"; exit 1; }
echo "route gate: $overflow tracks over the cut capacity, $short edges short of tracks"
[ "$short" -eq 0 ]
