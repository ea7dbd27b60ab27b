#!/usr/bin/env bash
# Scan shift simulation of one netlist: run_scan.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout_seconds=${SCAN_TIMEOUT:-1200}

if [[ ! -s $netlist ]]; then
    echo "SCAN FAIL no netlist at $netlist"
    exit 1
fi
mkdir -p "$work"
rm -f "$work/chains.vh" "$work/sim.vvp" "$work/sim.log"

# Chains
python3 "$here/trace_chains.py" "$netlist" --include "$work/chains.vh" --order "$work/order.txt" \
    | tee "$work/trace.log"

# Cell models with a clock-to-Q delay of 0.1 ns. The clock tree has no delay in simulation,
# so a flop whose clock passes more buffers or a clock gate could otherwise take its
# neighbour's new value in the same time step.
delayed=$(sed -nE 's/^(\s*)buf \((Q|Q_N), /&/p' "$cells/sg13g2_stdcell.v" | wc -l)
if [[ $delayed -ne 21 ]]; then
    echo "SCAN FAIL expected 21 flop and latch outputs in the cell models, found $delayed"
    exit 1
fi
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/cells.v"

# Build and run
iverilog -g2012 -o "$work/sim.vvp" -s scan_tb -I "$work" \
    "$here/scan_tb.sv" "$netlist" "$work/cells.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$work/build.log" | tail -20
    echo "SCAN FAIL netlist does not build"
    exit 1
}
status=0
timeout "$timeout_seconds" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -v "^VCD\|^\s*$" "$work/sim.log" | tail -30
if [[ $status -eq 124 ]]; then
    echo "SCAN FAIL time-out after $timeout_seconds s"
    exit 1
fi
if [[ $status -ne 0 ]] || grep -q "SCAN FAIL" "$work/sim.log" || ! grep -qx "SCAN PASS" "$work/sim.log"; then
    exit 1
fi
