#!/usr/bin/env bash
# the sessions of flow/route_eco.tcl on the routed database, two for each repair step (fix or swap) and
# one for each report, until it exits with 3 past its last report, then the finish (flow/finish.tcl) on
# the repaired database; the first argument is the openroad command
set -u
out=$LEVEL_DIR
rm -rf "$out/eco"
step=0
while true; do
  STEP=$step PHASE=extract $1 flow/route_eco.tcl
  status=$?
  [ $status -eq 3 ] && break
  if [ $status -eq 0 ]; then
    # a fix session exits with 5 when the detailed router found a pin without access point; it runs again
    # and routes that pin's net again too, at most three times
    for attempt in 1 2 3 4; do
      STEP=$step PHASE=edit $1 flow/route_eco.tcl
      status=$?
      [ $status -ne 5 ] && break
      [ $attempt -eq 4 ] && exit 1
    done
    [ $status -ne 0 ] && exit 1
  elif [ $status -ne 4 ]; then
    exit $status
  fi
  step=$((step + 1))
done

# the finish reads route.odb from its level folder, so it runs in the repair's folder on the last step's
# database
last=$(ls "$out"/eco/route_eco_*.odb 2>/dev/null | sed 's/.*route_eco_\([0-9]*\)\.odb/\1/' | sort -n | tail -1)
if [ -n "$last" ]; then
  cp "$out/eco/route_eco_$last.odb" "$out/eco/route.odb" || exit 1
else
  cp "$out/route.odb" "$out/eco/route.odb" || exit 1
fi
LEVEL_DIR=$out/eco $1 flow/finish.tcl || exit 1
for file in final.odb final.def final.v; do
  mv "$out/eco/$file" "$out/$file" || exit 1
done
