#!/usr/bin/env bash
# Simulation models for flow netlists

set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 OUT_DIR NETLIST [NETLIST...]" >&2
  exit 2
fi
out=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for tool in yosys python3; do
  command -v $tool > /dev/null || { echo "cell models: $tool not found" >&2; exit 2; }
done
mkdir -p "$out"

# Find the flavours that the netlists use
flavours=$(grep -ohE '^ *[A-Za-z0-9]+_ASAP7_75t_(SRAM|SL|L|R) ' "$@" \
  | sed -E 's/.*_75t_([A-Z]+) /\1/' | sort -u)
[[ -n $flavours ]] || { echo "cell models: no kit cells in the netlists" >&2; exit 2; }

# Read each flavour's Liberty as functions, not as black boxes
libraries=()
for flavour in $flavours; do
  case $flavour in
    L) vt=LVT ;; SL) vt=SLVT ;; R) vt=RVT ;; SRAM) vt=SRAM ;;
  esac
  for group in SIMPLE AO OA INVBUF SEQ; do
    library=$(ls "$kit"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [[ -n $library ]] || { echo "cell models: no $group $vt Liberty in $kit" >&2; exit 2; }
    libraries+=("$library")
  done
done
commands=""
for library in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" > /dev/null

# Add the project's clock gate and macro models, which Liberty cannot give
models=("$out/cells.v" "$root/sim/ICGx2_ASAP7_75t_L.sv" "$root/sim/fakeregfile_128x64.sv"
  "$root/sim/fakeram7_64x256.sv")
duplicates=$(grep -ohE '^\s*module\s+\w+' "${models[@]}" | awk '{print $2}' | sort | uniq -d)
[[ -z $duplicates ]] || { echo "cell models: defined twice: $duplicates" >&2; exit 2; }

# Stub the physical-only cells, and fail on any other cell without a model
python3 "$root/scripts/scan_chains.py" stubs --models "${models[@]}" --out "$out/stubs.v" "$@"
models+=("$out/stubs.v")
printf '%s\n' "${models[@]}" > "$out/models.txt"
echo "cell models: $(grep -c '^module' "$out/cells.v") from $(echo $flavours) Liberty"
