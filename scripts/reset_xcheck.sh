#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RESET_XCHECK_RTL:-$root/rtl}
work=${RESET_XCHECK_WORK:-$root/build/reset_xcheck}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
cd "$root"

# design sources in the order of design.json
mapfile -t sources < <(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)) if name.startswith("rtl/") else name)
' "$rtl")

# Icarus cannot parse a package function called as a statement, so the tile-buffer
# model is compiled without its latency trace, which only the testbench reads.
trace='banksia_macro_trace::note_write'
if [ "$(grep -c "$trace" macros/fakeregfile_128x64.v)" != 1 ]; then
  echo "RESET XCHECK FAIL: expected one $trace call in macros/fakeregfile_128x64.v"
  exit 1
fi
grep -v "$trace" macros/fakeregfile_128x64.v > "$work/fakeregfile_128x64.v"

# concurrent assertions are skipped, since Icarus does not run them
iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
  "${sources[@]}" "$work/fakeregfile_128x64.v" macros/fakeregfile_64x64.v \
  tests/cases/reset_xcheck_tb.sv -l "$cells" 2>&1 | tee "$work/compile.log" \
  || { echo "RESET XCHECK FAIL: Icarus did not compile the design"; exit 1; }

timeout 300 vvp -n "$work/reset_xcheck.vvp" 2>&1 | tee "$work/reset_xcheck.log" \
  || { echo "RESET XCHECK FAIL: simulation stopped"; exit 1; }
if [ "$(tail -n 1 "$work/reset_xcheck.log")" != "RESET XCHECK PASS" ]; then
  exit 1
fi
