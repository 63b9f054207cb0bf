#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_tx/tx_buffer_tb}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --top-module tx_buffer_tb \
  -Mdir "$build" -o tx_buffer_tb \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/rtl/common/sram_256x128.sv" \
  "$root/rtl/top/axis_tx_in.sv" \
  "$root/rtl/top/tx_write_buffer.sv" \
  "$root/rtl/top/tx_reader.sv" \
  "$root/rtl/top/tx_buffer.sv" \
  "$here/tx_buffer_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
run() {
  echo "== $*"
  "$build/tx_buffer_tb" "$@" > "$build/run.log" 2>&1 || true
  grep -E "^(port|bursts|underruns|ERROR|BENCH)" "$build/run.log" | head -n 30
  grep -q "BENCH PASS" "$build/run.log" || status=1
}

run +seed=1 +cycles=100000
run +seed=2 +cycles=100000 +mixed
run +seed=3 +cycles=100000 +flush_interval=3000
run +seed=4 +cycles=100000 +stall_port=2 +flush_interval=8000
run +seed=5 +cycles=100000 +together
run +seed=7 +cycles=100000 +together +together_max=534
run +seed=8 +cycles=100000 +together +mixed

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
