#!/bin/sh
# The cluster testbench on a copy of the RTL and the SRAM models
#
# Usage: tb/bench_copy.sh NAME DIR
#   BENCH_LANES    the partition's LANES in the copy (6, as in rtl/, unless set)
#   BENCH_PATCHES  patches from tests/cases, applied to the copy in turn
#   BENCH_BIND     1 binds the partition port checker (tb/spu_port_bind.sv)
#   BENCH_RUNS     the runs, each its plusargs joined by '#' (the sign-off
#                  bench runs of the top's design description unless set)
#   BENCH_ARGS     plusargs given to every run
#   BENCH_THREADS  Verilator build threads (2 unless set)
# Every run must end in BENCH PASS. NAME begins each line printed, and each
# run's log is DIR/RUN.log, RUN being its plusargs without '+' and joined by
# commas.
set -e
cd "$(dirname "$0")/.."
name=${1:?usage: tb/bench_copy.sh NAME DIR}
out=${2:?usage: tb/bench_copy.sh NAME DIR}
lanes=${BENCH_LANES:-6}

echo "$name: copying the RTL and SRAM models to $out at $lanes lanes"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl models "$out/"
if [ "$lanes" != 6 ]; then
  sed -i "s/^\(  parameter int LANES = \)6\$/\1$lanes/" "$out/rtl/spu_partition.sv"
  grep -q "^  parameter int LANES = $lanes\$" "$out/rtl/spu_partition.sv" \
    || { echo "$name: no LANES parameter of 6 in rtl/spu_partition.sv"; exit 1; }
fi
for patch in ${BENCH_PATCHES:-}; do
  patch -s -d "$out" -p1 < "$patch" || { echo "$name: $patch does not apply"; exit 1; }
  echo "$name: applied $patch"
done

# Read the RTL, the bench files and the runs from the top's design description
files=$(python3 -c "import json; d = json.load(open('designs/marcasite_spu.json')); print(' '.join(d['files'] + d['bench']['files']))")
runs=${BENCH_RUNS:-$(python3 -c "import json; d = json.load(open('designs/marcasite_spu.json')); print(' '.join(a.replace(' ', '#') for a in d['bench']['plusargs']))")}
sources=""
for file in $files; do
  case "$file" in
    rtl/*) sources="$sources $out/$file" ;;
    *) sources="$sources $file" ;;
  esac
done
bind=""
if [ "${BENCH_BIND:-0}" = 1 ]; then
  bind=tb/spu_port_bind.sv
fi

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

echo "$name: building the cluster bench on ${BENCH_THREADS:-2} threads${bind:+ with the port checker bound}"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique -j "${BENCH_THREADS:-2}" --Mdir "$out/obj" --top-module marcasite_spu_tb -o bench \
  -I"$out/rtl" -Itb "$out/cells.sv" "$out/models/fakeram_256x64.v" "$out/models/fakeregfile_64x64.v" $sources $bind \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "$name: FAIL (build)"; exit 1; }

failed=0
for run in $runs; do
  args=$(echo "$run" | tr '#' ' ')
  log="$out/$(echo "$args" | tr -d '+' | tr ' ' ',').log"
  start=$(date +%s%N)
  "$out/obj/bench" $args ${BENCH_ARGS:-} +verilator+seed+1 +period_ns=0.943 > "$log" 2>&1 || true
  tenths=$((($(date +%s%N) - start) / 100000000))
  result=$(grep -h "^BENCH PASS\|^BENCH FAIL\|%Error" "$log" | head -1)
  echo "$name: $args: ${result:-no result} ($((tenths / 10)).$((tenths % 10)) s)"
  if [ "$result" != "BENCH PASS" ]; then
    grep -m 1 "^ERROR\|%Error" "$log" || true
    failed=$((failed + 1))
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "$name: FAIL ($failed runs)"
  exit 1
fi
echo "$name: PASS"
