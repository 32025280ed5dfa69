#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=(workload rate_extremes credit_stall small_nrm activation event_races resets mbist errors spi_timing
      bn_clear)
period_ns=9.708

models=(
    "$root"/tb/cells/*.v
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)
rtl_dir=${RTL_DIR:-$root/rtl}
rtl=("$rtl_dir"/*.sv ${EXTRA_RTL:-})

# OPTIONS
# --random-start builds the top bench with random initial values and takes every run of design.json's bench from
# the start of each seed in TB_SEEDS, TB_JOBS runs at a time. With --break PATCH as well, the patch is applied to a
# copy of the RTL and bench, and the script passes only if every run fails.
random_start=0
breaker=
while [ $# -gt 0 ]; do
    case "$1" in
        --random-start) random_start=1; shift ;;
        --break)        breaker=$(realpath "${2:?--break needs a patch file}") || { echo "FAIL: no patch $2"; exit 1; }
                        shift 2 ;;
        *)              echo "FAIL: unknown option $1"; exit 1 ;;
    esac
done
if [ -n "$breaker" ] && [ "$random_start" -eq 0 ]; then
    echo "FAIL: --break needs --random-start"
    exit 1
fi

mkdir -p "$build"
cd "$root"

# RANDOM STARTS
if [ "$random_start" -eq 1 ]; then
    build=$build/random_start
    [ -n "$breaker" ] && build=${build}_break
    read -r -a seeds <<< "${TB_SEEDS:-1 2 3}"
    parallel=${TB_JOBS:-4}
    for tool in verilator make python3 patch timeout; do
        command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
    done
    rm -rf "$build"
    mkdir -p "$build"

    # sources in design.json's order
    listing=$(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(" ".join(bench["inc"]))
print(bench["top"])
print("\t".join(bench["plusargs"]))') || { echo "FAIL: design.json not read"; exit 1; }
    { read -r -a rtl; read -r -a bench; read -r -a includes; read -r top; IFS=$'\t' read -r -a plusargs; } \
        <<< "$listing"
    [ ${#seeds[@]} -gt 0 ] && [ ${#plusargs[@]} -gt 0 ] || { echo "FAIL: no seeds or no runs"; exit 1; }

    sources=$root
    if [ -n "$breaker" ]; then
        sources=$build/sources
        mkdir -p "$sources"
        cp -r --parents "${rtl[@]}" "${bench[@]}" "${includes[@]}" "$sources/" \
            || { echo "FAIL: copy of the sources"; exit 1; }
        patch -s -p1 -d "$sources" < "$breaker" || { echo "FAIL: $breaker does not apply"; exit 1; }
    fi
    rtl=("${rtl[@]/#/$sources/}")
    bench=("${bench[@]/#/$sources/}")
    includes=("${includes[@]/#/-I$sources/}")

    # The largest generated file holds the run selection, one coroutine with every test inlined, which the
    # compiler takes minutes to optimise. It is compiled without optimisation and without the precompiled header
    # of the optimised files.
    start=$(date +%s)
    verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique \
        --x-assign unique --top-module "$top" --prefix Vbench -o bench -Mdir "$build/obj" "${includes[@]}" \
        "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
        || { tail -20 "$build/build.log"; echo "FAIL: build of $top"; exit 1; }
    largest=$(basename "$(ls -S "$build"/obj/*.cpp | head -1)" .cpp)
    printf '%s.o: private OPT_FAST = -O0\n%s.o: private VK_PCH_I_FAST =\n' "$largest" "$largest" \
        > "$build/obj/largest.mk"
    make -s -C "$build/obj" -f Vbench.mk -f largest.mk -j "$parallel" OBJCACHE= >> "$build/build.log" 2>&1 \
        || { tail -20 "$build/build.log"; echo "FAIL: build of $top"; exit 1; }
    echo "build of $top with random initial values: $(( $(date +%s) - start )) s"

    # runs, TB_JOBS at a time
    run_from() {
        local seed=$1 log=$2 arguments
        local began=$SECONDS
        read -r -a arguments <<< "$3"
        timeout 120 "$build/obj/bench" +verilator+quiet +verilator+rand+reset+2 "+verilator+seed+$seed" \
            "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1
        echo "$? $(( SECONDS - began ))" > "$log.status"
    }

    logs=()
    for seed in "${seeds[@]}"; do
        for run in "${plusargs[@]}"; do
            while [ "$(jobs -pr | wc -l)" -ge "$parallel" ]; do wait -n; done
            log=$build/seed_$seed.$(echo "${run#+}" | sed 's/ +/,/g').log
            logs+=("$log")
            run_from "$seed" "$log" "$run" &
        done
    done
    wait

    # verdict
    failed=0
    for log in "${logs[@]}"; do
        status=none
        seconds=?
        [ -f "$log.status" ] && read -r status seconds < "$log.status"
        last=$(tail -n 1 "$log")
        if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"
        then
            verdict=passes
        else
            verdict=fails
            failed=$((failed + 1))
            grep "^ERROR\|%Error" "$log" | head -3
        fi
        echo "$(basename "$log" .log) $verdict: exit $status after $seconds s, last line '$last'"
    done

    if [ -n "$breaker" ]; then
        if [ "$failed" -eq ${#logs[@]} ]; then
            echo "PASS: every run fails on the copy broken by $(basename "$breaker")"
            exit 0
        fi
        echo "FAIL: $(( ${#logs[@]} - failed )) of ${#logs[@]} runs pass on the copy broken by $(basename "$breaker")"
        exit 1
    fi
    if [ "$failed" -ne 0 ]; then
        echo "FAIL: $failed of ${#logs[@]} runs from random starts"
        exit 1
    fi
    echo "PASS: ${#logs[@]} runs from random starts, seeds ${seeds[*]}"
    exit 0
fi

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module katydidon_tb -Mdir "$build/top" -Itb \
    "${models[@]}" "${rtl[@]}" tb/katydidon_tb_pkg.sv tb/katydidon_tb.sv > "$build/top_build.log" 2>&1 \
    || { tail -30 "$build/top_build.log"; echo "build of katydidon_tb failed"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module rate_pipeline_tb -Mdir "$build/rate" -Itb \
    tb/cells/sg13g2_slgcp_1.v "$rtl_dir"/clock_gate.sv "$rtl_dir"/rate_reciprocal*.sv "$rtl_dir"/rate_pipeline.sv \
    tb/katydidon_tb_pkg.sv tb/rate_pipeline_tb.sv > "$build/rate_build.log" 2>&1 \
    || { tail -30 "$build/rate_build.log"; echo "build of rate_pipeline_tb failed"; exit 1; }

# RUNS
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    timeout 300 "$build/top/Vkatydidon_tb" "+test=$run" +verilator+quiet "+period_ns=$period_ns" > "$build/$run.log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(tail -1 "$build/$run.log")
    printf '%-14s %6.2f s  %s\n' "$run" "$seconds" "$last"
    if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$run.log"; then
        failed=$((failed + 1))
    fi
done
printf 'all runs       %6.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

timeout 120 "$build/rate/Vrate_pipeline_tb" +verilator+quiet > "$build/rate_pipeline.log" 2>&1
last=$(tail -1 "$build/rate_pipeline.log")
printf '%-14s %s\n' "rate_pipeline" "$last"
[ "$last" = "BENCH PASS" ] || failed=$((failed + 1))

grep -h "^FIGURE" "$build"/*.log
if [ "$failed" -ne 0 ]; then
    echo "$failed runs failed"
    exit 1
fi
