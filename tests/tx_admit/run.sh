#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD:-build}/tx_admit"
seed=${SEED:-1}
status=0

cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

if ! verilator --binary --timing --sched-zero-delay --assert -j 4 --timescale 1ns/1ps \
    --top-module tx_admit_tb -f tests/tx_admit/files.f \
    --Mdir "$out" -o tx_admit_tb > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# Random link and core resets and link drops at both line rates, with one, three and 255 credits.
for rate in 64GFC 32GFC; do
  for login in 1 3 255; do
    name="${rate}_login$login"
    option=""
    [ "$rate" = 32GFC ] && option="+gfc32"
    "$out/tx_admit_tb" $option "+login=$login" "+verilator+seed+$seed" > "$out/$name.log" 2>&1
    code=$?
    if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$out/$name.log"; then
      result=pass
    else
      result=FAILED
      status=1
    fi
    echo "$rate, login $login: $result"
    grep -E '^(NOTE [0-9]|NOTE at most|ERROR)' "$out/$name.log" | head -5 | sed 's/^/  /'
  done
done

exit $status
