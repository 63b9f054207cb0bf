#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD:-build}/port_loopback"
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16"}
status=0

cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    --top-module port_loopback_tb -f tests/port_loopback/files.f \
    --Mdir "$out" -o port_loopback_tb > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

"$out/port_loopback_tb" > "$out/run.log" 2>&1
code=$?
grep -v '^- ' "$out/run.log"
if [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/run.log"; then
  echo "FAILED"
  status=1
fi

# RANDOM START STATES
# Every register without an initial value starts random, so the resets alone
# must bring both ports up.
for seed in $seeds; do
  "$out/port_loopback_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$out/seed$seed.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$out/seed$seed.log"; then
    echo "random start, seed $seed: pass"
  else
    echo "random start, seed $seed: FAILED, see $out/seed$seed.log"
    status=1
  fi
done

exit $status
