#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD:-build}/port_gap"
status=0

cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    --top-module port_gap_tb -f tests/port_gap/files.f \
    --Mdir "$out" -o port_gap_tb > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# Two ports of this design, with the lines in step and one word late, then the
# tight peer in the place of port 0, each at both line rates and both signs of
# the offset.
for case in "two 150 0 0" "two 200 0 0" "two -200 0 0" "two 200 1 0" "two -200 1 0" \
    "two 150 0 1" "two 200 0 1" "two -200 0 1" "two 200 1 1" "two -200 1 1" \
    "peer 200 0 0" "peer -200 0 0" "peer 200 1 0" "peer -200 1 0"; do
  set -- $case
  peer=0
  [ "$1" = peer ] && peer=1
  speed=64GFC
  [ "$3" = 1 ] && speed=32GFC
  name="$1_$2_$speed"
  [ "$4" = 1 ] && name="${name}_late"
  "$out/port_gap_tb" "+ppm=$2" "+speed=$3" "+peer=$peer" "+shift=$4" > "$out/$name.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$out/$name.log"; then
    result=pass
  else
    result=FAILED
    status=1
  fi
  late=""
  [ "$4" = 1 ] && late=", lines one word late"
  sender="two ports"
  [ "$1" = peer ] && sender="peer"
  echo "$sender, $2 ppm, $speed$late: $result"
  grep -E '^(line [01]:|port 0 store|frames received)' "$out/$name.log" | sed 's/^/  /'
done

exit $status
