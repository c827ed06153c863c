#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
UNITS = ["sync_2ff", "reset_ctrl", "ahb_bridge", "csr"]
TESTS = ["regs", "fabric", "core", "both"]
SEEDS = [1, 2]

# (name, file, [(text, replacement)], test, check that must fail)
MUTANTS = [
    ("pulses_reset", "csr", [("cfg_pulses    <= 8'd1;", "cfg_pulses    <= 8'd2;")],
     "regs", "reset_values"),
    ("load_bit0", "csr", [("cfg_load <= hs_wdata[15:0];", "cfg_load <= {hs_wdata[15:1], 1'b0};")],
     "regs", "reg_rw"),
    ("start_always", "csr", [("ctrl_start <= hs_wdata[0];", "ctrl_start <= 1'b1;")],
     "regs", "ctrl_start"),
    ("frames_on_write", "csr", [("end else if (ev_frame) begin", "end else if (ev_frame || reg_write) begin")],
     "regs", "ro_write"),
    ("clear_wins", "csr", [("(sticky & ~sticky_clear) | sticky_set", "(sticky | sticky_set) & ~sticky_clear")],
     "regs", "status"),
    ("irq_unmasked", "csr", [("irq_src <= sticky[0] & cfg_irq_en;", "irq_src <= sticky[0];")],
     "regs", "irq"),
    ("pulses_zero", "csr", [("hs_write && offset == REG_PULSES && hs_wdata[7:0] == 8'd0",
                             "1'b0 && offset == REG_PULSES")],
     "regs", "error_value"),
    ("error_writes", "csr", [("hs_write & !reg_error;", "hs_write;")],
     "regs", "error_no_change"),
    ("size_check", "ahb_bridge", [("(ahb_hsize != 3'b010)", "(ahb_hsize == 3'b111)")],
     "regs", "error_size"),
    ("map_check", "ahb_bridge", [("| !map_hit;", "| 1'b0;")],
     "regs", "error_map"),
    ("error_shape", "ahb_bridge", [("ahb_hreadyout <= 1'b1;\n          ahb_hresp     <= 1'b1;",
                                    "ahb_hreadyout <= 1'b1;\n          ahb_hresp     <= 1'b0;")],
     "regs", "error_shape"),
    ("idle_wait", "ahb_bridge", [("ahb_hreadyout <= 1'b1;\n          ahb_hresp     <= 1'b0;\n          if (transfer)",
                                  "ahb_hreadyout <= !ahb_hsel;\n          ahb_hresp     <= 1'b0;\n          if (transfer)")],
     "regs", "protocol"),
    ("steer_address", "csr", [("stv_addr  <= hs_addr[13:2];", "stv_addr  <= {hs_addr[13:3], 1'b0};")],
     "regs", "steer_rw"),
    ("no_idle_wait", "ahb_bridge", [("settled & !ack_sync & alive_sync", "settled & alive_sync"),
                                    ("if (settled && !ack_sync) begin", "if (settled) begin")],
     "regs", "back_to_back"),
    ("no_settle", "ahb_bridge", [("assign settled = settle[1];", "assign settled = 1'b1;")],
     "fabric", "fabric_first"),
    ("request_kept", "ahb_bridge", [("hs_req        <= 1'b0;\n      ahb_hreadyout <= 1'b1;", "ahb_hreadyout <= 1'b1;")],
     "fabric", "protocol"),
    ("no_abort", "ahb_bridge", [("end else if (!alive_sync) begin", "end else if (1'b0) begin")],
     "core", "core_reset"),
    ("launch_in_reset", "ahb_bridge", [("if (alive_sync) begin\n              state  <= WAIT;", "if (1'b1) begin\n              state  <= WAIT;")],
     "core", "core_first"),
    ("no_bypass", "reset_ctrl", [("test_mode ? rst_n : release_q", "release_q")],
     "core", "reset_ctrl"),
    ("one_stage", "sync_2ff", [("q    <= meta;", "q    <= d;")],
     "core", "reset_ctrl"),
    ("both_abort", "ahb_bridge", [("end else if (!alive_sync) begin", "end else if (1'b0) begin")],
     "both", "both_resets"),
]

# (name, test, plusargs, check that must fail)
BAD_INPUTS = [
    ("short_core_reset", "core", ["+core_reset_ns=40"], "core_reset"),
    ("short_fabric_reset", "fabric", ["+fabric_reset_ns=800"], "fabric_reset"),
    ("short_both_resets", "both", ["+core_reset_ns=20", "+fabric_reset_ns=400"], "both_resets"),
    ("time_limit", "regs", ["+limit_ns=5000"], "watchdog"),
]


