#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
src=${RTL_DIR:-$root/rtl}
out=${BENCH_DIR:-$root/build/top_rx/bench}
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --timescale 1ps/1ps \
  --top-module rx_pool_tb --Mdir "$out" -o rx_pool_tb \
  "$root/tb/models/fakeram_256x128.sv" \
  "$src/common/fcle_pkg.sv" \
  "$src/common/sram_256x128.sv" \
  "$src/top/pool_writer.sv" \
  "$src/top/pool_slots.sv" \
  "$src/top/axis_rx_out.sv" \
  "$src/top/rx_pool.sv" \
  "$root/tests/rx_pool/rx_pool_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

verilator --binary --timing --assert -j 4 --timescale 1ps/1ps \
  --top-module pool_writer_tb --Mdir "$out/writer" -o pool_writer_tb \
  "$src/common/fcle_pkg.sv" \
  "$src/top/pool_writer.sv" \
  "$root/tests/rx_pool/pool_writer_tb.sv" > "$out/writer_build.log" 2>&1 || {
  cat "$out/writer_build.log"
  exit 1
}

status=0
seeds=${*:-1 2 3}
for seed in $seeds; do
  "$out/rx_pool_tb" +seed="$seed" || status=1
  "$out/writer/pool_writer_tb" +seed="$seed" || status=1
done
exit $status
