"""Text map of the static IR drop that the sign-off tool writes.

Reads build/signoff/NAME/ir/NET.voltage.csv (instance, terminal, layer, x, y,
voltage) and prints, for each 20 um square of the die, the largest drop from
the nominal supply in millivolts: VDD below nominal, VSS above 0 V.

    python3 scripts/ir_map.py build/signoff/lugger_ise/ir 0.7
"""
import csv
import os
import sys

BIN_UM = 20.0


def drop_map(path, net, nominal):
    worst = {}
    rows = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = (nominal - volts) if net == "VDD" else volts
            key = (int(x // BIN_UM), int(y // BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop * 1000.0)
            rows += 1
    if not rows:
        raise SystemExit(f"ir_map: {path} has no rows")
    return worst, rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: python3 scripts/ir_map.py IR_DIR NOMINAL_VOLTS")
    folder, nominal = sys.argv[1], float(sys.argv[2])
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            raise SystemExit(f"ir_map: {path} is missing")
        worst, rows = drop_map(path, net, nominal)
        columns = max(x for x, _ in worst) + 1
        lines = max(y for _, y in worst) + 1
        print(f"{net}: worst drop in mV per {BIN_UM:g} um square, north at the top, from {rows} points")
        print("      " + "".join(f"{int(x * BIN_UM):>5}" for x in range(columns)))
        for y in reversed(range(lines)):
            cells = "".join(f"{worst[(x, y)]:5.0f}" if (x, y) in worst else "    ." for x in range(columns))
            print(f"{int(y * BIN_UM):>5} {cells}")
        print()


if __name__ == "__main__":
    main()
