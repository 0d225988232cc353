#!/usr/bin/env bash
# usage: scripts/scan_flush.sh -t TOP -o DIR [-c CLOCK]... [-k CHAIN=CLOCK]... [-h PORT=VALUE]... NETLIST...
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
pdk=${PDK_ROOT:-/opt/pdk}
kit=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
limit=${SCAN_FLUSH_SECONDS:-1200}

top=
out=
options=()
while getopts "t:o:c:k:h:" flag; do
  case $flag in
    t) top=$OPTARG ;;
    o) out=$OPTARG ;;
    c) options+=(--clock "$OPTARG") ;;
    k) options+=(--chain-clock "$OPTARG") ;;
    h) options+=(--hold "$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ -z "$top" ] || [ -z "$out" ] || [ $# -eq 0 ]; then
  echo "scan flush: usage: $0 -t TOP -o DIR [-c CLOCK]... [-k CHAIN=CLOCK]... [-h PORT=VALUE]... NETLIST..." >&2
  exit 2
fi
for file in "$@" "$kit/sky130_fd_sc_hd.v" "$kit/primitives.v" "$sram"; do
  [ -s "$file" ] || { echo "scan flush: $file is missing" >&2; exit 1; }
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "scan flush: $tool is not installed" >&2; exit 1; }
done
netlists=()
for file in "$@"; do
  netlists+=(--netlist "$file")
done
mkdir -p "$out"
rm -f "$out"/{sram.v,netlist.v,chains.json,pattern.mem,dut.svh,settings.svh,sim.vvp,compile.log,sim.log}

# The macro model without its access printout, and with its memory declared
# before the printout names it, which Icarus needs.
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
  -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$sram" > "$out/sram.v"
if [ "$(grep -c -e 'VERBOSE = 0 ;' -e '^reg \[DATA_WIDTH-1:0\] mem ' "$out/sram.v")" != 2 ]; then
  echo "scan flush: the macro model $sram is not the one this script edits" >&2
  exit 1
fi

# trace the chains, then write the netlist without supplies, the pattern and the instance
python3 "$root/scripts/scan_chains.py" prepare --top "$top" --out "$out" "${netlists[@]}" \
  --model "$kit/sky130_fd_sc_hd.v" --model "$out/sram.v" \
  --hold scan_en=1 --hold scan_mode=1 "${options[@]}"

# Flops and latches get 1 ns from clock to output and every other cell none,
# so a clock tree of any depth shifts without a race.
start=$(date +%s)
iverilog -g2012 -o "$out/sim.vvp" -s scan_flush_tb -I "$out" -DFUNCTIONAL '-DUNIT_DELAY=#1' \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$out/sram.v" "$out/netlist.v" "$root/tests/scan_flush_tb.sv" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "scan flush: $top does not compile" >&2; exit 1; }
status=0
timeout "$limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -5 "$out/sim.log"
  echo "scan flush: the simulation of $top stopped with status $status (124 is the time-out of $limit s)" >&2
  exit 1
fi
echo "simulation: $(( $(date +%s) - start )) s"

python3 "$root/scripts/scan_chains.py" judge --chains "$out/chains.json" --pattern "$out/pattern.mem" --log "$out/sim.log"
