#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

report=${1:-timing}
case $report in
  timing) script=scripts/flat_timing.tcl ;;
  skew) script=scripts/clock_skew.tcl; lines='|sinks:|offset|insertion|buffers|pins:' ;;
  *) echo "FAIL unknown report $report (timing or skew)"; exit 1 ;;
esac
corners=${FLAT_CORNERS:-SS FF}
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
export FLAT_THREADS=${FLAT_THREADS:-2}
mkdir -p "$FLAT_OUT"

# One session a corner, so that no view mixes the corners' clock arrivals.
# The sessions run side by side with two threads each.
declare -A jobs
for corner in $corners; do
  FLAT_CORNER=$corner sta -no_splash -exit "$script" > "$FLAT_OUT/${report}_$corner.log" 2>&1 &
  jobs[$corner]=$!
done

failed=0
for corner in $corners; do
  wait "${jobs[$corner]}"
  status=$?
  log=$FLAT_OUT/${report}_$corner.log
  grep -E "^(FIGURE|PASS|FAIL|worst|stall|broadcast|tile|clock|clocks|corner|reference|loadless|no parasitics:|parasitics:|no arrival:${lines:-}) " "$log"
  if [ $status -ne 0 ] || ! grep -q "^PASS " "$log"; then
    if ! grep -q '^FAIL ' "$log"; then
      echo "FAIL $report $corner: session ended without a verdict (see $log)"
      tail -5 "$log"
    fi
    failed=$((failed + 1))
  fi
done

# Stall loop and broadcast, setup at SS and hold at FF
missing=0
if [ "$report" = timing ]; then
  for check in "setup SS" "hold FF"; do
    set -- $check
    case " $corners " in *" $2 "*) ;; *) echo "not run: $1 at $2"; continue ;; esac
    for group in "stall loop" broadcast; do
      if ! grep -h "^$group $1 at $2: " "$FLAT_OUT/timing_$2.log"; then
        echo "FAIL no $group $1 line at $2"
        missing=$((missing + 1))
      fi
    done
  done
fi

if [ $failed -ne 0 ] || [ $missing -ne 0 ]; then
  echo "flat $report: $failed of $(echo $corners | wc -w) corners failed, $missing lines missing"
  exit 1
fi
echo "flat $report: passed at $corners"
