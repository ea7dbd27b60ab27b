#!/usr/bin/env bash
# Four-state simulation of the RTL: run_xprop.sh WORK_DIR [sim_copy.py options]
set -euo pipefail

work=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout_seconds=${XPROP_TIMEOUT:-300}
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")

build() {
    rm -rf "$work/src" "$work/sim.vvp"
    python3 "$here/sim_copy.py" "$root" "$work/src" "$@"
    mapfile -t sources < "$work/src/files.txt"
    # Icarus has no concurrent assertions, so the RTL's own properties are left out.
    iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$work/sim.vvp" -s xprop_tb \
        "$here/xprop_tb.sv" "${sources[@]}" "${models[@]}" > "$work/build.log" 2>&1
}

mkdir -p "$work"
status=0

# The RTL as written first. Where Icarus cannot elaborate it, the errors are shown and the
# run goes on with the rewrites of sim_copy.py, but the check fails all the same.
if ! build "$@"; then
    grep -v "sorry:" "$work/build.log" | sed "s|$work/src/||" || true
    echo "XPROP FAIL Icarus cannot elaborate the RTL as written"
    status=1
    if ! build --rewrite "$@"; then
        grep -v "sorry:" "$work/build.log" | tail -20
        echo "XPROP FAIL the rewritten copy does not build either"
        exit 1
    fi
    echo "simulating a copy with the rewrites of sim_copy.py"
fi

# Simulation
sim_status=0
timeout "$timeout_seconds" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || sim_status=$?
cat "$work/sim.log"
if [[ $sim_status -eq 124 ]]; then
    echo "XPROP FAIL time-out after $timeout_seconds s"
    exit 1
fi
if [[ $sim_status -ne 0 ]] || grep -q "XPROP FAIL" "$work/sim.log" || ! grep -q "^XPROP PASS" "$work/sim.log"; then
    exit 1
fi
exit $status
