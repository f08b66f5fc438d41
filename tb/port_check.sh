#!/bin/sh
# Partition port check: the cluster testbench with the port checker bound
set -e
cd "$(dirname "$0")/.."
out=${PORT_CHECK_DIR:-build/port_check}
jobs=${CI_THREADS:-4}
mkdir -p "$out"

# Read the RTL, bench files and runs from the top's design description
files=$(python3 -c "import json; d = json.load(open('designs/marcasite_spu.json')); print(' '.join(d['files'] + d['bench']['files']))")
runs=$(python3 -c "import json; d = json.load(open('designs/marcasite_spu.json')); print(' '.join(a.replace(' ', '#') for a in d['bench']['plusargs']))")

# Model the kit's clock gate as a latch on the low phase
cat > "$out/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELLS

# Build with the bind file after the checker
echo "port check: building in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -j "$jobs" --Mdir "$out/obj" --top-module marcasite_spu_tb -o bench -Itb -Irtl \
  "$out/cells.sv" models/fakeram_256x64.v models/fakeregfile_64x64.v $files tb/spu_port_bind.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "port check: FAIL (build)"; exit 1; }

# Run every bench run with +port_check, which fails when the checker is not bound
failed=0
for run in $runs; do
  args=$(echo "$run" | tr '#' ' ')
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  "$out/obj/bench" $args +port_check +period_ns=0.943 > "$out/$name.log" 2>&1 || true
  result=$(grep -h "BENCH PASS\|BENCH FAIL\|%Error" "$out/$name.log" | head -1)
  echo "port check: $name: ${result:-no result}"
  case "$result" in
    "BENCH PASS") ;;
    *) failed=$((failed + 1)) ;;
  esac
done
if [ "$failed" -gt 0 ]; then
  echo "port check: FAIL ($failed runs)"
  exit 1
fi
echo "port check: PASS"
