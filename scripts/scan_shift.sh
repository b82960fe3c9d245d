#!/usr/bin/env bash
# Scan shift simulation of a flow netlist

set -euo pipefail

usage() {
  echo "usage: $0 [--break CHAIN | --bypass CHAIN] foe_part|foe_top NETLIST [NETLIST...]" >&2
  echo "  The first netlist holds the level's module. --break ties one scan flop's SI" >&2
  echo "  low in a copy of it, --bypass drops one flop from the chain. Either run" >&2
  echo "  passes only when the check fails on that chain and on no other." >&2
  exit 2
}

break_mode=""
break_chain=""
case ${1:-} in
  --break) break_mode=tie ;;
  --bypass) break_mode=bypass ;;
esac
if [[ -n $break_mode ]]; then
  [[ $# -ge 2 && $2 =~ ^[0-9]+$ ]] || usage
  break_chain=$2
  shift 2
fi
[[ $# -ge 2 ]] || usage
level=$1
shift
netlists=()
for netlist in "$@"; do
  [[ -s $netlist ]] || { echo "scan shift: no netlist $netlist" >&2; exit 2; }
  netlists+=("$(realpath "$netlist")")
done

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${SCAN_THREADS:-4}
work=${SCAN_BUILD:-$root/build/scan}/$level${break_mode:+-$break_mode}
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "scan shift: $tool not found" >&2; exit 2; }
done
rm -rf "$work"
mkdir -p "$work"
echo "scan shift: $level from ${netlists[*]}"
echo "scan shift: work folder $work"

# Write models of the cells and macros
SECONDS=0
"$root/scripts/cell_models.sh" "$work/models" "${netlists[@]}"
mapfile -t models < "$work/models/models.txt"
echo "scan shift: models written in ${SECONDS} s"

# Break one chain in a copy of the level's netlist, after tracing the intact one
if [[ -n $break_mode ]]; then
  mkdir -p "$work/intact"
  python3 "$root/scripts/scan_chains.py" trace --level "$level" --models "${models[@]}" \
    --out "$work/intact" "${netlists[@]}" > "$work/intact/trace.log" \
    || { echo "scan shift: the intact netlist does not trace" >&2; exit 2; }
  python3 "$root/scripts/scan_chains.py" break --mode "$break_mode" --level "$level" \
    --chain "$break_chain" --models "${models[@]}" --out "$work/broken.v" "${netlists[@]}"
  netlists[0]=$work/broken.v
fi

# Trace the chains in the netlist
SECONDS=0
set +e
python3 "$root/scripts/scan_chains.py" trace --level "$level" --models "${models[@]}" \
  --out "$work" "${netlists[@]}" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
set -e
[[ $trace_status -le 1 ]] || { echo "scan shift: trace could not run" >&2; exit 2; }
echo "scan shift: traced in ${SECONDS} s"

# Judge a broken netlist by the intact chains' lengths, so that the
# simulation fails on its own evidence
if [[ -n $break_mode ]]; then
  cp "$work/intact/scan_chains.svh" "$work/scan_chains.svh"
fi

# Build the simulation. The shift runs in seconds, so the C++ is compiled
# without optimisation, which takes a fraction of the time.
SECONDS=0
echo "scan shift: building with Verilator, $threads jobs"
if ! timeout 3600 verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$work/obj" "+incdir+$work" \
    "$root/tb/scan_shift_tb.sv" "${models[@]}" "${netlists[@]}" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log" >&2
  echo "scan shift: Verilator build failed, see $work/build.log" >&2
  exit 2
fi
echo "scan shift: built in ${SECONDS} s"

# Shift from a random start
SECONDS=0
timeout 1800 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 \
  2>&1 | tee "$work/sim.log" || true
echo "scan shift: simulated in ${SECONDS} s"

# Judge the trace and the simulation together
if grep -q "^SCAN FAIL" "$work/sim.log"; then
  sim_status=1
elif grep -qx "SCAN PASS" "$work/sim.log"; then
  sim_status=0
else
  echo "scan shift: the simulation gave no verdict" >&2
  exit 2
fi
trace_verdict=$( ((trace_status)) && echo FAIL || echo PASS)
sim_verdict=$( ((sim_status)) && echo FAIL || echo PASS)

# Pass a broken netlist only when both the trace and the simulation fail on
# the broken chain alone
if [[ -n $break_mode ]]; then
  chain_pattern="^chain +$break_chain: .*"
  other_failures=$(grep -E "^chain +[0-9]+: .*(BROKEN|FAIL)" "$work/trace.log" "$work/sim.log" \
    | grep -vE "^[^:]*:chain +$break_chain: " || true)
  if [[ $trace_status -eq 1 && $sim_status -eq 1 && -z $other_failures ]] \
      && grep -qE "$chain_pattern(FAIL)$" "$work/sim.log" \
      && grep -q "^SCAN FAIL: 1 of" "$work/sim.log"; then
    echo "SCAN SHIFT PASS: $level with chain $break_chain broken ($break_mode) fails as it must" \
      "(trace $trace_verdict, simulation $sim_verdict)"
    exit 0
  fi
  echo "SCAN SHIFT FAIL: $level with chain $break_chain broken ($break_mode) was not caught alone" \
    "(trace $trace_verdict, simulation $sim_verdict)"
  [[ -z $other_failures ]] || echo "$other_failures"
  exit 1
fi

if [[ $trace_status -ne 0 || $sim_status -ne 0 ]]; then
  echo "SCAN SHIFT FAIL: $level (trace $trace_verdict, simulation $sim_verdict)"
  exit 1
fi
echo "SCAN SHIFT PASS: $level (trace $trace_verdict, simulation $sim_verdict)"
