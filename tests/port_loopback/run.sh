#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD:-build}/port_loopback"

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
  exit 1
fi
