#!/usr/bin/env bash
# Unit tests of the factorization unit: the reciprocal square root and the
# factorization against the reference model, and every check once on a bad
# input, which must fail. Run from anywhere; products go to build/factor/unit.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-$root/build/factor/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags=(--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-assign unique --x-initial unique)
passed=0
failed=0
mkdir -p "$build"

note() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# vectors must be those that the model gives now
python3 tests/unit/factor/gen_vectors.py --out "$build/cases" > "$build/gen.log"
if cmp -s "$build/cases/rsqrt.hex" tests/cases/factor/rsqrt.hex && cmp -s "$build/cases/chol.hex" tests/cases/factor/chol.hex; then
    note pass "vectors up to date"
else
    note fail "vectors differ from the model's, run tests/unit/factor/gen_vectors.py"
fi

verilator "${flags[@]}" --top-module rsqrt_tb --Mdir "$build/rsqrt_tb" \
    rtl/rsqrt_unit.sv tests/unit/factor/rsqrt_tb.sv > "$build/rsqrt_build.log" 2>&1 || note fail "rsqrt_tb build"
verilator "${flags[@]}" --top-module chol_tb --Mdir "$build/chol_tb" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    rtl/capon_sched_pkg.sv rtl/sram_1p_256x48.sv rtl/rsqrt_unit.sv rtl/chol_unit.sv \
    tests/unit/factor/chol_tb.sv > "$build/chol_build.log" 2>&1 || note fail "chol_tb build"

# run NAME EXPECT BENCH ARGS: EXPECT is pass, or a message that the failure must print
run() {
    local name=$1 expect=$2 bench=$3
    shift 3
    local log="$build/$name.log"
    local result=fail
    if [ -x "$build/$bench/V$bench" ]; then
        timeout 120 "$build/$bench/V$bench" +verilator+rand+reset+2 "$@" > "$log" 2>&1
        local code=$?
        if [ "$code" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
            result=pass
        elif [ "$code" -eq 0 ] && grep -qx "BENCH FAIL" "$log" && grep -q "^ERROR.*$expect" "$log"; then
            result=caught
        fi
    fi
    grep -E "^(FIGURE|rsqrt:|chol:)" "$log" 2> /dev/null | sed "s/^/    /"
    if [ "$expect" = pass ] && [ "$result" = pass ]; then
        note pass "$name"
    elif [ "$expect" != pass ] && [ "$result" = caught ]; then
        note pass "$name (fails as it must)"
    else
        note fail "$name"
    fi
}

run rsqrt pass rsqrt_tb
run rsqrt_seed2 pass rsqrt_tb +verilator+seed+2
run chol pass chol_tb
run chol_seed2 pass chol_tb +verilator+seed+2
run chol_reset_load pass chol_tb +reset_after=60
run chol_reset_factor pass chol_tb +reset_after=700 +reset_cycles=1

run rsqrt_bad_input "expected" rsqrt_tb +bad_vector=5000
run rsqrt_latency_limit "registers with both ends" rsqrt_tb +limit=15
run chol_bad_beat "address" chol_tb +corrupt_beat=40
run chol_bad_zero "ev_zero" chol_tb +corrupt_zero=1
run chol_bad_shift "shift" chol_tb +corrupt_shift=1
run chol_bad_floor "ev_clamp" chol_tb +corrupt_floor=1
run chol_cycle_limit "cycles, above" chol_tb +max_cycles=1000
run chol_latency_limit "registers with both ends" chol_tb +limit=15
run chol_early_last "beats accepted" chol_tb +early_last=1
run chol_no_free "still ready after fac_free" chol_tb +skip_free=1
run chol_no_reset_load "ld_ready high in reset" chol_tb +reset_after=60 +reset_cycles=0
run chol_no_reset_done "fac_ready set in reset" chol_tb +reset_after=1400 +reset_cycles=0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
