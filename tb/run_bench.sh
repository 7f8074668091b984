#!/usr/bin/env bash
# usage: tb/run_bench.sh [RUN ...], where a run is its plusargs ("+test=mixed +seed=3")
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb/verilator}
period_ns=0.909
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
# the clock gate's model, and the tie cells' of the revision field
cells=(-v "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

# runs and sources from the design, with the SRAM models
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
rtl+=(rtl/models/*.sv)

# build
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  -Irtl --top-module kookaburra_tb -o bench --Mdir "$build/obj" -j 4 \
  -CFLAGS -O1 \
  "${rtl[@]}" "${cells[@]}" tb/kookaburra_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -5 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
}

# runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1
  code=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
  if [ $verdict = FAIL ]; then
    grep -m 3 -E 'MISMATCH|BENCH FAIL|%Error' "$log" | sed 's/^/    /' || true
  fi
done
printf 'all runs %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
