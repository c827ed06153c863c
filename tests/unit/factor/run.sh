#!/usr/bin/env bash
# The simulator comes from the environment, as tools/sim.mk sets it:
#   SIM_BUILD DIR TOP FILE...  builds the testbench TOP into the program DIR/TOP
#   SIM_RUN_FLAGS              arguments for every run (a random start state)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-$root/build/factor/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
read -r -a run_flags <<< "${SIM_RUN_FLAGS:-}"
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

if [ -z "${SIM_BUILD:-}" ]; then
    note fail "SIM_BUILD is not set, so no testbench can be built"
    echo "$passed passed, $failed failed"
    exit 1
fi

# vectors must be those that the model gives now
python3 tests/unit/factor/gen_vectors.py --out "$build/cases" > "$build/gen.log"
if cmp -s "$build/cases/rsqrt.hex" tests/cases/factor/rsqrt.hex && cmp -s "$build/cases/chol.hex" tests/cases/factor/chol.hex; then
    note pass "vectors up to date"
else
    note fail "vectors differ from the model's, run tests/unit/factor/gen_vectors.py"
fi

rm -rf "$build/rsqrt_tb" "$build/chol_tb"
$SIM_BUILD "$build/rsqrt_tb" rsqrt_tb \
    rtl/rsqrt_unit.sv tests/unit/factor/rsqrt_tb.sv > "$build/rsqrt_build.log" 2>&1 || note fail "rsqrt_tb build"
$SIM_BUILD "$build/chol_tb" chol_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    rtl/capon_sched_pkg.sv rtl/sram_1p_256x48.sv rtl/rsqrt_unit.sv rtl/chol_unit.sv \
    tests/unit/factor/chol_tb.sv > "$build/chol_build.log" 2>&1 || note fail "chol_tb build"

# run NAME EXPECT BENCH ARGS: EXPECT is pass, a message that the testbench
# must report, or assert:TEXT for a message of the design's own assertion. A
# bad input may also trip an assertion after the testbench has reported it.
run() {
    local name=$1 expect=$2 bench=$3
    shift 3
    local log="$build/$name.log"
    local result=fail
    local code=1
    if [ -x "$build/$bench/$bench" ]; then
        timeout 120 "$build/$bench/$bench" "${run_flags[@]}" "$@" > "$log" 2>&1
        code=$?
    fi
    local last
    last=$(grep -v '^- ' "$log" 2> /dev/null | tail -n 1)
    case "$expect" in
        pass)
            [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && result=pass
            ;;
        assert:*)
            [ "$last" != "BENCH PASS" ] && grep -q "${expect#assert:}" "$log" && result=caught
            ;;
        *)
            [ "$last" != "BENCH PASS" ] && grep -q "^ERROR.*$expect" "$log" && result=caught
            ;;
    esac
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
run rsqrt_seed2 pass rsqrt_tb +seed=2
run chol pass chol_tb
run chol_seed2 pass chol_tb +seed=2
run chol_reset_load pass chol_tb +reset_after=60
run chol_reset_factor pass chol_tb +reset_after=700 +reset_cycles=1

run rsqrt_bad_input "expected" rsqrt_tb +bad_vector=5000
run rsqrt_latency_limit "registers with both ends" rsqrt_tb +limit=15
run rsqrt_overlap "assert:rsqrt_unit: sum accepted while busy" rsqrt_tb +overlap=100
run chol_bad_beat "address" chol_tb +corrupt_beat=40
run chol_bad_zero "ev_zero" chol_tb +corrupt_zero=1
run chol_bad_shift "shift" chol_tb +corrupt_shift=1
run chol_bad_floor "ev_clamp" chol_tb +corrupt_floor=1
run chol_cycle_limit "cycles, above" chol_tb +max_cycles=1000
run chol_latency_limit "registers with both ends" chol_tb +limit=15
run chol_early_last "beats accepted" chol_tb +early_last=1
run chol_no_free "still ready after fac_free" chol_tb +skip_free=1
run chol_no_reset_load "ld_ready high in reset" chol_tb +reset_after=60 +reset_cycles=0
run chol_no_reset_done "fac_ready set in reset" chol_tb +reset_after=1900 +reset_cycles=0
run chol_lane_collision "assert:chol_unit: lane read and own access on bank 1" chol_tb +collide=40

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
