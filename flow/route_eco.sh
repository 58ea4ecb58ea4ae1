#!/usr/bin/env bash
# the sessions of flow/route_eco.tcl on the routed database: two for each repair step of route_eco_steps (fix
# or swap), then closing rounds, each of which measures hold and the clock balance after the last route and
# repairs what misses, until a round finds nothing or the rounds run out; then the finish (flow/finish.tcl)
# on the repaired database. The first argument is the openroad command. HANDOFF_BLOCKS names the hard blocks
# whose hand-off timing views (in HANDOFF_DIR) the sessions read, the views that sign-off reads
set -u
out=$LEVEL_DIR
rm -rf "$out/eco"
mkdir -p "$out/eco"
session_flow_dir=$FLOW_DIR
for block in ${HANDOFF_BLOCKS:-}; do
  mkdir -p "$out/eco/blocks/$block"
  ln -sfn "$(cd "$HANDOFF_DIR/$block" && pwd)" "$out/eco/blocks/$block/views"
  session_flow_dir=$out/eco/blocks
done

# an edit session exits with 5 when the detailed router found a pin without access point; it runs again and
# routes that pin's net again too, at most three times
edit() {
  local attempt status
  for attempt in 1 2 3 4; do
    STEP=$1 PHASE=edit FLOW_DIR=$session_flow_dir $2 flow/route_eco.tcl
    status=$?
    [ $status -ne 5 ] && return $status
  done
  return 1
}

# repair steps: the extract phase exits with 3 past the last step
step=0
while true; do
  STEP=$step PHASE=extract FLOW_DIR=$session_flow_dir $1 flow/route_eco.tcl
  status=$?
  [ $status -eq 3 ] && break
  if [ $status -eq 0 ]; then
    edit $step "$1" || exit 1
  elif [ $status -ne 4 ]; then
    exit $status
  fi
  step=$((step + 1))
done

# closing rounds: after the extraction, one session for each mode and corner measures, three side by side;
# the edit phase exits with 3 when no measurement missed, or when the last round missed, which it reports
while true; do
  CLOSE=1 STEP=$step PHASE=extract FLOW_DIR=$session_flow_dir $1 flow/route_eco.tcl || exit 1
  sessions=$(CLOSE=1 STEP=$step PHASE=list FLOW_DIR=$session_flow_dir tclsh flow/route_eco.tcl) || exit 1
  printf '%s\n' $sessions | xargs -P 3 -I {} sh -c 'CLOSE=1 STEP=$0 PHASE=measure SESSION={} FLOW_DIR=$1 $2 flow/route_eco.tcl \
    > "$3/eco/close_$0_{}.log" 2>&1 || { tail -20 "$3/eco/close_$0_{}.log"; exit 255; }' "$step" "$session_flow_dir" "$1" "$out" \
    || exit 1
  CLOSE=1 edit $step "$1"
  status=$?
  [ $status -eq 3 ] && break
  [ $status -ne 0 ] && exit 1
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
