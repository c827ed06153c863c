#!/usr/bin/env python3
"""Modulo schedule of the solver lane and its package, rtl/capon_sched_pkg.sv."""

import argparse
import sys
from pathlib import Path

SIZE = 16
SLOTS = 136
SPAN_LIMIT = 2 * SLOTS
STEER_WORDS = 8
STEER_SPACING = 8
LANE_LIMIT = 8
HOLDS = 2
REGS_LIMIT = 19
DEFAULT_LAT = 4
RSQ_SPACING = 2
TABLE = 256


class ScheduleError(Exception):
    pass


def operations():
    ops = []
    for j in range(SIZE):
        ops.append(("rsq", j, j))
        for i in range(j + 1, SIZE):
            ops.append(("mac", i, j))
    return ops


def predecessors(op):
    kind, i, j = op
    if kind == "rsq":
        return [("mac", j, j - 1)] if j > 0 else []
    deps = [("rsq", j, j)]
    if j > 0:
        deps.append(("mac", i, j - 1))
    return deps


def is_first(op):
    kind, i, j = op
    return j == 0


def steering_element(op):
    return op[1]


def steering_layout(first, spacing):
    """Word 0 is read in the last slots of the period before its generation,
    the others in the generation's own period."""
    return [SLOTS - STEER_SPACING] + [first + spacing * (w - 1) for w in range(1, STEER_WORDS)]


def steer_ahead(steer):
    return [1 if w == 0 else 0 for w in range(len(steer))]


def capture_time(steer, w, k):
    """Time of lane k's capture of word w, counted from its generation's slot 0."""
    return steer[w] + k - (SLOTS if steer_ahead(steer)[w] else 0)


def overwrite_time(steer, w, k):
    """Time at which lane k loads the next word into the hold register of word w."""
    later = w + HOLDS
    if later < len(steer):
        return capture_time(steer, later, k)
    return capture_time(steer, later - len(steer), k) + SLOTS


def windows(steer):
    """Times at which the first uses of word w may lie in every lane."""
    spans = []
    for w in range(len(steer)):
        low = max(capture_time(steer, w, k) + 1 for k in range(LANE_LIMIT))
        high = min(overwrite_time(steer, w, k) for k in range(LANE_LIMIT))
        spans.append((low, min(high, SLOTS - 1)))
    return spans


