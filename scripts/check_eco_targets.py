#!/usr/bin/env python3
"""ECO targets as the ECO timing runs read them: hold uncertainty on every clock and every transition limit, mode by mode."""
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def clock_names(text):
    """Names in a target list such as 'clk', '{clk hclk}' or '[get_clocks {clk}]'."""
    text = re.sub(r"\[get_clocks\s+", "", text)
    return [name for name in re.split(r"[\s{}\[\]]+", text) if name]


def configured_modes(path):
    """Modes of a configuration and of the files it includes, the included ones first."""
    table = tomllib.loads(path.read_text())
    included = table.get("include", [])
    modes = []
    for name in [included] if isinstance(included, str) else included:
        modes.extend(configured_modes(Path(name)))
    return modes + table.get("mode", [])


def read_constraints(path):
    clocks = []
    hold = {}
    transitions = []
    unread = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith(("create_clock", "create_generated_clock")):
            match = re.search(r"-name\s+(\{[^}]*\}|\S+)", line)
            if not match:
                unread.append((number, line))
                continue
            clocks.extend(clock_names(match.group(1)))
        elif line.startswith("set_clock_uncertainty"):
            if re.search(r"-(rise_|fall_)?(from|to)\b", line):
                match = re.match(rf"set_clock_uncertainty\s+.*?(-setup|-hold)?\s+({NUMBER})\s*$", line)
                if not match:
                    unread.append((number, line))
                    continue
                if match.group(1) in (None, "-hold"):
                    hold.setdefault("(between clocks)", []).append(float(match.group(2)))
                continue
            match = re.match(rf"set_clock_uncertainty\s+(?:(-setup|-hold)\s+)?({NUMBER})\s+(.+)$", line)
            if not match:
                unread.append((number, line))
                continue
            if match.group(1) in (None, "-hold"):
                for name in clock_names(match.group(3)):
                    hold.setdefault(name, []).append(float(match.group(2)))
        elif line.startswith("set_max_transition"):
            match = re.match(rf"set_max_transition\s+((?:-\S+\s+)*)({NUMBER})\s+(.+)$", line)
            if not match:
                unread.append((number, line))
                continue
            transitions.append((float(match.group(2)), (match.group(1) + match.group(3)).strip()))
    return clocks, hold, transitions, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--hold-uncertainty", required=True, type=float)
    parser.add_argument("--max-transition", required=True, type=float)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--time-limit", type=int, default=1800)
    args = parser.parse_args()

    if not args.def_file.is_file():
        print(f"fail layout: {args.def_file} is missing")
        return 1
    modes = configured_modes(args.config)
    if not modes:
        print(f"fail modes: {args.config} names no mode")
        return 1

    args.work.mkdir(parents=True, exist_ok=True)
    failed = False
    for mode in modes:
        name = mode["name"]
        sdc_files = mode.get("sdc", [])
        missing = [sdc_file for sdc_file in sdc_files if not Path(sdc_file).is_file()]
        if missing or not sdc_files:
            print(f"fail read/{name}: {' '.join(missing) or 'no constraint file'} missing")
            failed = True
            continue
        output = args.work / f"{name}.sdc"
        output.unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_DEF=str(args.def_file), CHECK_SDC=" ".join(sdc_files),
                           CHECK_OUTPUT=str(output), SIGNOFF_MODE=name,
                           SIGNOFF_CORNER="slow_1p08V_125C", SIGNOFF_ROLE="slow")
        environment.update({key: str(value) for key, value in mode.get("vars", {}).items()})
        log = args.work / f"{name}.log"
        try:
            with log.open("w") as stream:
                result = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/eco_constraints.tcl"],
                                        env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.time_limit)
        except subprocess.TimeoutExpired:
            print(f"fail read/{name}: timed out after {args.time_limit} s, see {log}")
            failed = True
            continue
        if result.returncode != 0 or not output.is_file():
            print(f"fail read/{name}: the timing session ended with {result.returncode}, see {log}")
            failed = True
            continue
        errors = [line for line in log.read_text().splitlines() if re.match(r"\[?(ERROR|Error)", line)]
        if errors:
            print(f"fail read/{name}: {errors[0]}")
            failed = True
            continue

        clocks, hold, transitions, unread = read_constraints(output)
        for number, line in unread:
            print(f"fail unread/{name}: line {number} of {output}: {line}")
            failed = True
        if not clocks:
            print(f"fail clocks/{name}: no clock defined")
            failed = True
        for clock in clocks + [key for key in hold if key not in clocks]:
            values = hold.get(clock)
            if not values:
                print(f"fail hold uncertainty/{name}: {clock} has none (at least {args.hold_uncertainty} ns)")
                failed = True
            elif min(values) < args.hold_uncertainty - 1e-9:
                print(f"fail hold uncertainty/{name}: {clock} {min(values):g} ns (at least {args.hold_uncertainty} ns)")
                failed = True
            else:
                print(f"ok   hold uncertainty/{name}: {clock} {min(values):g} ns (at least {args.hold_uncertainty} ns)")
        design = [value for value, target in transitions if target == "[current_design]"]
        if not design:
            print(f"fail max transition/{name}: none set on the design (at most {args.max_transition} ns)")
            failed = True
        for value, target in transitions:
            verdict = "ok  " if value <= args.max_transition + 1e-9 else "fail"
            failed |= verdict == "fail"
            print(f"{verdict} max transition/{name}: {value:g} ns on {target} (at most {args.max_transition} ns)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
