#!/usr/bin/env bash
# run.sh TABLE_SOURCE BUILD_DIR: the unit bench on one transaction table
set -euo pipefail
table="$1"
build="$2"
root="$(cd "$(dirname "$0")/../.." && pwd)"
mkdir -p "$build"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module tb_txn -Mdir "$build/obj" -o sim \
  "$root/rtl/cce_pkg.sv" "$root/models/fakeregfile_128x64.sv" "$root/rtl/cce_ram_2p_128x64.sv" \
  "$table" "$root/tests/txn_table/tb_txn.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# four seeds at two hold rates; every run must print PASS and no FAIL
status=0
for hold in 8 30; do
  for seed in 1 2; do
    log="$build/seed${seed}_hold$hold.log"
    "$build/obj/sim" +seed=$seed +hold=$hold +cycles=60000 > "$log" 2>&1 || true
    grep '^seed' "$log" || true
    if ! grep -q '^PASS errors 0$' "$log" || grep -q '^FAIL' "$log"; then
      grep -m 3 '^FAIL' "$log" || tail -n 3 "$log"
      status=1
    fi
  done
done
exit $status
