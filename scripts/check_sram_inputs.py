#!/usr/bin/env python3
"""Check that every functional SRAM input is driven by a flip-flop whose reset is held inactive.

An asynchronous reset must never move an SRAM pin between clock edges, so each enable,
address, data and mask pin of every kit SRAM has to come, through buffers or inverters
only, from a flip-flop whose RESET_B is tied high, or from a constant. Clock, delay
select and BIST pins are left out.

usage: check_sram_inputs.py NETLIST.v
"""

import re
import sys

SKIPPED_PIN = re.compile(r"^[AB]_(CLK|DLY|BIST_\w+)$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def split_items(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    items = []
    for token in re.findall(r"\\\S+|[^\s,]+", text):
        items.append(token.rstrip())
    return items


def parse(path):
    source = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(source):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = split_items(net)
        instances[name] = (cell, pins)
    return instances


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    instances = parse(sys.argv[1])
    if not instances:
        sys.exit(f"FAIL: no instances read from {sys.argv[1]}")

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and cell.startswith("sg13g2_"):
                for net in nets:
                    driver[net] = (name, cell, pin)

    def tied_high(net):
        if net in ("1'b1", "1'h1"):
            return True
        source = driver.get(net)
        return source is not None and source[1] == "sg13g2_tiehi"

    def origin(net, depth=0):
        if re.match(r"^\d+'[bh][01]$", net):
            return "constant", None
        source = driver.get(net)
        if source is None:
            return "undriven", net
        name, cell, pin = source
        if cell == "sg13g2_tiehi" or cell == "sg13g2_tielo":
            return "constant", None
        if PASS_THROUGH.match(cell) and depth < 16:
            inputs = instances[name][1]
            return origin(inputs["A"][0], depth + 1)
        if FLOP.match(cell):
            reset = instances[name][1].get("RESET_B", ["1'b1"])[0]
            if tied_high(reset):
                return "flop", None
            return "reset flop", name
        return "logic", f"{name} ({cell})"

    macros = [n for n, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13_")]
    if not macros:
        sys.exit("FAIL: no SRAM macro found")
    failures = 0
    checked = 0
    for macro in sorted(macros):
        for pin, nets in sorted(instances[macro][1].items()):
            if SKIPPED_PIN.match(pin) or pin.endswith("DOUT"):
                continue
            for position, net in enumerate(nets):
                bit = len(nets) - 1 - position
                checked += 1
                kind, where = origin(net)
                if kind not in ("flop", "constant"):
                    failures += 1
                    if failures <= 20:
                        print(f"FAIL {macro}/{pin}[{bit}]: driven by {kind} {where}")
    print(f"{len(macros)} SRAMs, {checked} input bits, {failures} not from a reset-free flop or a constant")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
