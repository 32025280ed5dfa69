#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
netlist=${NETLIST:-}
build=${PARAM_RESET_BUILD:-$root/build/param_reset}
read -r -a seeds <<< "${PARAM_RESET_SEEDS:-1 2 3 4}"
limit_s=${PARAM_RESET_TIMEOUT:-300}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
start=$(date +%s.%N)

fail() {
    echo "$1"
    echo "PARAM RESET FAIL"
    exit 1
}

tools=(verilator timeout patch bc)
[ -n "$netlist" ] && tools+=(yosys python3)
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ ${#seeds[@]} -gt 0 ] || fail "no seeds in PARAM_RESET_SEEDS"
[ -n "$netlist" ] && [ -n "${PARAM_RESET_BREAK:-}" ] && fail "PARAM_RESET_BREAK applies to the RTL only"
mkdir -p "$build"

srams=(
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)

# DESIGN
# On a netlist the standard cells and pads come from the typical Liberty without delays, the macros from the
# kit's behavioural models, and the clock gate from the testbench's own model, since yosys writes none for it.
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    yosys -q -l "$build/models.log" -p "
        read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
        write_verilog -noattr $build/cells.v" || fail "cell models failed"
    models=("$build/cells.v" "$root/tb/cells/sg13g2_slgcp_1.v" "${srams[@]}")
    python3 "$root/tests/scan/cell_stubs.py" "$netlist" "${models[@]}" > "$build/stubs.v" || fail "cell stubs failed"
    design=("${models[@]}" "$build/stubs.v" "$netlist")
    defines=(-DNETLIST)
    echo "netlist $netlist"
else
    compgen -G "$rtl_dir/*.sv" > /dev/null || fail "no RTL in $rtl_dir"

    # A patch in PARAM_RESET_BREAK breaks a copy of the RTL on purpose.
    if [ -n "${PARAM_RESET_BREAK:-}" ]; then
        rm -rf "$build/rtl"
        mkdir -p "$build/rtl"
        cp "$rtl_dir"/*.sv "$build/rtl/"
        patch -s -p2 -d "$build/rtl" < "$PARAM_RESET_BREAK" || fail "$PARAM_RESET_BREAK does not apply"
        echo "RTL broken by $PARAM_RESET_BREAK"
        rtl_dir=$build/rtl
    fi
    design=("$root"/tb/cells/*.v "${srams[@]}" "$rtl_dir"/*.sv)
    defines=()
    echo "RTL $rtl_dir"
fi

# BUILD
rm -rf "$build/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL "${defines[@]}" \
    --top-module param_reset_tb -Mdir "$build/obj" "${design[@]}" "$root/tb/katydidon_tb_pkg.sv" \
    "$root/tests/param_reset/param_reset_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "build of param_reset_tb failed"; }
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
# The seeds run side by side, four at a time.
rm -f "$build"/seed_*
for seed in "${seeds[@]}"; do
    while [ "$(jobs -pr | wc -l)" -ge 4 ]; do wait -n; done
    (
        timeout "$limit_s" "$build/obj/Vparam_reset_tb" +verilator+quiet "+seed=$seed" > "$build/seed_$seed.log" 2>&1
        echo $? > "$build/seed_$seed.status"
    ) &
done
wait

# VERDICT
failed=0
for seed in "${seeds[@]}"; do
    log=$build/seed_$seed.log
    status=$(cat "$build/seed_$seed.status" 2>/dev/null || echo none)
    grep "^VIOLATION\|^ERROR" "$log" | head -10 | sed "s/^/seed $seed: /"
    grep "^macro seen\|^rst_n cases\|^pin \|pin changes away from clk in" "$log" | sed "s/^/seed $seed: /"
    passes=$(grep -c "^PARAM RESET PASS$" "$log")
    if [ "$status" = 0 ] && [ "$passes" -eq 1 ] && ! grep -q "^PARAM RESET FAIL\|%Error" "$log"; then
        echo "seed $seed passes"
    else
        [ "$status" = 124 ] && echo "seed $seed timed out after $limit_s s"
        echo "seed $seed fails: exit $status, last line '$(tail -n 1 "$log")', every line in $log"
        failed=$((failed + 1))
    fi
done
printf 'param reset run %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

if [ "$failed" -ne 0 ]; then
    echo "PARAM RESET FAIL"
    exit 1
fi
echo "PARAM RESET PASS"
