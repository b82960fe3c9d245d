#!/bin/bash
# Run r20's trial on a copy of a routed final top: global route from its
# 4_cts.odb with the hold repair on a lower estimate (hold_trial_grt.tcl),
# detailed route, extraction as the post-route ECO does it, the hold probe
# and the slew check on it. Usage: scripts/hold_trial.sh TRIAL_BUILD, where
# TRIAL_BUILD/results/asap7/foe_top/final holds 4_cts.odb, 4_cts.sdc and
# clock_period.txt, and TRIAL_BUILD/results/asap7/foe_part/final the routed
# partition's results. Writes nothing outside TRIAL_BUILD and its logs.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: scripts/hold_trial.sh TRIAL_BUILD}
test -f "$build/results/asap7/foe_top/final/4_cts.odb" || { echo "hold trial: no 4_cts.odb under $build"; exit 2; }
cd "$root"
scripts=$root/flow/scripts
orfs() { make --no-print-directory BUILD="$build" REV=final "$@"; }
orfs CORES_top=8 --eval "trial-grt: ; \$(call orfs,top) POST_GLOBAL_ROUTE_TCL=$scripts/hold_trial_grt.tcl do-5_1_grt" trial-grt
orfs CORES_top=14 --eval 'trial-route: ; $(call orfs,top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc' trial-route
export TRIAL_SPEF=$build/trial_route.spef
orfs CORES_top=8 --eval "trial-extract: ; \$(call orfs,top) run RUN_SCRIPT=$scripts/hold_trial_extract.tcl RUN_LOG_NAME_STEM=trial_extract" trial-extract
test -s "$TRIAL_SPEF" || { echo "hold trial: no SPEF written"; exit 1; }
HOLD_PROBE_MODE=routed HOLD_PROBE_OUT=$build/probe_routed.txt HOLD_PROBE_SPEF=$TRIAL_SPEF \
  HOLD_PROBE_REPORT='u_tap_input/beat_data_q[406]$_DFF_P_/D' orfs CORES_top=8 hold-probe-top
orfs CORES_top=8 --eval "trial-slew: ; \$(call orfs,top) run RUN_SCRIPT=$scripts/hold_trial_slew.tcl RUN_LOG_NAME_STEM=trial_slew" trial-slew
