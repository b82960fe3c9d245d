#!/usr/bin/env bash
# Sample bus register stages of a flow netlist

set -euo pipefail

usage() {
  echo "usage: $0 [--skip BIT | --wire BIT] foe_part|foe_top NETLIST [NETLIST...]" >&2
  echo "  The first netlist holds the level's module. --skip takes one register off a" >&2
  echo "  partition bit in a copy of it, --wire drives the bit's output from its input." >&2
  echo "  Either run passes only when the check fails on that bit and on no other." >&2
  exit 2
}

break_mode=""
break_bit=""
case ${1:-} in
  --skip) break_mode=skip ;;
  --wire) break_mode=wire ;;
esac
if [[ -n $break_mode ]]; then
  [[ $# -ge 2 && $2 =~ ^[0-9]+$ ]] || usage
  break_bit=$2
  shift 2
fi
[[ $# -ge 2 ]] || usage
level=$1
shift
netlists=()
for netlist in "$@"; do
  [[ -s $netlist ]] || { echo "sample stages: no netlist $netlist" >&2; exit 2; }
  netlists+=("$(realpath "$netlist")")
done

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_BUILD:-$root/build/scan}/stages-$level${break_mode:+-$break_mode}
rm -rf "$work"
mkdir -p "$work"
echo "sample stages: $level from ${netlists[*]}"

# Read pin directions from the cell models
"$root/scripts/cell_models.sh" "$work/models" "${netlists[@]}"
mapfile -t models < "$work/models/models.txt"

# Cut one bit's path short in a copy of the level's netlist
if [[ -n $break_mode ]]; then
  python3 "$root/scripts/sample_stages.py" break --mode "$break_mode" --bit "$break_bit" \
    --level "$level" --out "$work/broken.v" --models "${models[@]}" -- "${netlists[@]}"
  netlists[0]=$work/broken.v
fi

# Count the stages of every bit
set +e
python3 "$root/scripts/sample_stages.py" check --level "$level" --models "${models[@]}" \
  -- "${netlists[@]}" | tee "$work/stages.log"
status=${PIPESTATUS[0]}
set -e
[[ $status -le 1 ]] || { echo "sample stages: the check could not run" >&2; exit 2; }

# Pass a broken netlist only when the check fails on that bit alone
if [[ -n $break_mode ]]; then
  if [[ $status -eq 1 ]] && grep -q "^SAMPLE STAGES FAIL: 1 of" "$work/stages.log" \
      && grep -qE "^  smp_out\[$break_bit\]: " "$work/stages.log"; then
    echo "SAMPLE STAGES PASS: $level with smp_out[$break_bit] cut short ($break_mode) fails as it must"
    exit 0
  fi
  echo "SAMPLE STAGES FAIL: $level with smp_out[$break_bit] cut short ($break_mode) was not caught alone"
  exit 1
fi
exit $status
