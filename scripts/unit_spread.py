"""Where each unit's registers lie on a placed database, and where the SRAM macros stand.

Run with 'openroad -python -exit scripts/unit_spread.py DATABASE'. Registers keep their RTL names
in the flat netlist, so a unit is the first level of an instance name; combinational cells have
generated names and are not counted. For each unit of 500 registers or more it prints the 5th and
95th percentiles of x and y and the 100 um bands in y that hold more than 2% of its registers.
"""
import collections
import os
import sys

import odb
from openroad import Design, Tech  # noqa: F401  (loads the database module)


def main(path):
    if not os.path.isfile(path):
        sys.exit(f"unit spread: cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"unit spread: no chip in {path}")
    block = chip.getBlock()
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            print(f"macro {inst.getName():22s} x {box.xMin() / 1000:.0f}-{box.xMax() / 1000:.0f}"
                  f" y {box.yMin() / 1000:.0f}-{box.yMax() / 1000:.0f}")
    units = collections.defaultdict(list)
    for inst in block.getInsts():
        name = inst.getName()
        if "." not in name or not inst.getMaster().isSequential():
            continue
        x, y = inst.getLocation()
        units[name.split(".")[0]].append((x / 1000, y / 1000))
    if not units:
        sys.exit(f"unit spread: no named registers in {path}")
    for unit, points in sorted(units.items()):
        count = len(points)
        if count < 500:
            continue
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        bands = collections.Counter(int(y // 100) * 100 for y in ys)
        listed = " ".join(f"{band}:{n}" for band, n in sorted(bands.items()) if n > count / 50)
        print(f"{unit:20s} {count:6d} x {xs[count // 20]:.0f}-{xs[19 * count // 20]:.0f}"
              f" y {ys[count // 20]:.0f}-{ys[19 * count // 20]:.0f}  y bands {listed}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/unit_spread.py DATABASE")
    main(sys.argv[1])
