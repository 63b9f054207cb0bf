#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_tx/ring_tb}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --top-module ring_tb \
  -Mdir "$build" -o ring_tb \
  "$root/rtl/common/fcle_pkg.sv" \
  "$root/rtl/common/sync_bit.sv" \
  "$root/rtl/top/ring_status_send.sv" \
  "$root/rtl/top/ring_port_access.sv" \
  "$root/rtl/top/reg_bridge.sv" \
  "$root/rtl/top/ring_node.sv" \
  "$here/ring_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in 1 2 3; do
  echo "== seed $seed"
  "$build/ring_tb" +seed=$seed > "$build/run.log" 2>&1 || true
  grep -E "^(ERROR|checks|BENCH)" "$build/run.log" | head -n 30
  grep -q "BENCH PASS" "$build/run.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
