#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${SEED:-1}
status=0

cd "$root" || exit 1

for depth in 6 8 12; do
  out="${BUILD:-build}/cdc_fifo/depth$depth"
  rm -rf "$out"
  mkdir -p "$out"

  if ! verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ps/1ps \
      -GDEPTH="$depth" --top-module cdc_fifo_tb -f tests/cdc_fifo/files.f \
      --Mdir "$out" -o cdc_fifo_tb > "$out/build.log" 2>&1; then
    echo "depth $depth: build failed, see $out/build.log"
    status=1
    continue
  fi

  "$out/cdc_fifo_tb" "+verilator+seed+$seed" > "$out/run.log" 2>&1
  code=$?
  grep -v '^- ' "$out/run.log"
  if [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/run.log"; then
    echo "depth $depth: FAILED"
    status=1
  fi

  # Every register without an initial value starts random.
  "$out/cdc_fifo_tb" +verilator+rand+reset+2 "+verilator+seed+$((seed + 1))" > "$out/random_start.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$out/random_start.log"; then
    echo "depth $depth, random start: pass"
  else
    echo "depth $depth, random start: FAILED, see $out/random_start.log"
    status=1
  fi
done

exit $status