def verilate(out, top, sources):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "-j", "2",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY", "-Wno-ZERODLY",
               "--top-module", top, "-Mdir", str(out / "obj")] + [str(s) for s in sources]
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0:
        raise RuntimeError(f"build of {top} in {out} failed, see {log}")
    return out / "obj" / f"V{top}"


def simulate(binary, args, log):
    try:
        result = subprocess.run([str(binary)] + args, capture_output=True, text=True, timeout=300)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text = "time-out\n"
        code = -1
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failed = sorted({line.split()[1] for line in lines if line.startswith("CHECK-FAIL")})
    passed = code == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not failed
    return passed, failed


def unit_sources(rtl):
    return [HERE / "control_tb.sv"] + [rtl / f"{name}.sv" for name in UNITS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "control" / "unit"))
    parser.add_argument("--quick", action="store_true", help="clean runs only, no mutants or bad inputs")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    rows = []
    ok = True

    # clean design
    binary = verilate(build / "clean", "control_tb", unit_sources(ROOT / "rtl"))
    for test in TESTS:
        for seed in SEEDS:
            plusargs = [f"+test={test}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
            passed, failed = simulate(binary, plusargs, build / f"clean_{test}_{seed}.log")
            rows.append((f"{test} seed {seed}", "pass", "pass" if passed else "FAIL " + " ".join(failed)))
            ok &= passed

    # clock gate on the kit's cell model
    models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    cell_models = [models / "sg13g2_udp.v", models / "sg13g2_stdcell.v"]
    gate_binary = verilate(build / "clock_gate", "clock_gate_tb",
                           [HERE / "clock_gate_tb.sv", ROOT / "rtl" / "clock_gate.sv"] + cell_models)
    passed, failed = simulate(gate_binary, [], build / "clock_gate.log")
    rows.append(("clock_gate", "pass", "pass" if passed else "FAIL"))
    ok &= passed

    if not args.quick:
        # a gate that never closes
        broken = build / "mutants" / "gate_open"
        (broken / "rtl").mkdir(parents=True, exist_ok=True)
        text = (ROOT / "rtl" / "clock_gate.sv").read_text().replace(".GATE(enable)", ".GATE(1'b1)")
        (broken / "rtl" / "clock_gate.sv").write_text(text)
        gate_binary = verilate(broken / "sim", "clock_gate_tb",
                               [HERE / "clock_gate_tb.sv", broken / "rtl" / "clock_gate.sv"] + cell_models)
        passed, failed = simulate(gate_binary, [], broken / "run.log")
        caught = not passed and "clock_gate:" in failed
        rows.append(("gate always open", "fail clock_gate", "caught" if caught else "MISSED"))
        ok &= caught

        for name, test, plusargs, check in BAD_INPUTS:
            passed, failed = simulate(binary, [f"+test={test}", "+verilator+seed+1"] + plusargs,
                                      build / f"bad_{name}.log")
            caught = not passed and check in failed
            rows.append((name, f"fail {check}", "caught" if caught else "MISSED " + " ".join(failed)))
            ok &= caught

        for name, unit, edits, test, check in MUTANTS:
            folder = build / "mutants" / name
            rtl = folder / "rtl"
            rtl.mkdir(parents=True, exist_ok=True)
            for source in UNITS:
                shutil.copy(ROOT / "rtl" / f"{source}.sv", rtl)
            path = rtl / f"{unit}.sv"
            text = path.read_text()
            for old, new in edits:
                if text.count(old) != 1:
                    raise RuntimeError(f"mutant {name}: text not found once in {unit}.sv")
                text = text.replace(old, new)
            path.write_text(text)
            mutant = verilate(folder / "sim", "control_tb", unit_sources(rtl))
            passed, failed = simulate(mutant, [f"+test={test}", "+verilator+seed+1"], folder / "run.log")
            caught = not passed and check in failed
            rows.append((name, f"fail {check}", "caught" if caught else "MISSED " + " ".join(failed)))
            ok &= caught

    width = max(len(row[0]) for row in rows)
    for row in rows:
        print(f"{row[0]:<{width}}  {row[1]:<22}  {row[2]}")
    print("UNIT PASS" if ok else "UNIT FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
