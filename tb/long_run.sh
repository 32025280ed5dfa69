#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${LONG_BUILD:-$root/build/long_bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seconds=${LONG_SECONDS:-600}
period_ns=9.708

# OPTIONS
# --top katydidon_fault_tb builds the bench under the top that injects MBIST faults. With --break PATCH the
# patch is applied to a copy of the RTL, and the script passes only if every run fails.
top=
breaker=
while [ $# -gt 0 ]; do
    case "$1" in
        --top)   top=${2:?--top needs a module}; shift 2 ;;
        --break) breaker=$(realpath "${2:?--break needs a patch file}") || { echo "FAIL: no patch $2"; exit 1; }
                 shift 2 ;;
        -*)      echo "FAIL: unknown option $1"; exit 1 ;;
        *)       break ;;
    esac
done
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=("+test=credit_stall_long")
[ -n "$breaker" ] && build=$build/break

for tool in verilator make python3 patch timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$build"
cd "$root"

# SOURCES
# The RTL and bench files come from design.json, in its order, so the build matches the sign-off bench.
listing=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["bench"]["top"])') || { echo "FAIL: design.json not read"; exit 1; }
{ read -r -a rtl; read -r -a bench; read -r bench_top; } <<< "$listing"
if [ -n "$top" ]; then
    bench+=("tb/$top.sv")
else
    top=$bench_top
fi

if [ -n "$breaker" ]; then
    rm -rf "$build/rtl"
    mkdir -p "$build/rtl"
    cp "${rtl[@]}" "$build/rtl/" || { echo "FAIL: copy of the RTL"; exit 1; }
    patch -s -p2 -d "$build/rtl" < "$breaker" || { echo "FAIL: $breaker does not apply"; exit 1; }
    for index in "${!rtl[@]}"; do rtl[index]=$build/rtl/$(basename "${rtl[index]}"); done
fi

models=(
    tb/cells/*.v
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}"; do
    [ -f "$file" ] || { echo "FAIL: $file not found"; exit 1; }
done

# BUILD
rm -rf "$build/obj"
start=$(date +%s)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -Irtl -I. "${models[@]}" "${rtl[@]}" "${bench[@]}" \
    > "$build/build.log" 2>&1 \
    && make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "FAIL: build of $top"; exit 1; }
echo "build of $top: $(( $(date +%s) - start )) s"

# RUNS
failed=0
for run in "${runs[@]}"; do
    name=$(echo "${run#+}" | sed 's/ +/,/g')
    log=$build/run.$name.log
    read -r -a plusargs <<< "$run"
    start=$(date +%s)
    timeout "$seconds" "$build/obj/bench" +verilator+seed+1 +verilator+quiet "${plusargs[@]}" \
        "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    last=$(tail -n 1 "$log")
    grep "^ERROR\|%Error" "$log" | head -5
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"
    then
        failed=$((failed + 1))
        verdict=fails
    else
        verdict=passes
    fi
    echo "$name $verdict: exit $status after $(( $(date +%s) - start )) s, last line '$last'"
done

# VERDICT
if [ -n "$breaker" ]; then
    if [ "$failed" -eq ${#runs[@]} ]; then
        echo "PASS: every run fails on the copy broken by $(basename "$breaker")"
        exit 0
    fi
    echo "FAIL: $(( ${#runs[@]} - failed )) of ${#runs[@]} runs pass on the copy broken by $(basename "$breaker")"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "FAIL: $failed of ${#runs[@]} runs"
    exit 1
fi
echo "PASS: ${#runs[@]} runs"
