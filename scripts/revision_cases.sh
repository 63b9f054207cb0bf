#!/bin/sh
set -u

cd "$(dirname "$0")/.." || exit 2
build=${BUILD:-build}
threads=${THREADS:-4}
make_command=${MAKE:-make}
cases=$build/revision_cases
logs=$cases/logs
results=$cases/results.txt
mkdir -p "$logs"
rm -rf "$cases/runs"
: > "$results"
script_start=$(date +%s)

# $1 is a label, the rest a command whose output goes to $logs/$1.log.
step() {
  label=$1
  shift
  started=$(date +%s)
  "$@" > "$logs/$label.log" 2>&1
  status=$?
  echo "build: $label, exit $status, $(( $(date +%s) - started )) s"
  return $status
}

# RELEASE 2.1 CHECKOUT
# A make call of the checkout must not inherit this one's settings, so it
# runs without MAKEFLAGS and with its own BUILD, which the environment
# would otherwise set.
release_commit=f9911d2
release=$cases/release_2.1
release_make() {
  env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL "$make_command" --no-print-directory -C "$release" \
    BUILD=build THREADS="$threads" "$@"
}

commit=$(git rev-parse "$release_commit^{commit}") || exit 2
if [ "$(cat "$release/.commit" 2>/dev/null)" != "$commit" ]; then
  rm -rf "$release"
  mkdir -p "$release"
  git archive "$commit" | tar -x -C "$release" || exit 2
  echo "$commit" > "$release/.commit"
fi

# RELEASE 2.1 RTL AND PORT NETLISTS
# The checkout's own targets: its patch on a copy of its rtl/ and tb/, the
# synthesis of the patched port, the port laid out as release 2.0's, and the
# metal-only ECO of that layout. A failed step leaves its files behind, so
# its columns are marked and never read. RELEASE_RTL and RELEASE_PORT (a
# folder with synth.v and final.v) stand in for the checkout's when given.
release_rtl=${RELEASE_RTL:-$release/build/eco/source/rtl}
release_port=${RELEASE_PORT:-$release/build/eco/fcle_port}
source_fault=
if [ -z "${RELEASE_RTL:-}" ] || [ -z "${RELEASE_PORT:-}" ]; then
  step release_source release_make eco-source ECO_PATCH=eco/link_reset.patch \
    || source_fault="the patched sources did not build, see $logs/release_source.log"
fi
release_rtl_fault=
[ -n "${RELEASE_RTL:-}" ] || release_rtl_fault=$source_fault
release_synth_fault=
release_routed_fault=
if [ -z "${RELEASE_PORT:-}" ]; then
  release_synth_fault=$source_fault
  if [ -z "$release_synth_fault" ]; then
    step release_synth release_make eco-synth-fcle_port ECO_PATCH=eco/link_reset.patch \
      || release_synth_fault="the patched port's synthesis failed, see $logs/release_synth.log"
  fi
  release_routed_fault=$release_synth_fault
  if [ -z "$release_routed_fault" ]; then
    step release_2.0_port release_make final-fcle_port \
      || release_routed_fault="release 2.0's port layout failed, see $logs/release_2.0_port.log"
  fi
  if [ -z "$release_routed_fault" ]; then
    step release_eco release_make eco-metal-fcle_port ECO_PATCH=eco/link_reset.patch \
      || release_routed_fault="the metal-only ECO failed, see $logs/release_eco.log"
  fi
fi

# REVISION 3 PORT NETLISTS
# This checkout's port, unless REVISION_PORT names a finished build of it.
revision_rtl=rtl
revision_port=${REVISION_PORT:-$build/fcle_port}
revision_port_fault=
if [ -z "${REVISION_PORT:-}" ]; then
  step revision_port "$make_command" --no-print-directory final-fcle_port BUILD="$build" THREADS="$threads" \
    || revision_port_fault="the port's layout failed, see $logs/revision_port.log"
fi

