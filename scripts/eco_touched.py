import os
import sys

import odb

# Fill is placed anew in every round and taps never change, so neither
# counts as an instance here.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")


def read_instances(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None:
        return None
    instances = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        instances[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return instances


def main(start_path, round_path, limit_pct):
    start = read_instances(start_path)
    now = read_instances(round_path)
    for path, instances in ((start_path, start), (round_path, now)):
        if instances is None:
            print(f"eco_touched: cannot read {path}")
            return 2
    if not start:
        print(f"eco_touched: no instances in {start_path}")
        return 2

    added = len(now.keys() - start.keys())
    removed = len(start.keys() - now.keys())
    resized = moved = 0
    for name in start.keys() & now.keys():
        master, location, orient = start[name]
        if now[name][0] != master:
            resized += 1
        elif now[name][1:] != (location, orient):
            moved += 1

    touched = added + removed + resized + moved
    share = 100.0 * touched / len(start)
    print(f"eco_touched: {added} added, {removed} removed, {resized} resized, {moved} moved")
    print(f"eco_touched: {touched} of {len(start)} A0 instances touched ({share:.3f}%), limit {limit_pct:g}%")
    return 0 if share <= limit_pct else 1


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print("usage: openroad -python -exit scripts/eco_touched.py A0_DATABASE ROUND_DATABASE [LIMIT_PCT]")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) == 4 else 4.0))
