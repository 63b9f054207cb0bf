#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${SEED:-1}
out="${BUILD:-build}/rx_elastic"

cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

if ! verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ps/1ps \
    --top-module rx_elastic_tb -f tests/rx_elastic/files.f \
    --Mdir "$out" -o rx_elastic_tb > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

"$out/rx_elastic_tb" "+verilator+seed+$seed" > "$out/run.log" 2>&1
code=$?
grep -v '^- ' "$out/run.log"
status=0
if [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/run.log"; then
  echo "FAILED"
  status=1
fi

# Every register without an initial value starts random.
"$out/rx_elastic_tb" +verilator+rand+reset+2 "+verilator+seed+$((seed + 1))" > "$out/random_start.log" 2>&1
code=$?
if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$out/random_start.log"; then
  echo "random start: pass"
else
  echo "random start: FAILED, see $out/random_start.log"
  status=1
fi

exit $status
