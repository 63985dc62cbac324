#!/usr/bin/env bash
# Revision B's rounds: the comparator on spare cells, then up to two repair rounds for nets of
# the change that pass 90% of the slew limit on the extracted route or break an antenna rule.
# A spare whose pin the router finds shut in by held wires, or that stands beside a route marker
# left among them, is passed over, and the round is tried again. ROUTER is the router's command
# line and ECO_DIR the build folder.
set -euo pipefail
: "${ROUTER:?}" "${ECO_DIR:?}"
last_round=2
tries=4
rm -f "$ECO_DIR"/edited_*.def "$ECO_DIR"/routed_*.def "$ECO_DIR"/spliced_*.def "$ECO_DIR"/changed_*.txt \
  "$ECO_DIR"/slew_*.txt "$ECO_DIR"/antenna_*.txt "$ECO_DIR"/blocked_spares.txt "$ECO_DIR"/crowded_spares.txt
touch "$ECO_DIR/blocked_spares.txt"

for round in $(seq 0 $last_round); do
  export ECO_ROUND=$round
  script=$([ "$round" = 0 ] && echo flow/eco.tcl || echo flow/eco_repair.tcl)
  routed=0
  for try in $(seq 1 $tries); do
    log="$ECO_DIR/logs/eco_edit_$round.log"
    $ROUTER "$script" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
    grep -E '^eco_' "$log"
    log="$ECO_DIR/logs/eco_route_$round.log"
    if $ROUTER flow/eco_route.tcl > "$log" 2>&1; then
      routed=1
      break
    fi
    shut=$(grep -o 'No access point for spare_[^/ ]*' "$log" | sed 's/No access point for //' | sort -u || true)
    if [ -n "$shut" ]; then
      echo "eco: round $round, try $try: pins shut in on $(echo $shut | tr '\n' ' '); those spares are passed over"
      echo "$shut" >> "$ECO_DIR/blocked_spares.txt"
      continue
    fi
    # route markers left among held wires: the spares beside them are passed over
    crowded=$(cat "$ECO_DIR/crowded_spares.txt" 2>/dev/null || true)
    if [ -z "$crowded" ]; then
      tail -20 "$log"
      exit 1
    fi
    echo "eco: round $round, try $try: route markers beside $(echo $crowded | tr '\n' ' '); those spares are passed over"
    echo "$crowded" >> "$ECO_DIR/blocked_spares.txt"
  done
  [ "$routed" = 1 ] || { echo "eco: round $round found no routable spares in $tries tries"; exit 1; }
  grep -E '^eco_' "$log"
  python3 flow/eco_splice.py "$ECO_DIR/edited_$round.def" "$ECO_DIR/routed_$round.def" "$ECO_DIR/changed_$round.txt" > "$ECO_DIR/spliced_$round.def"
  log="$ECO_DIR/logs/eco_final_$round.log"
  $ROUTER flow/eco_final.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
  grep -E '^eco_' "$log"
  if [ ! -s "$ECO_DIR/slew_$round.txt" ] && [ ! -s "$ECO_DIR/antenna_$round.txt" ]; then
    exit 0
  fi

  # A round whose route came out slower than the one before is given up, and the layout of the
  # round before stands.
  worst=$(sed -n "s/^eco_round_${round}_worst_slew //p" "$log")
  if [ "$round" -gt 0 ] && [ ! -s "$ECO_DIR/antenna_$round.txt" ] && \
     python3 -c "import sys; sys.exit(0 if float('$worst') >= float('$previous_worst') else 1)"; then
    kept=$((round - 1))
    echo "eco: round $round left a worst slew of $worst ns against $previous_worst ns; the layout of round $kept stands"
    export ECO_ROUND=$kept
    log="$ECO_DIR/logs/eco_final_kept.log"
    $ROUTER flow/eco_final.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
    grep -E '^eco_' "$log"
    exit 0
  fi
  previous_worst=$worst
done
echo "eco: after $last_round repair rounds, nets over 90% of the slew limit: $(tr '\n' ' ' < "$ECO_DIR/slew_$last_round.txt")"
echo "eco: after $last_round repair rounds, pins over an antenna ratio: $(tr '\n' ';' < "$ECO_DIR/antenna_$last_round.txt")"
