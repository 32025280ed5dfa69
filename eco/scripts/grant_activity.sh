#!/usr/bin/env bash
set -u

copy=$(realpath "${1:?usage: grant_activity.sh COPY_DIR OUT_DIR [grant_power.py options]}") || exit 1
out=${2:?usage: grant_activity.sh COPY_DIR OUT_DIR [grant_power.py options]}
shift 2
scripts=$(cd "$(dirname "$0")" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=9.708

for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$copy/rtl/grant_port.sv" ] && [ -f "$copy/tb/katydidon_tb.sv" ] || { echo "FAIL: $copy is no project copy"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")

# BUILD
# The same sources and switches as the top bench of tb/run.sh, with the probe bound into katydidon.
models=(
    "$copy"/tb/cells/*.v
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)
(
    cd "$copy" &&
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module katydidon_tb -Mdir "$out/obj" -Itb \
        "${models[@]}" rtl/*.sv tb/katydidon_tb_pkg.sv tb/katydidon_tb.sv "$scripts/grant_probe.sv"
) > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: build of the probed bench"; exit 1; }

# WORKLOAD RUN
timeout 900 "$out/obj/Vkatydidon_tb" +test=workload +verilator+quiet "+period_ns=$period_ns" > "$out/workload.log" 2>&1
status=$?
echo "workload run: exit $status"
grep -E "^(checks done|BENCH (PASS|FAIL))" "$out/workload.log"
[ "$status" -eq 0 ] || { echo "FAIL: workload run ended with exit $status"; exit 1; }
grep -q "^GRANT " "$out/workload.log" || { echo "FAIL: no probe lines in $out/workload.log"; exit 1; }

# COUNTS
grep -E "^(GRANT|RESET|FIGURE traffic_(start|end)_ns) " "$out/workload.log" > "$out/grant_trace.txt"
python3 "$scripts/grant_power.py" "$out/grant_trace.txt" "$@" | tee "$out/grant_counts.txt"
exit "${PIPESTATUS[0]}"