# COLUMNS
# Name, expected verdict, RTL folder and port netlist (none for RTL).
columns="release_rtl release_synth release_routed revision_rtl revision_synth revision_routed"
column_title() {
  case $1 in
    release_rtl) echo "2.1 RTL" ;;
    release_synth) echo "2.1 synth" ;;
    release_routed) echo "2.1 routed" ;;
    revision_rtl) echo "rev 3 RTL" ;;
    revision_synth) echo "rev 3 synth" ;;
    revision_routed) echo "rev 3 routed" ;;
  esac
}
column_expected() {
  case $1 in
    release_*) echo FAIL ;;
    *) echo PASS ;;
  esac
}
column_rtl() {
  case $1 in
    release_*) echo "$release_rtl" ;;
    *) echo "$revision_rtl" ;;
  esac
}
column_fault() {
  case $1 in
    release_rtl) echo "$release_rtl_fault" ;;
    release_synth) echo "$release_synth_fault" ;;
    release_routed) echo "$release_routed_fault" ;;
    revision_synth|revision_routed) echo "$revision_port_fault" ;;
  esac
}
column_netlist() {
  case $1 in
    release_synth) echo "$release_port/synth.v" ;;
    release_routed) echo "$release_port/final.v" ;;
    revision_synth) echo "$revision_port/synth.v" ;;
    revision_routed) echo "$revision_port/final.v" ;;
  esac
}

