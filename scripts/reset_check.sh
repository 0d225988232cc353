#!/usr/bin/env bash
# usage: scripts/reset_check.sh DIR [PATCH], the patch applied to a copy of the rtl
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
change=${2:-}
pdk=${PDK_ROOT:-/opt/pdk}
kit=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
limit=${RESET_CHECK_SECONDS:-600}

for tool in iverilog vvp python3 patch timeout; do
  command -v $tool > /dev/null || { echo "reset check: $tool is not installed" >&2; exit 1; }
done
for file in "$kit/sky130_fd_sc_hd.v" "$kit/primitives.v" "$sram" "$root/tests/reset_check_tb.sv" ${change:+"$change"}; do
  [ -s "$file" ] || { echo "reset check: $file is missing" >&2; exit 1; }
done
rm -rf "$out/source"
mkdir -p "$out/source"

# a copy of the design's files, and the change if one is given
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/xbar_top.json")
[ ${#files[@]} -gt 0 ] || { echo "reset check: designs/xbar_top.json lists no files" >&2; exit 1; }
for file in "${files[@]}"; do
  mkdir -p "$out/source/$(dirname "$file")"
  cp "$root/$file" "$out/source/$file"
done
if [ -n "$change" ]; then
  patch -p1 -d "$out/source" < "$change" > "$out/patch.log" || { cat "$out/patch.log"; echo "reset check: $change does not apply" >&2; exit 1; }
fi

# Icarus cannot take a second select after a variable index into a packed
# array. These three lines get an equal form that it reads.
rewrite() {
  local file=$out/source/$1
  if grep -qF -- "$2" "$file"; then
    python3 -c "import sys; path, old, new = sys.argv[1:]; text = open(path).read(); open(path, 'w').write(text.replace(old, new))" "$file" "$2" "$3"
    echo "rewritten for Icarus: $1: $2"
  fi
}
rewrite rtl/xbar_scheduler.sv "~credit[j][CREDIT_W-1]" "~1'(credit[j] >> (CREDIT_W-1))"
rewrite rtl/xbar_scheduler.sv "read_pointer[j][VOQ_PTR_W-1:0]" "VOQ_PTR_W'(read_pointer[j])"
rewrite rtl/xbar_top.sv "fault_col[s][i] = fault_map_q[4*i+s];" "fault_col[s] = {fault_map_q[12+s], fault_map_q[8+s], fault_map_q[4+s], fault_map_q[s]};"

# The macro model without its access printout, and with its memory declared
# before the printout names it, which Icarus needs.
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
  -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$sram" > "$out/sram.v"
if [ "$(grep -c -e 'VERBOSE = 0 ;' -e '^reg \[DATA_WIDTH-1:0\] mem ' "$out/sram.v")" != 2 ]; then
  echo "reset check: the macro model $sram is not the one this script edits" >&2
  exit 1
fi

sources=()
for file in "${files[@]}"; do
  sources+=("$out/source/$file")
done
iverilog -g2012 -o "$out/sim.vvp" -s reset_check_tb -DFUNCTIONAL -DUNIT_DELAY= \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$out/sram.v" "${sources[@]}" "$root/tests/reset_check_tb.sv" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$out/compile.log" | tail -20; echo "reset check: the rtl does not compile in Icarus" >&2; exit 1; }

status=0
timeout "$limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -v "finish called" "$out/sim.log" | tail -25
if [ $status -ne 0 ]; then
  echo "reset check: the simulation stopped with status $status (124 is the time-out of $limit s)" >&2
  exit 1
fi
verdict=$(grep "^RESET CHECK" "$out/sim.log" || true)
[ -n "$verdict" ] || { echo "reset check: the simulation gave no verdict" >&2; exit 1; }
[ "$verdict" = "RESET CHECK PASS" ]
