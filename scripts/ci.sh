#!/usr/bin/env bash
# Datong-FOE CI checks

set -uo pipefail

cores=${NUM_CORES:-4}
mutant_cores=${MUTANT_CORES:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one check with its output in a log, and count it
check() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    tail -n 2 "$log" | sed 's/^/    /'
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$log" | sed 's/^/    /'
    echo "ci: $name FAILED in $((SECONDS - start)) s, log in $log"
  fi
}

# Sources, bench and coverage of each level and revision
for level in foe_part foe_top; do
  for variant in base final; do
    check "signoff-$level-$variant" signoff run "signoff/$level.toml" -D "variant=$variant" \
      --only lock,design,bench,coverage -j "$cores" --out "$out/signoff/$level-$variant"
  done
done

# Mutants of the whole RTL against the top's testbench
for variant in base final; do
  check "mutants-foe_top-$variant" signoff run signoff/foe_top.toml -D "variant=$variant" \
    --only mutants -j "$mutant_cores" --out "$out/signoff/foe_top-$variant.mutants"
done

# Partition through global placement, with the flow's own checks
check flow make --no-print-directory ci-flow NUM_CORES="$cores"

# Constraints of each level before routing
check early-foe_part signoff run signoff/foe_part.toml --early build/flow/results/asap7/foe_part/base/3_3_place_gp.odb \
  -j "$cores" --out "$out/signoff/foe_part-base.early"
check synth-foe_top make --no-print-directory synth-top REV=base NUM_CORES="$cores"
check early-foe_top signoff run signoff/foe_top.toml --early build/flow/results/asap7/foe_top/base/1_2_yosys.v \
  -j "$cores" --out "$out/signoff/foe_top-base.early"

# Four-state reset simulation of each revision
for variant in base final; do
  check "fourstate-$variant" bash scripts/fourstate.sh "$variant"
done

if [ $failed -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