# FILE LISTS
# A bench's list with rtl/ taken from the column's folder. On a netlist the
# port's RTL and the clock cell models leave, since the kit's models give
# every cell.
write_files() {
  list=$1
  rtl=$2
  netlist=$3
  out=$4
  : > "$out.all"
  while read -r pattern; do
    case $pattern in
      "") continue ;;
      rtl/port/*|tb/models/asap7_clock_cells.sv) [ -z "$netlist" ] || continue ;;
    esac
    case $pattern in
      rtl/*) pattern=$rtl/${pattern#rtl/} ;;
    esac
    for file in $pattern; do
      if [ ! -f "$file" ]; then
        echo "no file $file"
        return 1
      fi
      echo "$file" >> "$out.all"
    done
  done < "$list"
  if [ -n "$netlist" ]; then
    if [ ! -f "$netlist" ]; then
      echo "no netlist $netlist"
      return 1
    fi
    echo "$netlist" >> "$out.all"
  fi
  awk '!seen[$0]++' "$out.all" > "$out"
  rm -f "$out.all"
}

# The top-level bench takes its local models as tb/run.sh does.
top_bench_list=$cases/top_bench.f
{
  for model in tb/models/*.sv; do
    echo "$model"
  done
  cat tb/bench.f
} > "$top_bench_list"

# RUNS
# Only a bench that runs to its own verdict counts. A run that can't be
# built, has no verdict or is stopped counts against the expectation.
run_case() {
  case_name=$1
  column=$2
  directory=$cases/runs/$case_name.$column
  mkdir -p "$directory"
  netlist=$(column_netlist "$column")
  case $case_name in
    port_loopback)
      list=tests/port_loopback/files.f
      top=port_loopback_tb
      arguments=
      ;;
    *)
      list=$top_bench_list
      top=zinnia_fcle_tb
      arguments="+test=$case_name +period_ns=0.888"
      ;;
  esac
  started=$(date +%s)
  verdict=
  reason=$(column_fault "$column")
  if [ -n "$reason" ]; then
    verdict="NO BUILD"
  elif ! reason=$(write_files "$list" "$(column_rtl "$column")" "$netlist" "$directory/files.f"); then
    verdict="NO BUILD"
  else
    "$make_command" --no-print-directory revision-case-run BUILD="$build" THREADS="$threads" CASE_DIR="$directory" \
      CASE_TOP="$top" CASE_ARGUMENTS="$arguments" CASE_NETLIST="$netlist" > "$directory/make.log" 2>&1
    log=$directory/sim.log
    status=$(cat "$directory/status" 2>/dev/null || echo none)
    if [ "$status" = 124 ]; then
      verdict=TIMEOUT
      reason="stopped after ${CASE_TIMEOUT:-1800} s"
    elif [ "$status" = none ]; then
      verdict="NO RUN"
      reason=$(tail -n 1 "$directory/make.log")
    elif [ "$status" = 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -e 'BENCH FAIL' -e '^ERROR' "$log"; then
      verdict=PASS
      reason=
    elif grep -q 'BENCH FAIL' "$log"; then
      verdict=FAIL
      reason=$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' "$log")
    else
      verdict="NO VERDICT"
      reason="exit $status, $(grep -m 1 -i 'error' "$log" || tail -n 1 "$log")"
    fi
  fi
  seconds=$(( $(date +%s) - started ))
  reason=$(printf '%s' "$reason" | tr '|' '/')
  expected=$(column_expected "$column")
  if [ "$verdict" = "$expected" ]; then
    mark=ok
  else
    mark=MISS
  fi
  printf '%s|%s|%s|%s|%s|%s|%s\n' "$case_name" "$column" "$verdict" "$mark" "$seconds" "$reason" \
    "$(column_title "$column")" >> "$results"
  echo "run: $case_name on $(column_title "$column"): $verdict ($mark, $seconds s)"
}

for case_name in credit reset_core reset_rx; do
  for column in $columns; do
    run_case "$case_name" "$column"
  done
done

# The loopback bench sets the port's CDC_DEPTH and reads signals inside it,
# neither of which a flat netlist allows, so it runs in RTL alone.
run_case port_loopback release_rtl
run_case port_loopback revision_rtl

# TABLE
# $1 is the field of results.txt that fills the grid, $2 its title.
print_grid() {
  echo "$2"
  printf '%-14s' case
  for column in $columns; do
    printf '%-14s' "$(column_title "$column")"
  done
  echo
  for case_name in credit reset_core reset_rx port_loopback; do
    printf '%-14s' "$case_name"
    for column in $columns; do
      cell=$(awk -F '|' -v name="$case_name" -v column="$column" -v field="$1" \
        '$1 == name && $2 == column { print $field ($4 == "MISS" && field == 3 ? " *" : "") }' "$results")
      printf '%-14s' "${cell:--}"
    done
    echo
  done
}

checkout=$(git rev-parse --short HEAD)
[ -z "$(git status --porcelain --untracked-files=no)" ] || checkout="$checkout with local changes"
misses=$(grep -c '|MISS|' "$results")
runs=$(wc -l < "$results")
table=$cases/table.txt
{
  echo "Revision cases: bench of $checkout, release 2.1 from $release_commit with eco/link_reset.patch"
  echo
  for column in $columns; do
    printf '%-13s expects %s: RTL %s%s\n' "$(column_title "$column")" "$(column_expected "$column")" \
      "$(column_rtl "$column")" "$( [ -z "$(column_netlist "$column")" ] || echo ", port $(column_netlist "$column")")"
  done
  echo
  print_grid 3 "Verdicts (* against the expectation)"
  echo
  print_grid 5 "Seconds of each run"
  echo
  echo "The loopback bench runs in RTL alone (-). It sets the port's CDC_DEPTH to 8 and reads signals inside"
  echo "the port, and the netlists are flat and synthesized at the default depth of 12."
  echo
  echo "First error line of each run that did not pass:"
  awk -F '|' '$3 != "PASS" { printf "  %s, %s: %s\n", $1, $7, $6; found = 1 } END { if (!found) print "  none" }' "$results"
  echo
  echo "Runs against the expectation:"
  awk -F '|' '$4 == "MISS" { printf "  %s, %s: %s\n", $1, $7, $3; found = 1 } END { if (!found) print "  none" }' "$results"
  echo
  echo "$((runs - misses)) of $runs runs as expected, $misses against it; $(( $(date +%s) - script_start )) s in all"
} > "$table"
cat "$table"
[ "$misses" -eq 0 ]
