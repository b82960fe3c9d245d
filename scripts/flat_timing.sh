#!/usr/bin/env bash
# Flat timing at every corner and mode
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
: "${TOP_RESULTS:?set TOP_RESULTS to the top's results folder}"
: "${PART_RESULTS:?set PART_RESULTS to the partition's results folder}"
export TOP_RESULTS PART_RESULTS
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_OUT=${FLAT_OUT:-$root/build/flat_timing}
corners=${CORNERS:-slow fast typical}
modes=${MODES:-func shift}
jobs=${JOBS:-2}
threads=${THREADS:-2}

command -v sta >/dev/null || { echo "flat_timing: FAIL: no sta on the path"; exit 1; }
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT/summary.csv" "$FLAT_OUT/summary.txt" "$FLAT_OUT/clock.csv"

# Start one session for each mode and corner, at most $jobs at once
for mode in $modes; do
  for corner in $corners; do
    run=$FLAT_OUT/${mode}_$corner
    rm -rf "$run" "$run.log" "$run.rc"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    echo "flat_timing: starting $mode $corner"
    (
      start=$(date +%s)
      FLAT_MODE=$mode FLAT_CORNER=$corner timeout 3600 \
        sta -no_splash -threads "$threads" -exit "$root/flow/scripts/flat_timing.tcl" > "$run.log" 2>&1
      rc=$?
      echo "$rc $(( $(date +%s) - start ))" > "$run.rc"
      echo "flat_timing: $mode $corner finished, exit $rc after $(( $(date +%s) - start )) s"
    ) &
  done
done
wait

# Gather the figures
status=0
header=""
for mode in $modes; do
  for corner in $corners; do
    run=$FLAT_OUT/${mode}_$corner
    read -r rc seconds < "$run.rc" 2>/dev/null || { rc=missing; seconds=0; }
    if [ ! -f "$run/summary.csv" ]; then
      echo "flat_timing: $mode $corner wrote no figures (exit $rc), see $run.log"
      grep -h "FAIL\|Error" "$run.log" | head -5
      status=1
      continue
    fi
    [ -n "$header" ] || { header=$(head -1 "$run/summary.csv"); echo "$header,seconds,result" > "$FLAT_OUT/summary.csv"; }
    result=pass
    if [ "$rc" != 0 ]; then
      result=fail
      status=1
    fi
    echo "$(tail -1 "$run/summary.csv"),$seconds,$result" >> "$FLAT_OUT/summary.csv"
    grep -h "FAIL" "$run.log"
  done
done

# Gather the clock arrivals
rm -f "$FLAT_OUT/clock.csv"
for mode in $modes; do
  for corner in $corners; do
    clock=$FLAT_OUT/${mode}_$corner/clock.csv
    [ -f "$clock" ] || continue
    [ -f "$FLAT_OUT/clock.csv" ] || head -1 "$clock" > "$FLAT_OUT/clock.csv"
    tail -n +2 "$clock" >> "$FLAT_OUT/clock.csv"
  done
done

# Print the tables
if [ -f "$FLAT_OUT/summary.csv" ]; then
  column -t -s, "$FLAT_OUT/summary.csv" | tee "$FLAT_OUT/summary.txt"
fi
if [ -f "$FLAT_OUT/clock.csv" ]; then
  echo
  column -t -s, "$FLAT_OUT/clock.csv" | tee -a "$FLAT_OUT/summary.txt"
fi
if [ "$status" -ne 0 ]; then
  echo "flat_timing: FAIL"
else
  echo "flat_timing: PASS"
fi
exit "$status"
