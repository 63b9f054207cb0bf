#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD:-build}/port_rxq"
seeds=${SEEDS:-"1 2 3 4 5 6"}
depths=${DEPTHS:-"8 12"}
status=0

cd "$root" || exit 1
rm -rf "$out"

# PORT WITH ITS PARTNER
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

# CRC CHECKER ALONE
# Credit 5 is the most that the checker's record of frames serves.
model="$out/crc_check"
mkdir -p "$model"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    --top-module crc_check_tb -f tests/port_rxq/crc_check.f \
    --Mdir "$model" -o crc_check_tb > "$model/build.log" 2>&1; then
  echo "CRC checker: build failed, see $model/build.log"
  exit 1
fi

for credit in 3 5; do
  for seed in $seeds; do
    log="$model/credit${credit}_seed$seed.log"
    "$model/crc_check_tb" "+credit=$credit" "+verilator+seed+$seed" > "$log" 2>&1
    code=$?
    if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
      echo "CRC checker, seed $seed: pass ($(grep '^credit ' "$log"))"
    else
      echo "CRC checker, credit $credit, seed $seed: FAILED, see $log"
      grep -m 5 '^ERROR\|^BENCH FAIL' "$log"
      status=1
    fi
  done
done

exit $status
