#!/bin/sh
# Four-state simulation of sdu_top in Icarus

cd "$(dirname "$0")/.." || exit 1
out=${FOUR_STATE_OUT:-build/tb/four_state}
design=${FOUR_STATE_DESIGN:-design.json}
sources=${FOUR_STATE_SOURCES:-.}
mkdir -p "$out"

# Collect the design's sources and the kit's cell models
# The late change's copy gives its own description and source tree.
files=$(python3 -c '
import glob, json, os, sys
listed = [os.path.normpath(name) for name in json.load(open(sys.argv[1]))["files"]]
found = {os.path.normpath(name) for name in glob.glob(os.path.join(sys.argv[2], "rtl", "*.sv"))}
print(" ".join(listed + sorted(found - set(listed))))' "$design" "$sources") || exit 1
cells=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

echo "four-state: compiling sdu_top from $design with Icarus"
if ! iverilog -g2012 -o "$out/sim.vvp" -s sdu_four_state_tb $files "$sources"/rtl/macros/*.sv $cells \
    "$sources"/tb/sdu_four_state_tb.sv > "$out/compile.log" 2>&1; then
  grep -E ": error:|error\(s\)" "$out/compile.log" | sort -u | head -20
  echo "FOUR-STATE FAIL: Icarus cannot compile the design; see $out/compile.log"
  exit 1
fi

echo "four-state: simulating"
vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1
cat "$out/run.log"
grep -q "^FOUR-STATE PASS" "$out/run.log"