def build(lat, steer):
    ops = operations()
    successors = {op: [] for op in ops}
    for op in ops:
        for pred in predecessors(op):
            successors[pred].append(op)

    window = {}
    spans = windows(steer)
    for op in ops:
        if is_first(op):
            window[op] = spans[steering_element(op) // 2]

    height = {}
    for op in reversed(ops):
        height[op] = max((height[s] + lat for s in successors[op]), default=0)
    depth = {}
    for op in ops:
        depth[op] = max([depth[p] + lat for p in predecessors(op)] + [window.get(op, (0, 0))[0]])

    # backward list scheduling from the sink rsq(15): at each time take a
    # ready first use whose window closes soonest, else the ready op that
    # lies deepest, so the ops nearest the source keep the early slots that
    # the previous generation's tail leaves free
    tie_breaks = [
        lambda op: 0,
        lambda op: op[1],
        lambda op: -op[1],
        lambda op: op[2],
        lambda op: -op[2],
    ]
    for last in range(height[ops[0]], SPAN_LIMIT):
        for tie in tie_breaks:
            times = backward(ops, successors, depth, window, lat, last, tie)
            if times is not None:
                return times
    raise ScheduleError(f"no schedule within {SPAN_LIMIT} cycles for LAT {lat}")


def backward(ops, successors, depth, window, lat, last, tie):
    # the source rsq(0) opens the generation in slot 0
    source = ops[0]
    times = {source: 0}
    used = [False] * SLOTS
    rsq_slot = [False] * SLOTS
    used[0] = True
    rsq_slot[0] = True
    remaining = list(ops[1:])
    for t in range(last, -1, -1):
        if not remaining:
            break
        if used[t % SLOTS]:
            continue
        near_rsq = any(rsq_slot[(t + d) % SLOTS] for d in range(1 - RSQ_SPACING, RSQ_SPACING))
        ready = [
            op for op in remaining
            if depth[op] <= t
            and t <= window.get(op, (0, SPAN_LIMIT))[1]
            and not (op[0] == "rsq" and near_rsq)
            and all(s in times and times[s] - lat >= t for s in successors[op])
        ]
        if not ready:
            continue
        bound = [op for op in ready if op in window]
        if bound:
            op = max(bound, key=lambda o: (window[o][0], depth[o], tie(o)))
        else:
            op = max(ready, key=lambda o: (depth[o], tie(o)))
        times[op] = t
        used[t % SLOTS] = True
        if op[0] == "rsq":
            rsq_slot[t % SLOTS] = True
        remaining.remove(op)
    if remaining:
        return None
    return times


def entry_accesses(e):
    """Ops that read and that write register-file entry e (b(e), then y(e))."""
    reads = [("mac", i, e) for i in range(e + 1, SIZE)]
    reads += [("mac", e, j) for j in range(1, e)]
    if e > 0:
        reads.append(("rsq", e, e))
    writes = [("mac", e, j) for j in range(e)] + [("rsq", e, e)]
    first = ("rsq", 0, 0) if e == 0 else ("mac", e, 0)
    return reads, writes, first


def shared_conflicts(times, lat, e, offset):
    """Accesses of entry e that meet those of the generation `offset` later."""
    reads, writes, first = entry_accesses(e)
    # the later generation's first write lands at the end of cycle
    # offset + t(first) + lat - 1
    landing = offset + times[first] + lat - 1
    errors = []
    for op in reads:
        if times[op] > landing:
            errors.append(f"{op} reads entry {e} after the write of the generation {offset} later")
    for op in writes:
        if times[op] >= offset + times[first]:
            errors.append(f"{op} writes entry {e} after the generation {offset} later")
    return errors


def register_map(times, lat):
    """Entries that two generations in flight hold at once get a second register."""
    twice = [e for e in range(SIZE) if shared_conflicts(times, lat, e, SLOTS)]
    second = list(range(SIZE))
    for n, e in enumerate(twice):
        second[e] = SIZE + n
    return second


def search(lat):
    """First layout of the steering reads, in order of the first word's slot
    and the spacing, for which a schedule meets every check."""
    failures = []
    for spacing in range(STEER_SPACING, 2 * STEER_SPACING):
        for first in range(0, SLOTS):
            steer = steering_layout(first, spacing)
            if steer[-1] + STEER_SPACING > steer[0]:
                break
            try:
                times = build(lat, steer)
                second = register_map(times, lat)
                check(times, steer, second, lat)
            except ScheduleError as error:
                failures.append(f"steering slots {steer}: {str(error).splitlines()[0]}")
                continue
            return times, steer, second
    raise ScheduleError("no steering layout gives a schedule:\n" + "\n".join(failures[-5:]))


def check(times, steer, second, lat):
    errors = []

    by_slot = {}
    for op, t in times.items():
        if not 0 <= t < SPAN_LIMIT:
            errors.append(f"{op} at time {t} is outside 0 to {SPAN_LIMIT - 1}")
        by_slot.setdefault(t % SLOTS, []).append(op)
    for slot in range(SLOTS):
        held = by_slot.get(slot, [])
        if len(held) != 1:
            errors.append(f"slot {slot} holds {len(held)} ops: {held}")
    if len(times) != SLOTS:
        errors.append(f"{len(times)} ops scheduled, {SLOTS} expected")

    for op in operations():
        if op not in times:
            errors.append(f"{op} is not scheduled")
            continue
        for pred in predecessors(op):
            gap = times[op] - times[pred]
            if gap < lat:
                errors.append(f"{pred} -> {op}: {gap} cycles, LAT is {lat}")

    rsq_slots = sorted(t % SLOTS for op, t in times.items() if op[0] == "rsq")
    for n, slot in enumerate(rsq_slots):
        gap = (rsq_slots[(n + 1) % len(rsq_slots)] - slot) % SLOTS
        if gap < RSQ_SPACING:
            errors.append(f"rsq ops in slots {slot} and {slot + gap} are closer than {RSQ_SPACING}")

    for op, t in times.items():
        if is_first(op) and t >= SLOTS:
            errors.append(f"{op} reads a hold register but is late (time {t})")

    if len(steer) != STEER_WORDS:
        errors.append(f"{len(steer)} steering slots, {STEER_WORDS} expected")
    for w, start in enumerate(steer):
        if not 0 <= start <= SLOTS - LANE_LIMIT:
            errors.append(f"steering word {w} at slot {start}: lane {LANE_LIMIT - 1} would read past the period")
    for a in range(len(steer)):
        for b in range(a + 1, len(steer)):
            gap = abs(steer[a] - steer[b])
            if min(gap, SLOTS - gap) < STEER_SPACING:
                errors.append(f"steering slots {a} and {b} are closer than {STEER_SPACING}")

    # every lane: a word is in its hold register before its first uses, and
    # the next word for that register arrives only after both
    uses = {}
    for op, t in times.items():
        if is_first(op):
            uses.setdefault(steering_element(op) // 2, []).append((op, t))
    for w in range(len(steer)):
        if len(uses.get(w, [])) != 2:
            errors.append(f"steering word {w} has {len(uses.get(w, []))} first uses, 2 expected")
        for k in range(LANE_LIMIT):
            loaded = capture_time(steer, w, k)
            replaced = overwrite_time(steer, w, k)
            for op, t in uses.get(w, []):
                if t <= loaded:
                    errors.append(f"lane {k}: {op} at {t} comes before word {w} is loaded at {loaded}")
                if t > replaced:
                    errors.append(f"lane {k}: {op} at {t} comes after the hold register of word {w} is reloaded at {replaced}")

    for e in range(SIZE):
        errors += shared_conflicts(times, lat, e, 2 * SLOTS)
        if second[e] == e:
            errors += shared_conflicts(times, lat, e, SLOTS)
    if sorted(set(second)) != sorted(second):
        errors.append(f"register map {second} gives two entries one register")
    if max(second) + 1 > REGS_LIMIT:
        errors.append(f"{max(second) + 1} register-file entries, at most {REGS_LIMIT}")

    if errors:
        raise ScheduleError("\n".join(errors))


def table(times):
    slot_op = {}
    for op, t in times.items():
        slot_op[t % SLOTS] = (op, t)
    return [slot_op[s] for s in range(SLOTS)]


def array(name, width, values, per_line=16):
    kind = "logic" if width == 1 else f"logic [{width - 1}:0]"
    lines = []
    for start in range(0, len(values), per_line):
        chunk = values[start:start + per_line]
        lines.append("    " + ", ".join(f"{width}'d{v}" for v in chunk))
    body = ",\n".join(lines)
    return f"  localparam {kind} {name} [{len(values)}] = '{{\n{body}\n  }};\n"


def padded(values):
    # slot tables cover every 8-bit slot number, so no read can pass their end
    return values + [0] * (TABLE - len(values))


def package(times, steer, second, lat):
    rows = table(times)
    span = max(times.values()) + 1
    rsq = [1 if op[0] == "rsq" else 0 for op, _ in rows]
    row_i = [op[1] for op, _ in rows]
    col_j = [op[2] for op, _ in rows]
    late = [1 if t >= SLOTS else 0 for _, t in rows]
    first = [1 if is_first(op) else 0 for op, _ in rows]

    fac_l = []
    for i in range(SIZE):
        fac_l.append([times[("mac", i, j)] % SLOTS if i > j else 0 for j in range(SIZE)])
    fac_r = [times[("rsq", j, j)] % SLOTS for j in range(SIZE)]

    text = "// generated by model/schedule.py, do not edit\n"
    text += "package capon_sched_pkg;\n\n"
    text += f"  localparam int SLOTS = {SLOTS};\n"
    text += f"  localparam int LAT = {lat};\n"
    text += f"  localparam int SPAN = {span};\n"
    text += f"  localparam int REGS = {max(second) + 1};\n\n"
    text += array("SLOT_RSQ", 1, padded(rsq)) + "\n"
    text += array("SLOT_I", 4, padded(row_i)) + "\n"
    text += array("SLOT_J", 4, padded(col_j)) + "\n"
    text += array("SLOT_LATE", 1, padded(late)) + "\n"
    text += array("SLOT_FIRST", 1, padded(first)) + "\n"

    lines = []
    for i in range(SIZE):
        lines.append("    '{" + ", ".join(f"8'd{v}" for v in fac_l[i]) + "}")
    text += "  localparam logic [7:0] FAC_SLOT_L [16][16] = '{\n" + ",\n".join(lines) + "\n  };\n\n"
    text += array("FAC_SLOT_R", 8, fac_r) + "\n"
    text += array("STEER_SLOT", 8, steer) + "\n"
    text += array("STEER_AHEAD", 1, steer_ahead(steer)) + "\n"
    text += array("ENTRY_SECOND", 5, second)
    text += "\nendpackage\n"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lat", type=int, default=DEFAULT_LAT,
                        help="lane dependency distance the schedule is built for")
    parser.add_argument("--check-lat", type=int,
                        help="dependency distance to check against (default: --lat)")
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "rtl" / "capon_sched_pkg.sv")
    parser.add_argument("--no-write", action="store_true", help="check and print only")
    parser.add_argument("--move-steer", metavar="WORD,SLOTS",
                        help="check with one steering slot moved, which must fail")
    args = parser.parse_args(argv)

    check_lat = args.check_lat if args.check_lat is not None else args.lat
    try:
        times, steer, second = search(args.lat)
        if args.move_steer:
            word, delta = (int(x) for x in args.move_steer.split(","))
            steer = list(steer)
            steer[word] += delta
        check(times, steer, second, check_lat)
    except ScheduleError as error:
        print(f"schedule check failed:\n{error}", file=sys.stderr)
        return 1

    span = max(times.values()) + 1
    late = sum(1 for t in times.values() if t >= SLOTS)
    twice = [e for e in range(SIZE) if second[e] != e]
    print(f"LAT {args.lat}, span {span}, late ops {late}, steering slots {steer}, "
          f"entries held twice {twice}")
    if not args.no_write:
        args.output.write_text(package(times, steer, second, args.lat))
        print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
