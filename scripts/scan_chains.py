#!/usr/bin/env python3
"""Traces the scan chains of a DEF from scan_in to scan_out and writes their order, length and polarity."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Broken(Exception):
    pass


def read_def(path):
    masters, nets = {}, {}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[words[1]] = words[2]
            else:
                nets[words[1]] = CONNECTION.findall(" ".join(words[2:]).split(" + ")[0])
    if not masters or not nets:
        raise Broken(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def trace(masters, nets, chains):
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def next_element(net, inverted):
        """Chain elements that a net reaches through buffers and inverters, with their polarity."""
        found, queue, seen = [], [(net, inverted)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((pin, None, inverted))
                    continue
                master = masters[instance]
                if (pin == "SCD" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)):
                    found.append((instance, master, inverted))
                elif pin == "A" and BUFFER.match(master) and (instance, "X") in net_of:
                    queue.append((net_of[(instance, "X")], inverted))
                elif pin == "A" and INVERTER.match(master) and (instance, "Y") in net_of:
                    queue.append((net_of[(instance, "Y")], not inverted))
        return found

    result = []
    placed = set()
    for k in range(chains):
        port = f"scan_in[{k}]"
        net = net_of.get(("PIN", port))
        if net is None:
            raise Broken(f"{port} drives no net")
        order, latches, inverted = [], [], False
        while True:
            found = next_element(net, inverted)
            if len(found) != 1:
                where = order[-1] if order else port
                raise Broken(f"chain {k} forks or stops after {where}: reaches {[f[0] for f in found][:4]}")
            instance, master, inverted = found[0]
            if master is None:
                if instance != f"scan_out[{k}]":
                    raise Broken(f"chain {k} ends on {instance}")
                break
            if instance in placed:
                raise Broken(f"chain {k} reaches {instance} a second time")
            placed.add(instance)
            if LOCKUP.match(master):
                latches.append(len(order))
            else:
                order.append(instance)
            net = net_of.get((instance, "Q"))
            if net is None:
                raise Broken(f"{instance} has no Q net")
        result.append((order, latches, inverted))
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    left = flops - placed
    if left:
        raise Broken(f"{len(left)} scan flops on no chain, such as {sorted(left)[:3]}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True, help="one line a chain: number, length, inverted, lockup positions")
    parser.add_argument("--order", help="every chain's flops in shift order")
    args = parser.parse_args()

    try:
        masters, nets = read_def(args.def_path)
        chains = trace(masters, nets, args.chains)
    except (OSError, Broken) as error:
        print(f"FAIL  scan chains: {error}")
        return 1
    with open(args.output, "w") as table:
        for k, (order, latches, inverted) in enumerate(chains):
            table.write(f"{k} {len(order)} {int(inverted)} {','.join(map(str, latches)) or '-'}\n")
            print(f"chain {k}: {len(order)} flops, {'inverted' if inverted else 'true'} polarity, "
                  f"lockup latches after {latches or 'none'}")
    if args.order:
        with open(args.order, "w") as listing:
            for k, (order, _, _) in enumerate(chains):
                listing.writelines(f"{k} {position} {name}\n" for position, name in enumerate(order))
    return 0


if __name__ == "__main__":
    sys.exit(main())
