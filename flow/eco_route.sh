#!/usr/bin/env bash
# detailed route of the timing ECO, with a retry
# the first attempt routes every signal net again from the guides. Routing only the changed cells' nets
# stopped with DRT-1231 on a pin of an untouched net in runs r09 and r11 (r11: 48 minutes in, on the
# third pass), while a route from the guides is the path that has finished on this design in every
# run. The second attempt, on a DRT-1231 stop only, routes just the changed cells' nets.
set -uo pipefail
threads=$1
log=$2

# a repair that changed no cell leaves the routing as it was
if [ "$(cat build/flow/results/5_3_eco_changes.txt)" = 0 ]; then
  echo "no cell changed: the routed database is kept" | tee -a "$log"
  cp build/flow/results/5_3_eco_placed.odb build/flow/results/5_3_eco.odb
  exit 0
fi

for attempt in 1 2; do
  all=$((attempt == 1))
  echo "== attempt $attempt (strip all: $all)" >> "$log"
  if ECO_STRIP_ALL=$all openroad -threads "$threads" -no_init -exit flow/eco_route.tcl > "$log.$attempt" 2>&1; then
    cat "$log.$attempt" >> "$log"
    exit 0
  fi
  cat "$log.$attempt" >> "$log"
  if ! grep -q 'DRT-1231' "$log.$attempt"; then
    tail -40 "$log.$attempt"
    exit 1
  fi
  grep -m 1 -oE 'DRT-1231\] Pin [^ ]+' "$log.$attempt" | sed "s/^/attempt $attempt stopped: /" | tee -a "$log"
done
tail -40 "$log"
exit 1
