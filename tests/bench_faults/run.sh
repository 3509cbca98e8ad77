#!/bin/bash
# Usage: tests/bench_faults/run.sh PATCH PLUSARGS...
# Builds the bench on a patched copy of the RTL in $BUILD (default build/bench_faults) and
# passes only when the bench run fails.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$(realpath "$1")
shift
work=${BUILD:-$root/build/bench_faults}/$(basename "$patch_file" .patch)
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$root/sim" "$root/tb" "$work/"
ln -s "$root/tests" "$work/tests"
patch -s -d "$work" -p1 < "$patch_file"

# RTL FILES IN design.json ORDER
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))")
cat > "$work/models.sv" <<'MODELS'
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODELS
for model in "$work"/sim/*.sv; do
  echo "\`include \"$model\"" >> "$work/models.sv"
done

cd "$work"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --binary -j 4 --Mdir obj --top-module goldenrod_cfr_tb -o bench \
  models.sv "${files[@]}" tb/goldenrod_cfr_tb.sv > build.log 2>&1 || { echo "build failed, see $work/build.log"; exit 2; }
obj/bench "$@" +period_ns=1 > run.log 2>&1 || true
grep -m 5 ERROR run.log || true
if grep -q "BENCH PASS" run.log; then
  echo "NOT SEEN TO FAIL: the bench passed on $(basename "$patch_file")"
  exit 1
fi
if ! grep -q "BENCH FAIL" run.log; then
  echo "no verdict from the bench, see $work/run.log"
  exit 2
fi
echo "seen to fail: $(grep -m1 'BENCH FAIL' run.log)"
