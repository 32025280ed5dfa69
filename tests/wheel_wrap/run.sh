#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${WHEEL_WRAP_RTL:-$root/rtl}
build=${WHEEL_WRAP_BUILD:-$root/build/wheel_wrap}
limit_s=${WHEEL_WRAP_TIMEOUT:-600}
clk_ns=${WHEEL_WRAP_CLK_NS:-9.708}
unit_rate=${WHEEL_WRAP_UNIT_RATE:-824000000}
lag_irq=${WHEEL_WRAP_LAG_IRQ:-1}
read -r -a extra <<< "${WHEEL_WRAP_PLUSARGS:-}"
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s.%N)

fail() {
    echo "$1"
    echo "WHEEL WRAP FAIL"
    exit 1
}

elapsed() {
    echo "$(date +%s.%N) - $start" | bc
}

for tool in verilator timeout patch bc; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$sram" ] || fail "no SRAM models in $sram"
compgen -G "$rtl_dir/*.sv" > /dev/null || fail "no RTL in $rtl_dir"
mkdir -p "$build" || fail "cannot make $build"

# A patch in WHEEL_WRAP_BREAK breaks a copy of the RTL on purpose.
if [ -n "${WHEEL_WRAP_BREAK:-}" ]; then
    [ -f "$WHEEL_WRAP_BREAK" ] || fail "no patch $WHEEL_WRAP_BREAK"
    rm -rf "$build/rtl"
    mkdir -p "$build/rtl"
    cp "$rtl_dir"/*.sv "$build/rtl/"
    patch -s -p2 -d "$build/rtl" < "$WHEEL_WRAP_BREAK" || fail "$WHEEL_WRAP_BREAK does not apply"
    echo "RTL broken by $WHEEL_WRAP_BREAK"
    rtl_dir=$build/rtl
fi
echo "RTL $rtl_dir"

# BUILD
rm -rf "$build/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --top-module wheel_wrap_tb -Mdir "$build/obj" \
    "$root"/tb/cells/*.v \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$rtl_dir"/*.sv "$root/tb/katydidon_tb_pkg.sv" "$root/tests/wheel_wrap/wheel_wrap_tb.sv" \
    > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "build of wheel_wrap_tb failed"; }
printf 'build %.1f s\n' "$(elapsed)"

# RUN
# The model is built without threads, so the run takes one core.
log=$build/run.log
run_start=$(date +%s.%N)
timeout "$limit_s" "$build/obj/Vwheel_wrap_tb" +verilator+quiet "+clk_ns=$clk_ns" "+unit_rate=$unit_rate" \
    "+lag_irq=$lag_irq" "${extra[@]}" > "$log" 2>&1
status=$?
printf 'run %.1f s\n' "$(echo "$(date +%s.%N) - $run_start" | bc)"

# VERDICT
grep "^ERROR" "$log" | head -10
grep "^reach\|^largest\|^interrupt control\|^[0-9]* errors" "$log"
[ "$status" = 124 ] && fail "run timed out after $limit_s s, every line in $log"
last=$(tail -n 1 "$log")
if [ "$status" != 0 ] || [ "$last" != "WHEEL WRAP PASS" ] || [ "$(grep -c "^WHEEL WRAP" "$log")" != 1 ] \
    || grep -q "%Error\|%Fatal" "$log"; then
    fail "run fails: exit $status, last line '$last', every line in $log"
fi
printf 'wheel wrap %.1f s\n' "$(elapsed)"
echo "WHEEL WRAP PASS"
