#!/bin/bash
# usage: verify/shift.sh OUT_DIR [POSITION]
# With POSITION, the scan input of the flop at that position of the partition's chain 0 is left open.
# With SHIFT_RESET_PULSE=K in the environment, the top's reset pin K (0 rst_n, 1 rst_cfg_n, 2 + N
# portN_rst_n) is pulsed low in mid-shift, and with SHIFT_SAMPLE_PULSE=K sample pin K (257 N + bit, the
# window as bit 256 of port N) is raised.
set -euo pipefail

out=$1
mkdir -p "$out/port" "$out/top"

# final netlists once they exist, else the stitched databases
# (the partition's final database is the hold ECO's)
port_odb=${SHIFT_PORT_ODB:-build/port/eco/6_eco.odb}
port_chains=${SHIFT_PORT_CHAINS:-build/port/eco/scan_chains.txt}
if [ ! -f "$port_odb" ]; then
  port_odb=build/port/stitch/3_1_stitch.odb
  port_chains=build/port/stitch/scan_chains.txt
fi
top_odb=${SHIFT_TOP_ODB:-build/top/final/6_final.odb}
[ -f "$top_odb" ] || top_odb=build/top/scan/3_scan.odb
top_chains=${SHIFT_TOP_CHAINS:-build/top/scan/chain.txt}
echo "shift: partition $port_odb with $port_chains, top $top_odb with $top_chains"

# netlists and the expected chains
if [ $# -ge 2 ]; then
  export SHIFT_BREAK=$2
fi
SHIFT_ODB=$port_odb SHIFT_CHAINS=$port_chains SHIFT_OUT=$out/port \
  openroad -threads 2 -no_init -exit verify/scan_expect.tcl > "$out/port/scan_expect.log" 2>&1 \
  || { cat "$out/port/scan_expect.log"; echo "SHIFT FAIL: partition chain list"; exit 1; }
unset SHIFT_BREAK
SHIFT_ODB=$top_odb SHIFT_CHAINS=$top_chains SHIFT_OUT=$out/top \
  openroad -threads 2 -no_init -exit verify/scan_expect.tcl > "$out/top/scan_expect.log" 2>&1 \
  || { cat "$out/top/scan_expect.log"; echo "SHIFT FAIL: top chain list"; exit 1; }
grep -h '^scan_expect' "$out/port/scan_expect.log" "$out/top/scan_expect.log"

# cell models from the kit's Liberty; the clock gate's model is the project's
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in L R SL; do
    reads="$reads read_liberty -ignore_miss_func $(ls $kit/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib* | head -n 1);"
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v"

# the partition's chains at its own pins, then every chain at the top's pins
port_args=($(cat "$out/port/expect.args"))
top_args=($(cat "$out/top/expect.args"))
cycles=$(( $(cat "$out/port/expect.args" "$out/top/expect.args" | tr ' ' '\n' | sed -n 's/^+length[0-9]*=//p' | sort -n | tail -n 1) + 1024 ))

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -GCYCLES=$cycles \
  --top-module shift_port_tb -Mdir "$out/port/obj" \
  "$out/port/netlist.v" "$out/cells.v" verify/icg_model.v verify/scan_chain_check.v verify/shift_port_tb.v \
  > "$out/port/verilator.log" 2>&1
"$out/port/obj/Vshift_port_tb" +name0=partition_chain0 +name1=partition_chain1 "${port_args[@]}" \
  > "$out/port/shift.log"

top_names=(+name0=top_chain)
for n in 0 1 2 3 4 5 6 7; do
  for c in 0 1; do
    i=$(( 2 * n + c + 1 ))
    top_names+=(+name$i=port${n}_chain$c "${port_args[2 * c]/length$c/length$i}" "${port_args[2 * c + 1]/parity$c/parity$i}")
  done
done
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -GCYCLES=$cycles \
  --top-module shift_top_tb -Mdir "$out/top/obj" \
  "$out/top/netlist.v" "$out/port/netlist.v" tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
  "$out/cells.v" verify/icg_model.v verify/scan_chain_check.v verify/shift_top_tb.v \
  > "$out/top/verilator.log" 2>&1
top_pulse=()
if [ -n "${SHIFT_RESET_PULSE:-}" ]; then
  top_pulse=(+reset_pulse=$SHIFT_RESET_PULSE)
fi
if [ -n "${SHIFT_SAMPLE_PULSE:-}" ]; then
  top_pulse+=(+sample_pulse=$SHIFT_SAMPLE_PULSE)
fi
"$out/top/obj/Vshift_top_tb" "${top_names[@]}" "${top_args[@]}" "${top_pulse[@]}" > "$out/top/shift.log"

grep -h -E '^(chain|reset|sample|SHIFT)' "$out/port/shift.log" "$out/top/shift.log"
grep -q '^SHIFT PASS' "$out/port/shift.log" && grep -q '^SHIFT PASS' "$out/top/shift.log"
