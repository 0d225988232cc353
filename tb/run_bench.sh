#!/usr/bin/env bash
# usage: tb/run_bench.sh [test ...], by default every run of designs/xbar_top.json
# BENCH_PROBE=1 builds tests/top_gates_probe.sv beside the bench, which checks the top's gates from inside
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${BENCH_SCRATCH:-/var/cache/atyrau-xbar/scratch/bench}
jobs=$(( $(nproc) < 4 ? $(nproc) : 4 ))
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$scratch/models" "$scratch/logs"

# models: the queue macro without its access printout, and the functional model of each kit cell the rtl names
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$scratch/models/sram.v"
: > "$scratch/models/cells.v"
for cell in $(grep -oh "sky130_fd_sc_hd__[a-z0-9_]*" "$root"/rtl/*.sv | sort -u); do
  guard="\`ifndef $(echo "$cell" | tr '[:lower:]' '[:upper:]')_FUNCTIONAL_V"
  awk -v guard="$guard" -v cell="$cell" '$0 == guard{keep=1} keep && $0 ~ "^module "cell" "{body=1} body{print} body && /^endmodule/{exit}' \
    "$cells/sky130_fd_sc_hd.v" >> "$scratch/models/cells.v"
done
for primitive in $(grep -oh "sky130_fd_sc_hd__udp_[A-Za-z0-9_$]*" "$scratch/models/cells.v" | sort -u); do
  awk -v name="$primitive" 'index($0, "primitive "name" (") == 1{keep=1} keep{print} keep && /^endprimitive/{exit}' \
    "$cells/primitives.v" >> "$scratch/models/cells.v"
done

mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('$root/designs/xbar_top.json'))['files']))")
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('$root/designs/xbar_top.json'))['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$root/designs/xbar_top.json'))['bench']['plusargs']))")
# the queue macro's backdoor, which the sign-off configurations give as part of the macro's model
bench+=(tb/xbar_sram_backdoor.sv)
top=(--top-module xbar_tb)
obj=$scratch/obj
if [ "${BENCH_PROBE:-0}" = 1 ]; then
  bench+=(tests/top_gates_probe.sv)
  top=(-Wno-MULTITOP)
  obj=$scratch/obj_probe
fi

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j "$jobs" --output-groups "$jobs" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$obj" "${top[@]}" -o bench \
  "$scratch/models/sram.v" "$scratch/models/cells.v" "${rtl[@]}" "${bench[@]}" \
  > "$scratch/logs/build.log" 2>&1 || { tail -30 "$scratch/logs/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
fi

failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr ' ' ',' | tr -d '+')
  log="$scratch/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$obj/bench" +verilator+seed+1 $args +period_ns=12.121 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  # the macro model reports a write and a read of one address in one cycle, which the bench cannot see
  if grep -q "simultaneously" "$log"; then
    verdict="BENCH FAIL: the macro model saw a write and a read of one address in one cycle"
  fi
  if [ "${BENCH_PROBE:-0}" = 1 ] && ! grep -q "^GATE PROBE PASS" "$log"; then
    verdict="$verdict, $(grep -E "^GATE PROBE (PASS|FAIL)" "$log" || echo "no gate probe verdict")"
  fi
  [ "$verdict" = "BENCH PASS" ] || failed=1
  printf '%-32s %6.1f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  { grep -E "^(FIGURE|ERROR|GATE PROBE ERROR)" "$log" || true; } | head -12 | sed 's/^/    /'
done
printf 'all runs: %.1f s\n' "$total"
exit $failed
