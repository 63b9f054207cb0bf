#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${SEED:-1}
out="${BUILD:-build}/rx_elastic"
status=0

cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

# Resets of either side, then fill word deletion and repeats.
for bench in rx_elastic_tb rx_elastic_fill_tb; do
  case $bench in
    rx_elastic_tb) dir="$out" ;;
    *) dir="$out/fill" ;;
  esac
  mkdir -p "$dir"

  if ! verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ps/1ps \
      --top-module "$bench" -f tests/rx_elastic/files.f \
      --Mdir "$dir" -o "$bench" > "$dir/build.log" 2>&1; then
    echo "$bench: build failed, see $dir/build.log"
    status=1
    continue
  fi

  "$dir/$bench" "+verilator+seed+$seed" > "$dir/run.log" 2>&1
  code=$?
  grep -v '^- ' "$dir/run.log"
  if [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS$' "$dir/run.log"; then
    echo "$bench: FAILED"
    status=1
  fi

  # Every register without an initial value starts random.
  "$dir/$bench" +verilator+rand+reset+2 "+verilator+seed+$((seed + 1))" > "$dir/random_start.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$dir/random_start.log"; then
    echo "$bench, random start: pass"
  else
    echo "$bench, random start: FAILED, see $dir/random_start.log"
    status=1
  fi
done

exit $status
