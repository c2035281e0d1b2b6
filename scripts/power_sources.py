import os
import sys

import odb

PITCH = 50.0
PAD = 16.0
ALONG = (-6.0, 0.0, 6.0)


def straps(block, net_name, layer, dbu):
    net = block.findNet(net_name)
    if net is None:
        return []
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            found.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return sorted(found)


def lattice(length, step):
    count = int((length - PAD) // step)
    first = (length - count * step) / 2.0
    return [first + index * step for index in range(count + 1)]


def main(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None:
        print(f"power_sources: cannot read {path}", file=sys.stderr)
        return 2
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu

    # VDD on the even points of a half-pitch lattice centred on the die, VSS on the odd ones
    columns = lattice(width, PITCH / 2)
    rows = lattice(height, PITCH / 2)
    sites = {"VDD": [], "VSS": []}
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            if i % 2 == 0 and j % 2 == 0:
                sites["VDD"].append((x, y))
            elif i % 2 == 1 and j % 2 == 1:
                sites["VSS"].append((x, y))

    print(f"# {len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS sites, {PITCH:g} um apart on each rail, {PAD:g} um pads")
    print("[power.sources]")
    for net_name, centres in sites.items():
        wires = straps(block, net_name, "M9", dbu)
        if not wires:
            print(f"power_sources: {net_name} has no M9 straps in {path}", file=sys.stderr)
            return 1
        lines = []
        for x, y in centres:
            under = [w for w in wires if w[0] >= x - PAD / 2 and w[1] <= x + PAD / 2 and w[2] <= y - PAD / 2 and w[3] >= y + PAD / 2]
            if not under:
                print(f"power_sources: no {net_name} strap under the pad at {x:.3f} {y:.3f}", file=sys.stderr)
                return 1
            for w in under:
                centre = (w[0] + w[1]) / 2
                lines.append(", ".join(f'["M9", {centre:.3f}, {y + offset:.3f}]' for offset in ALONG))
        print(f"{net_name} = [")
        print(",\n".join(f"  {line}" for line in lines))
        print("]")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: openroad -python -no_init -exit -no_splash scripts/power_sources.py DATABASE", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
