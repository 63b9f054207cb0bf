#!/usr/bin/env bash
set -euo pipefail

step=$1
log=$2

case $step in
  synthesis)
    # SDC-002: a constraint line failed or named nothing. SDC-006 is only a
    # count of untimed ports and is judged by the layout's own check.
    pattern='^(ERROR|Warning: \[SDC-002\])'
    ;;
  layout)
    # The timer names each port, pin, instance, net, clock or library cell
    # that it did not find, and each exception left with an empty list.
    pattern='^\[(ERROR [A-Z]+-[0-9]+\]|WARNING STA-[0-9]+\] .*(not found|does nothing))'
    ;;
  *)
    echo "check_log: unknown step $step" >&2
    exit 2
    ;;
esac

if grep -E "$pattern" "$log" | grep -v -F -f tools/log_allowed.txt > "$log.faults"; then
  echo "check_log: $(wc -l < "$log.faults") faults in $log:" >&2
  head -20 "$log.faults" >&2
  exit 1
fi
rm -f "$log.faults"
