#!/bin/sh
# Revision 4's new bench cases on release 3.0's RTL and on this checkout's.
set -u

cd "$(dirname "$0")/.." || exit 2
build=${BUILD:-build}
cases=$(pwd)/$build/revision4_cases
logs=$cases/logs
results=$cases/results.txt
release_commit=451482f
mkdir -p "$logs"
: > "$results"

# RELEASE 3.0 COPY
# This checkout's benches and scripts with release 3.0's rtl/. A file list
# that names a file which release 3.0 does not have leaves it out, so that
# the bench builds on the old RTL and fails, if it fails, by its own checks.
release=$cases/release_3.0
rm -rf "$release"
mkdir -p "$release"
tar -c tests tb scripts | tar -x -C "$release" || exit 2
git archive "$release_commit" rtl | tar -x -C "$release" || exit 2
for list in "$release"/tests/*/*.f; do
  while read -r line; do
    case $line in
      rtl/*) [ -f "$release/$line" ] || continue ;;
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
    link_reset) echo "env SEEDS=1 sh tests/port_loopback/run.sh" ;;
    ring) echo "tb/run.sh ring" ;;
    held_frames) echo "tb/run.sh reset_link" ;;
    gaps) echo "sh tests/port_gap/run.sh" ;;
    rxq_hold) echo "env SEEDS=1 sh tests/port_rxq/run.sh" ;;
    fifo_reset) echo "sh tests/cdc_fifo/run.sh" ;;
  esac
}
case_fault() {
  case $1 in
    link_reset) echo "endless link reset after a false LR, a false IDLE or a core reset in LRR_RX" ;;
    ring) echo "CTRL reads 0 around a core reset; a port in link_rst_n stops every port write" ;;
    held_frames) echo "link_rst_n loses frames held for a port that cannot send" ;;
    gaps) echo "frames cut between ports 150 to 200 ppm apart at full load" ;;
    rxq_hold) echo "frames lost while rxq_ready is held low" ;;
    fifo_reset) echo "a reset of one side of a FIFO lets the other take an uncommitted word" ;;
  esac
}
names=${CASES:-"link_reset ring held_frames gaps rxq_hold fifo_reset"}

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
printf '%-12s %-11s %-11s %s\n' case "3.0 RTL" "rev 4 RTL" fault | tee -a "$results"
for name in $names; do
  command=$(case_command "$name")
  started=$(date +%s)
  (cd "$release" && BUILD=$cases/build_release_$name $command) > "$logs/$name.release.log" 2>&1
  release_verdict=$(verdict $? "$logs/$name.release.log")
  BUILD=$cases/build_revision_$name $command > "$logs/$name.revision.log" 2>&1
  revision_verdict=$(verdict $? "$logs/$name.revision.log")
  [ "$release_verdict" = FAIL ] || mismatches=$((mismatches + 1))
  [ "$revision_verdict" = PASS ] || mismatches=$((mismatches + 1))
  printf '%-12s %-11s %-11s %s (%s s)\n' "$name" "$release_verdict" "$revision_verdict" "$(case_fault "$name")" \
    "$(( $(date +%s) - started ))" | tee -a "$results"
done

echo "expected FAIL on release 3.0's RTL and PASS on this checkout's; $mismatches against the expectation" | tee -a "$results"
[ "$mismatches" -eq 0 ]
