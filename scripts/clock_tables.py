"""Reader of the clock tables that clock_tree.tcl writes."""
from collections import namedtuple

Row = namedtuple("Row", "clock role pin cell slew arrival")
ROLES = {"source", "driver", "tree", "register", "macro", "other"}


class TableError(Exception):
    pass


def read_table(path):
    """Returns the header fields and the rows; any line that does not parse is an error."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("# mode "):
        raise TableError(f"{path}: no header line")
    words = lines[0][2:].split()
    header = {"mode": words[1], "corner": words[3],
              "parasitics": " ".join(words[5:words.index("def")]), "def": words[words.index("def") + 1]}
    if not lines[-1].startswith("# end "):
        raise TableError(f"{path}: cut short, no end line")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ROLES:
            raise TableError(f"{path}:{number}: unreadable line {line!r}")
        clock, role, pin, cell, slew, arrival = fields
        if slew == "none":
            raise TableError(f"{path}:{number}: no slew at {pin}")
        if role in ("register", "macro") and arrival == "none":
            raise TableError(f"{path}:{number}: no clock arrival at {pin}")
        rows.append(Row(clock, role, pin, cell, float(slew), None if arrival == "none" else float(arrival)))
    if int(lines[-1].split()[2]) != len(rows):
        raise TableError(f"{path}: {len(rows)} rows where the end line counts {lines[-1].split()[2]}")
    sinks = {row.pin for row in rows if row.role in ("register", "macro")}
    expected = int(lines[-1].split()[4])
    if len(sinks) != expected or not expected:
        raise TableError(f"{path}: the walk reached {len(sinks)} of {expected} register and SRAM clock pins")
    return header, rows
