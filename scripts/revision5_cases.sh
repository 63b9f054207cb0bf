#!/bin/sh
# Revision 5's new bench cases on revision 4's RTL and on this checkout's.
set -u

cd "$(dirname "$0")/.." || exit 2
build=${BUILD:-build}
cases=$(pwd)/$build/revision5_cases
logs=$cases/logs
results=$cases/results.txt
revision_commit=bad6408
mkdir -p "$logs"
: > "$results"

# REVISION 4 COPY
# This checkout's benches and scripts with revision 4's rtl/. A file list
# that names a file which revision 4 does not have leaves it out, so that
# the bench builds on the old RTL and fails, if it fails, by its own checks.
previous=$cases/revision_4
rm -rf "$previous"
mkdir -p "$previous"
tar -c tests tb scripts | tar -x -C "$previous" || exit 2
git archive "$revision_commit" rtl | tar -x -C "$previous" || exit 2
for list in "$previous"/tests/*/*.f; do
  while read -r line; do
    case $line in
      rtl/*) [ -f "$previous/$line" ] || continue ;;
    esac
    echo "$line"
  done < "$list" > "$list.new"
  mv "$list.new" "$list"
done

# CASES
# Name, the fault that the case covers, and the command, run in the tree's
# root. The port benches run fewer random seeds than in the unit step.
case_command() {
  case $1 in
    offline) echo "env CASE=offline sh tests/port_loopback/run.sh" ;;
    idle_cut) echo "env CASE=idle_cut sh tests/port_loopback/run.sh" ;;
    reset_link) echo "tb/run.sh reset_link" ;;
    short_frames) echo "tb/run.sh minframes" ;;
  esac
}
case_fault() {
  case $1 in
    offline) echo "a port taken offline in LR_TX waits for good with its peer in LR_RX" ;;
    idle_cut) echo "a core reset in the first IDLE cycle of LRR_RX, one IDLE word kept: both ports wait for good" ;;
    reset_link) echo "the top bench's port enabled again while its peer waits in LR_RX" ;;
    short_frames) echo "back-to-back short frames leave below line rate (the minframes run)" ;;
  esac
}
names=${CASES:-"offline idle_cut reset_link short_frames"}

# A verdict counts only where the bench built and ran to its own end. A
# build failure or a run without a verdict counts against either expectation.
verdict() {
  status=$1
  log=$2
  if grep -q -i 'build failed' "$log"; then
    echo "NO VERDICT"
  elif [ "$status" -eq 0 ]; then
    echo PASS
  elif grep -q -E 'BENCH FAIL|FAILED|runs failed|^ERROR' "$log"; then
    echo FAIL
  else
    echo "NO VERDICT"
  fi
}

mismatches=0
printf '%-12s %-11s %-11s %s\n' case "rev 4 RTL" "rev 5 RTL" fault | tee -a "$results"
for name in $names; do
  command=$(case_command "$name")
  started=$(date +%s)
  (cd "$previous" && BUILD=$cases/build_previous_$name $command) > "$logs/$name.previous.log" 2>&1
  previous_verdict=$(verdict $? "$logs/$name.previous.log")
  BUILD=$cases/build_revision_$name $command > "$logs/$name.revision.log" 2>&1
  revision_verdict=$(verdict $? "$logs/$name.revision.log")
  [ "$previous_verdict" = FAIL ] || mismatches=$((mismatches + 1))
  [ "$revision_verdict" = PASS ] || mismatches=$((mismatches + 1))
  printf '%-12s %-11s %-11s %s (%s s)\n' "$name" "$previous_verdict" "$revision_verdict" "$(case_fault "$name")" \
    "$(( $(date +%s) - started ))" | tee -a "$results"
done

echo "expected FAIL on revision 4's RTL and PASS on this checkout's; $mismatches against the expectation" | tee -a "$results"
[ "$mismatches" -eq 0 ]
