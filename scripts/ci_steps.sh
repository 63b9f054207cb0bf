#!/bin/sh
# Runs each CI step in turn, keeps going after a failure, and ends on a count.
set -u

cd "$(dirname "$0")/.." || exit 2
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs"

passed=0
failed=0
failed_steps=""

for step in "$@"; do
  log="$logs/$step.log"
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
    echo "FAIL  $step ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
done

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
