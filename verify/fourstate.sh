#!/bin/bash
# usage: verify/fourstate.sh OUT_DIR [RTL_FILE LINE_PATTERN]
# With RTL_FILE and LINE_PATTERN, the first line of RTL_FILE that matches is left out of a copy in OUT_DIR,
# which is simulated in place of the original.
set -euo pipefail

out=$1
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# copy with one line removed
if [ $# -eq 3 ]; then
  copy=$out/$(basename "$2")
  awk -v pattern="$3" 'done || $0 !~ pattern { print; next } { done = 1 }' "$2" > "$copy"
  if [ "$(diff "$2" "$copy" | grep -c '^<')" -ne 1 ]; then
    echo "FOURSTATE FAIL: no line of $2 matches '$3'"
    exit 1
  fi
  diff "$2" "$copy" || true
  files=${files/$2/$copy}
fi

# elaborate the RTL, kit cells and macros as black boxes
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_verilog -sv -lib tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv
  read_slang $files --top antalya_bpp
  hierarchy -top antalya_bpp
  proc
  opt_clean
  write_verilog -noattr $out/antalya_bpp_rtl.v
"

# four-state simulation with the kit's clock gate and the project's macro models
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  "$out/antalya_bpp_rtl.v" \
  tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  verify/fourstate_tb.v 2> "$out/iverilog.log"

status=0
for start in rst_n all; do
  vvp -n "$out/fourstate.vvp" +start=$start > "$out/start_$start.log"
  grep -E '^(unknown|read|write|fourstate|FOURSTATE)' "$out/start_$start.log"
  if ! tail -n 3 "$out/start_$start.log" | grep -q '^FOURSTATE PASS'; then
    status=1
  fi
done
exit $status
