#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD:-build}/port_loopback"
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16"}
only=${CASE:-}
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

# One case alone: CASE=offline or CASE=idle_cut
if [ -n "$only" ]; then
  log="$out/$only.log"
  "$out/port_loopback_tb" "+case=$only" > "$log" 2>&1
  code=$?
  grep -E '^idle cut' "$log"
  grep '^ERROR' "$log" | head -4
  if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
    echo "link reset case $only: pass"
    exit 0
  fi
  echo "link reset case $only: FAILED, see $log"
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

# HELD FLUSH
# One port's flush held for up to 40,000 cycles in a link reset, at offsets of
# 150 to 200 ppm either way and from random start states.
for setting in "200 1" "150 2" "-175 3" "-200 4"; do
  ppm=${setting% *}
  seed=${setting#* }
  log="$out/held_flush_$seed.log"
  "$out/port_loopback_tb" +case=held_flush "+ppm=$ppm" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1
  code=$?
  grep '^held flush' "$log"
  if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
    echo "held flush at $ppm ppm, seed $seed: pass"
  else
    grep '^ERROR' "$log" | head -4
    echo "held flush at $ppm ppm, seed $seed: FAILED, see $log"
    status=1
  fi
done

# LINK RESET HANGS
# A port taken offline in LR_TX and enabled again, and core resets that leave
# one cycle of IDLE after a held flush. Each must end in ACTIVE at both ports.
for hang in offline idle_cut; do
  log="$out/$hang.log"
  "$out/port_loopback_tb" "+case=$hang" > "$log" 2>&1
  code=$?
  grep -E '^idle cut' "$log"
  if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
    echo "link reset case $hang: pass"
  else
    grep '^ERROR' "$log" | head -4
    echo "link reset case $hang: FAILED, see $log"
    status=1
  fi
done

exit $status
