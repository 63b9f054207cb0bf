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

# Release 2.1. Release 2.0's port with its views, beside the patched
# sources and their synthesis; then the port's metal-only ECO, its views,
# its proof and its sign-off, beside release 2.0's top with its hand-off
# LEFs, and the fault checks and the open case, which read release 2.0's
# port or the sources; then the top's files with the ECO'd port's GDS,
# beside the metal step's fault checks and picture; then the top's sign-off,
# which needs the port's report, beside the netlist simulations; then the
# measurements and the spare counts, which read both sign-off runs, beside
# the hand-off views and the abstract comparison; last the figures of the
# integration notes, which read all of these.
phase "gds-fcle_port abstract-fcle_port" "eco-source eco-synth-fcle_port"
phase "eco-metal-fcle_port eco-metal-abstract-fcle_port eco-equivalence-fcle_port signoff-eco-fcle_port" \
  "gds-zinnia_fcle eco-reference-lefs" "eco-cones-fault check-floorplan-fault lrr-fill-case"
phase "eco-unchanged-zinnia_fcle" "eco-metal-fault eco-metal-edit-fault eco-metal-picture-fcle_port"
phase "signoff-eco-zinnia_fcle" \
  "eco-scan-shift-fcle_port eco-scan-shift-zinnia_fcle eco-four-state-fcle_port eco-four-state-zinnia_fcle eco-rate-switch eco-rate-switch-sdf"
phase "eco-measure eco-hold-cells-fcle_port eco-hold-cells-zinnia_fcle eco-hold-cells-limit-fault" \
  "eco-handoff eco-abstract-compare eco-abstract-compare-fault" \
  "eco-spares-fcle_port eco-spares-zinnia_fcle eco-spare-picture-fcle_port eco-spare-picture-zinnia_fcle"
phase "eco-integration-figures eco-integration-figures-fault"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
