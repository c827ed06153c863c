#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/covariance
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cases=$root/tests/cases/covariance
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module covariance_tb --Mdir "$build/sim" -o covariance_tb \
    tests/unit/covariance/covariance_tb.sv \
    rtl/snap_in.sv rtl/acc_lane.sv rtl/load_unit.sv rtl/sram_2p_512x32.sv rtl/clock_gate.sv \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilate.log" 2>&1 || {
    tail -20 "$build/verilate.log"
    echo "0 passed, 1 failed"
    exit 1
}

passed=0
failed=0

for name in random full_scale extremes short_pulses misaligned past_window missing_gate resets; do
    log=$build/$name.log
    timeout 300 "$build/sim/covariance_tb" +case=$name +dir="$cases" > "$log" 2>&1
    if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q '^FAIL\|BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "pass $name: $(grep '^checked' "$log"), $(grep 'FIGURE load_cycles_max' "$log" | cut -d' ' -f2-)"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        grep '^FAIL' "$log" | head -5
    fi
done

# each check must fail on its own wrong expectation
for kind in sum load meta ready issue stream_err written done; do
    folder=$build/bad_$kind
    python3 tests/unit/covariance/gen_vectors.py --case misaligned --out "$folder" --corrupt $kind > /dev/null
    log=$build/bad_$kind.log
    timeout 300 "$build/sim/covariance_tb" +case=misaligned +dir="$folder" > "$log" 2>&1
    check=$kind
    if grep -q "^BENCH FAIL" "$log" && grep -q "^check $check: [1-9]" "$log"; then
        passed=$((passed + 1))
        echo "pass bad_$kind: $(grep "^FAIL $check" "$log" | head -1)"
    else
        failed=$((failed + 1))
        echo "FAIL bad_$kind: the $check check did not fire"
    fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
