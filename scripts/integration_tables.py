"""Tables for the integration notes from a sign-off run's timing tables
(timing/MODE/CORNER/sta.tsv of `signoff run`): the clock arrival at the
register clock pins of each clock at each corner, and the worst setup and
hold slack of the port paths, by interface.

usage: python3 scripts/integration_tables.py SIGNOFF_OUT [MODE]

A port path is a slack row whose start point (input) or end point (output)
is a port: a name without a pin. Each port is grouped by its interface, the
prefix before its first underscore (wr0, wr1 and so on stay apart). Writes
both tables in reStructuredText list-table form to standard output. Fails
when a table is missing, a row cannot be read, or a corner has no port path
or no clock sink.
"""
import os
import sys

CORNERS = ("SS", "TT", "FF")


def interface(port):
    return port.split("[")[0].split("_")[0]


def read_corner(path):
    if not os.path.isfile(path):
        raise SystemExit(f"integration_tables: no timing table {path}")
    ports = {}
    worst = {}
    sinks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3:
                    raise SystemExit(f"integration_tables: {path}:{number}: unreadable port row")
                ports[fields[1]] = fields[2]
            elif fields[0] == "sink":
                if len(fields) < 4:
                    raise SystemExit(f"integration_tables: {path}:{number}: unreadable sink row")
                try:
                    sinks.setdefault(fields[1], []).append(float(fields[3]) * 1000.0)
                except ValueError:
                    raise SystemExit(f"integration_tables: {path}:{number}: arrival {fields[3]!r} is not a number")
            elif fields[0] == "slack":
                if len(fields) < 7:
                    raise SystemExit(f"integration_tables: {path}:{number}: unreadable slack row")
                check, slack, end, start = fields[2].split()[-1], fields[4], fields[5], fields[6]
                try:
                    value = float(slack) * 1000.0
                except ValueError:
                    raise SystemExit(f"integration_tables: {path}:{number}: slack {slack!r} is not a number")
                for name, direction in ((start, "input"), (end, "output")):
                    if "/" in name or not name:
                        continue
                    key = (interface(name), direction, check)
                    if key not in worst or value < worst[key]:
                        worst[key] = value
    clocks_and_scan = {"clk", "rst", "scan"}
    worst = {key: value for key, value in worst.items() if key[0] not in clocks_and_scan}
    if not worst:
        raise SystemExit(f"integration_tables: no port path in {path}")
    if not sinks:
        raise SystemExit(f"integration_tables: no clock sink in {path}")
    return worst, sinks


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def main(out, mode):
    tables = {}
    arrivals = {}
    for corner in CORNERS:
        tables[corner], arrivals[corner] = read_corner(os.path.join(out, "timing", mode, corner, "sta.tsv"))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - " + "\n     - ".join(["clock", "clock pins"] +
                                       [f"{corner} min / median / max (ps)" for corner in CORNERS]))
    for clock in sorted(arrivals["SS"]):
        cells = [clock, f"{len(arrivals['SS'][clock]):,}"]
        for corner in CORNERS:
            values = arrivals[corner].get(clock, [])
            cells.append(f"{min(values):.1f} / {median(values):.1f} / {max(values):.1f}" if values else "")
        print("   * - " + "\n     - ".join(cells))
    print()
    keys = sorted({(name, direction) for table in tables.values() for name, direction, _ in table})
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["interface", "direction"] + [f"{check} {corner} (ps)" for corner in CORNERS for check in ("setup", "hold")
                                           if not (check == "setup" and corner == "FF")]
    print("   * - " + "\n     - ".join(header))
    for name, direction in keys:
        cells = [name, direction]
        for corner in CORNERS:
            for check in ("setup", "hold"):
                if check == "setup" and corner == "FF":
                    continue
                value = tables[corner].get((name, direction, check))
                cells.append("" if value is None else f"{value:+.1f}")
        print("   * - " + "\n     - ".join(cells))
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else "func"))
