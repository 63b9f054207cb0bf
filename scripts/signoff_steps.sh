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

# The port to GDS with its views; then the port's sign-off beside the top's
# layout and the kit's fault checks, which read the port's synthesis and
# final DEF; then the top's sign-off, which needs the port's report, beside
# the netlist simulations; then the measurements, the hold cells and the
# spare counts, which read both sign-off runs, beside the hand-off views;
# last the figures of the integration notes, which read all of these.
# Revision 4 has outlines of its own, so the comparison of the abstracts
# with release 2.0's (make abstract-compare) is no longer a step.
phase "gds-fcle_port abstract-fcle_port"
phase "signoff-fcle_port" "gds-zinnia_fcle" \
  "eco-cones-fault eco-metal-fault eco-unchanged-fault check-floorplan-fault"
phase "signoff-zinnia_fcle" \
  "scan-shift-fcle_port scan-shift-zinnia_fcle four-state-fcle_port four-state-zinnia_fcle rate-switch rate-switch-sdf"
phase "measure hold-cells-fcle_port hold-cells-zinnia_fcle hold-cells-limit-fault" \
  "handoff" \
  "spares-fcle_port spares-zinnia_fcle spare-picture-fcle_port spare-picture-zinnia_fcle" \
  "spare-grid-fcle_port spare-grid-zinnia_fcle spare-grid-fault"
phase "integration-figures integration-figures-fault"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
