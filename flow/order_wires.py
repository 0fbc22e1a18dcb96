# Orders every routed signal net's wire again from its shapes, in place, on the routed database.
#
# The detailed router can end one path of a net's wire on a point of another path without a junction
# between them. LVS reads the shapes and joins the two, but the extraction follows the wire's paths,
# and gives such a net two unjoined halves: sign-off's parasitics check read net27363 of r25 (a
# buffer and seven gates) as partial, through both of r25's ECO rounds. odb's orderWires rebuilds
# each wire as one tree from its shapes (on that net: the loose path then starts from a junction on
# the other). Usage: openroad -python -exit flow/order_wires.py DATABASE
import sys

import odb
from openroad import Design, Tech


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: order_wires.py DATABASE")
    path = sys.argv[1]
    # the Tech object must outlive the design: a temporary one is freed, and readDb then crashes
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        sys.exit(f"order_wires: no block in {path}")
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        net.setWireOrdered(False)
        count += 1
    if count == 0:
        sys.exit(f"order_wires: no routed signal net in {path}")
    odb.orderWires(design.getLogger(), block)
    unordered = [net.getName() for net in block.getNets()
                 if net.getWire() is not None and not net.isSpecial()
                 and net.getSigType() not in ("POWER", "GROUND") and not net.isWireOrdered()]
    if unordered:
        sys.exit(f"order_wires: {len(unordered)} nets left unordered, first {unordered[0]}")
    odb.write_db(block.getDataBase(), path)
    print(f"order_wires: {count} routed signal nets ordered in {path}")


main()
