#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD:-build}/port_rxq"
seeds=${SEEDS:-"1 2 3 4 5 6"}
depths=${DEPTHS:-"8 12"}
status=0

cd "$root" || exit 1
rm -rf "$out"

for depth in $depths; do
  model="$out/depth$depth"
  mkdir -p "$model"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
      --top-module port_rxq_tb -GCDC_DEPTH="$depth" -f tests/port_rxq/files.f \
      --Mdir "$model" -o port_rxq_tb > "$model/build.log" 2>&1; then
    echo "depth $depth: build failed, see $model/build.log"
    status=1
    continue
  fi

  for seed in $seeds; do
    log="$model/seed$seed.log"
    "$model/port_rxq_tb" "+verilator+seed+$seed" > "$log" 2>&1
    code=$?
    if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
      echo "depth $depth, seed $seed: pass ($(grep '^depth ' "$log"))"
    else
      echo "depth $depth, seed $seed: FAILED, see $log"
      grep -m 5 '^ERROR\|^BENCH FAIL' "$log"
      status=1
    fi
  done
done

exit $status
