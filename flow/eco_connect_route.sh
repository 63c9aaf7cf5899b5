#!/bin/sh
# connects the plan's spares and routes the changed nets. A spare whose pin the router finds
# shut in by wires of the release is left out, and both steps run again with the next nearest
set -u
exclude="$ECO_DIR/exclude.txt"
: > "$exclude"
for attempt in 1 2 3 4 5 6 7 8; do
  echo "eco: attempt $attempt"
  if ! ECO_EXCLUDE="$exclude" $ECO_ROUTER -exit flow/eco_connect.tcl > "$ECO_DIR/connect.log" 2>&1; then
    tail -n 20 "$ECO_DIR/connect.log"
    exit 1
  fi
  grep '^eco:' "$ECO_DIR/connect.log"
  if $ECO_ROUTER -exit flow/eco_route.tcl > "$ECO_DIR/route.log" 2>&1; then
    grep '^eco_route:' "$ECO_DIR/route.log"
    exit 0
  fi
  # a spare whose pin the router finds shut in is left out; any other shut-in pin stops the stage
  shut=$(sed -n 's/.*No access point for \([^ ]*\) (.*/\1/p' "$ECO_DIR/route.log" | sort -u)
  if [ -z "$shut" ] || echo "$shut" | grep -qv '^spare_'; then
    tail -n 30 "$ECO_DIR/route.log"
    exit 1
  fi
  for pin in $shut; do
    echo "eco: no access to $pin, so ${pin%/*} is left out"
    echo "${pin%/*}" >> "$exclude"
  done
done
echo "eco: no routable choice of spares after $attempt attempts"
exit 1
