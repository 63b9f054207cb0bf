#!/bin/sh
# The sign-off run in phases. Each argument of a phase is a lane: steps
# that run in turn, beside the phase's other lanes. A phase starts when the
# one before it has ended, and every step runs after a failure of another.
# The run ends on the count of all steps.
set -u

cd "$(dirname "$0")/.." || exit 2
logs=${STEP_LOGS:-build/signoff-steps}
mkdir -p "$logs"
rm -f "$logs"/lane.*.txt

passed=0
failed=0
lane_number=0

phase() {
  first=$((lane_number + 1))
  pids=""
  for lane in "$@"; do
    lane_number=$((lane_number + 1))
    # shellcheck disable=SC2086
    STEP_LOGS=$logs sh scripts/ci_steps.sh $lane > "$logs/lane.$lane_number.txt" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid"
  done
  number=$first
  while [ "$number" -le "$lane_number" ]; do
    lane_log="$logs/lane.$number.txt"
    grep -v -E '^[0-9]+ passed, [0-9]+ failed$|^failed steps:' "$lane_log"
    count=$(tail -1 "$lane_log")
    case "$count" in
      *" passed, "*" failed")
        passed=$((passed + ${count%% passed*}))
        rest=${count#* passed, }
        failed=$((failed + ${rest%% failed}))
        ;;
      *)
        echo "FAIL  lane $number ended without its count"
        failed=$((failed + 1))
        ;;
    esac
    number=$((number + 1))
  done
}

# Release 1.1's port with its views, beside the patched sources and the
# port's new synthesis; then release 1.1's top, beside the port's ECO and
# the top's new synthesis; then the port's sign-off beside the top's ECO;
# then the top's sign-off, which needs the port's report, beside the netlist
# simulations and the proofs; then the measurements, which read both
# sign-off runs, beside the hand-off views.
phase "final-fcle_port abstract-fcle_port" "eco-synth-fcle_port"
phase "final-zinnia_fcle" "eco-fcle_port eco-abstract-fcle_port" "eco-synth-zinnia_fcle eco-cones-fault"
phase "signoff-eco-fcle_port" "eco-zinnia_fcle"
phase "signoff-eco-zinnia_fcle" \
  "eco-scan-shift-fcle_port eco-scan-shift-zinnia_fcle eco-four-state-fcle_port eco-four-state-zinnia_fcle eco-rate-switch eco-rate-switch-sdf" \
  "eco-equivalence-fcle_port eco-equivalence-zinnia_fcle eco-case-frozen"
phase "eco-measure eco-hold-cells-fcle_port eco-hold-cells-zinnia_fcle" "eco-handoff"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
