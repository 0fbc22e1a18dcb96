import argparse
import json
import re
import sys
from pathlib import Path

RING = 360.0
UTILIZATION = 0.52
UTILIZATION_ROOM = 0.03
HALO = 40.0
BAND = 650.0
ROW = 3.78
CHANNEL = 60.0
PAD_ROW = 320.0
STRAP = 20.0
# the BIST stage (request, write data and read registers, clock gate) of each bank that the flow
# fences (WFP_BIST_FENCES) lies within this many rows outside its halo, facing the bank's pins
# (flow/bist_fences.tcl gives it at most 7)
BIST_ROWS = 10

WEST = [f"dig_data[{bit}]" for bit in range(8)] + ["dig_clk"] + [f"dig_data[{bit}]" for bit in range(8, 16)] + ["dig_gate"]
EAST = [f"out_data[{bit}]" for bit in range(8)] + ["out_clk"] + [f"out_data[{bit}]" for bit in range(8, 16)] + ["out_valid"]
SOUTH = ["core_clk", "rst_n", "laser_fire", "VDD", "VSS", "test_mode", "scan_en", "VDD", "VSS",
         "mbist_en", "mbist_done", "VDD", "VSS", "mbist_fail", "IOVDD", "IOVSS"]
NORTH = ["IOVDD", "IOVSS", "VDD", "VSS", "IOVDD", "IOVSS", "VDD", "VSS",
         "spi_sclk", "spi_cs_n", "VDD", "VSS", "spi_mosi", "spi_miso", "irq"]
OUTPUTS = {"dig_gate", "out_clk", "out_valid", "mbist_done", "mbist_fail", "spi_miso", "irq"}
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

# each bank's orientation: R0 turns its pins south, MX north
BANKS = {"raw_bank0": "R0", "raw_bank1": "R0", "filt_bank0": "R0", "model_bank0": "R0",
         "filt_bank1": "MX", "model_bank1": "MX", "frame_bank0": "MX", "frame_bank1": "MX"}


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box(shape, block):
    return [microns(shape.xMin(), block), microns(shape.yMin(), block), microns(shape.xMax(), block), microns(shape.yMax(), block)]


def read(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def settings(config):
    found = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
        included = re.match(r"\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$", line)
        if included:
            found.update(settings(Path(config).parent / included[1]))
    return found


def floorplan_facts(block):
    core, cells, macros, rows = block.getCoreArea(), 0.0, 0.0, []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
        if master.isBlock():
            macros += area
        elif master.isCore():
            cells += area
    for row in block.getRows():
        rows.append(box(row.getBBox(), block))
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    return {"cell_area": cells, "macro_area": macros, "core_area": core_area,
            "utilization": (cells + macros) / core_area, "rows": rows}


def placed_facts(block):
    facts = {"die": box(block.getDieArea(), block), "core": box(block.getCoreArea(), block),
             "macros": [], "pads": [], "cells": [], "flops": {}, "straps": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        place = box(inst.getBBox(), block)
        if master.isBlock():
            facts["macros"].append({"name": inst.getName(), "master": master.getName(), "box": place, "orient": inst.getOrient()})
        elif master.getName().startswith("sg13g2_IOPad"):
            port = None
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getMTerm().getName() == "pad" and net is not None and net.getBTerms():
                    port = net.getBTerms()[0].getName()
            if port is None:
                port = SUPPLIES.get(master.getName())
            facts["pads"].append({"name": inst.getName(), "master": master.getName(), "port": port, "box": place})
        elif master.isCore():
            facts["cells"].append(place)
            if master.isSequential() and "gcp" not in master.getName():
                kind = "scan" if re.match(r"sg13g2_sdf", master.getName()) else master.getName()
                facts["flops"][kind] = facts["flops"].get(kind, 0) + 1
    banks = {macro["name"].rsplit(".", 1)[0]: macro for macro in facts["macros"]}
    facts["bist"] = {bank: {"cells": 0, "far": 0.0} for bank in banks}
    for inst in block.getInsts():
        bank = inst.getName().split(".u_bist.", 1)[0] if ".u_bist." in inst.getName() else None
        if bank not in banks:
            continue
        macro, place = banks[bank], box(inst.getBBox(), block)
        # distance from the pin edge in y, and outside the macro's span in x
        edge = place[3] - macro["box"][1] if macro["orient"] == "R0" else macro["box"][3] - place[1]
        across = max(macro["box"][0] - place[0], place[2] - macro["box"][2], 0.0)
        facts["bist"][bank]["cells"] += 1
        if edge > 0:
            facts["bist"][bank]["behind"] = facts["bist"][bank].get("behind", 0) + 1
        else:
            facts["bist"][bank]["far"] = max(facts["bist"][bank]["far"], -edge + across)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                # short shapes are the landings of via stacks and pad joins, not straps
                if not shape.isVia() and max(shape.getDX(), shape.getDY()) >= STRAP * block.getDbUnitsPerMicron():
                    facts["straps"].append({"layer": shape.getTechLayer().getName(), "box": box(shape, block)})
    return facts


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def grown(place, margin):
    return [place[0] - margin, place[1] - margin, place[2] + margin, place[3] + margin]


def judge(facts):
    failures = []

    def expect(condition, words):
        if not condition:
            failures.append(words)

    die, core = facts["die"], facts["core"]
    side = core[2] - core[0]
    expect(abs(die[2] - die[0] - (die[3] - die[1])) < 0.01, f"die is not square: {die}")
    expect(abs(side - (core[3] - core[1])) < 2 * ROW, f"core {side:.2f} x {core[3] - core[1]:.2f} um is not square")
    expect(abs(die[2] - die[0] - side - 2 * RING) < 2 * ROW, f"die {die[2] - die[0]:.2f} um, not the core plus {RING:g} um a side")
    used = facts["floorplan"]["utilization"]
    expect(abs(used - UTILIZATION) <= UTILIZATION_ROOM, f"core utilization {100 * used:.1f}% at the floorplan, not {100 * UTILIZATION:g} +- {100 * UTILIZATION_ROOM:g}%")

    # macros: one instance a bank, orientation, order from the bottom, edges
    banks = {}
    for macro in facts["macros"]:
        named = [bank for bank in BANKS if bank in macro["name"]]
        expect(len(named) == 1, f"macro {macro['name']} belongs to {len(named)} banks")
        if len(named) == 1:
            expect(named[0] not in banks, f"{named[0]} has two instances")
            banks[named[0]] = macro
    expect(set(banks) == set(BANKS), f"banks missing: {sorted(set(BANKS) - set(banks))}")
    if set(banks) == set(BANKS):
        for bank, orient in BANKS.items():
            expect(banks[bank]["orient"] == orient, f"{bank} is {banks[bank]['orient']}, so its pins do not face its logic ({orient})")
        place = {bank: macro["box"] for bank, macro in banks.items()}
        for bank in ("raw_bank0", "raw_bank1"):
            expect(core[3] - place[bank][3] < ROW, f"{bank} is not flush with the north core edge")
        expect(place["raw_bank0"][0] - core[0] < ROW, "raw_bank0 is not flush with the west core edge")
        for bank in ("frame_bank0", "frame_bank1"):
            expect(place[bank][1] - core[1] < ROW, f"{bank} is not flush with the south core edge")
        lower_top = max(place["filt_bank1"][3], place["model_bank1"][3])
        upper_bottom = min(place["filt_bank0"][1], place["model_bank0"][1])
        expect(upper_bottom - lower_top > BAND - 2 * ROW, f"the fit band is {upper_bottom - lower_top:.1f} um tall, under {BAND:g}")
        expect(max(place["frame_bank0"][3], place["frame_bank1"][3]) < min(place["filt_bank1"][1], place["model_bank1"][1]), "frame banks are not below the lower strip")
        expect(max(place["filt_bank0"][3], place["model_bank0"][3]) < min(place["raw_bank0"][1], place["raw_bank1"][1]), "raw banks are not above the upper strip")
        for bank, one in place.items():
            expect(one[0] >= core[0] - 0.01 and one[1] >= core[1] - 0.01 and one[2] <= core[2] + 0.01 and one[3] <= core[3] + 0.01, f"{bank} leaves the core")
            for other, two in place.items():
                if bank < other and overlap(one, two):
                    failures.append(f"{bank} overlaps {other}")
                elif bank < other and one[1] < two[3] and two[1] < one[3]:
                    gap = max(two[0] - one[2], one[0] - two[2])
                    expect(gap >= CHANNEL - 0.5, f"{bank} and {other} leave a {gap:.1f} um channel, under {CHANNEL:g}")

    # keep-outs: no row and no cell within the halo of a macro
    for macro in facts["macros"]:
        halo = grown(macro["box"], HALO - 0.01)
        rows = [row for row in facts["floorplan"]["rows"] if overlap(row, halo)]
        cells = [cell for cell in facts["cells"] if overlap(cell, halo)]
        expect(not rows, f"{len(rows)} rows lie within {HALO:g} um of {macro['name']}")
        expect(not cells, f"{len(cells)} cells lie within {HALO:g} um of {macro['name']}")

    # each fenced bank's BIST stage beside its pins
    limit = HALO + BIST_ROWS * ROW
    fenced = facts["settings"].get("WFP_BIST_FENCES", "").split()
    expect(fenced and set(fenced) <= set(BANKS), f"WFP_BIST_FENCES names {fenced or 'no bank'}")
    for bank in fenced:
        stage = facts.get("bist", {}).get(bank)
        expect(stage is not None and stage["cells"] > 0, f"{bank}'s BIST stage has no cell")
        if stage is not None and stage["cells"] > 0:
            expect(stage["far"] <= limit, f"{bank}'s BIST stage reaches {stage['far']:.1f} um from the bank's pin edge, over {limit:.1f}")
            expect(not stage.get("behind"), f"{stage.get('behind')} cells of {bank}'s BIST stage lie behind the bank's pin edge")

    # pads: edge and order
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pad in facts["pads"]:
        x, y = (pad["box"][0] + pad["box"][2]) / 2, (pad["box"][1] + pad["box"][3]) / 2
        edge = "west" if x < core[0] else "east" if x > core[2] else "south" if y < core[1] else "north"
        edges[edge].append((y if edge in ("west", "east") else x, pad))
        port = pad["port"] or ""
        if port in SUPPLIES.values():
            continue
        wanted = "sg13g2_IOPadOut30mA" if port.split("[")[0] in OUTPUTS or port.startswith("out_data") else "sg13g2_IOPadIn"
        expect(pad["master"] == wanted, f"pad {pad['name']} on {port} is {pad['master']}, not {wanted}")
    for edge, order in (("west", WEST), ("east", EAST), ("south", SOUTH), ("north", NORTH)):
        found = [pad["port"] for _, pad in sorted(edges[edge], key=lambda item: item[0])]
        expect(found == order, f"{edge} edge holds {found}, not {order}")
    for edge in ("south", "north"):
        pairs = [place for place, pad in sorted(edges[edge], key=lambda item: item[0]) if pad["port"] in ("VDD", "VSS")]
        centres = [(pairs[index] + pairs[index + 1]) / 2 for index in range(0, len(pairs) - 1, 2)]
        quarters = [die[0] + PAD_ROW + (die[2] - die[0] - 2 * PAD_ROW) * part / 4 for part in (1, 2, 3)]
        expect(len(centres) == 3 and all(abs(centre - quarter) < 10 for centre, quarter in zip(centres, quarters)),
               f"{edge} core supply pairs centred at {[round(centre, 1) for centre in centres]}, not the quarter points {quarters}")
    south = sorted(place for place, pad in edges["south"] if pad["port"] in ("VDD", "VSS"))
    north = sorted(place for place, pad in edges["north"] if pad["port"] in ("VDD", "VSS"))
    expect(south == north, "north and south core supply pads are not mirrored")

    # grid: TopMetal1 upright, TopMetal2 across, Metal5 only over SRAMs, Metal1 rails
    for strap in facts["straps"]:
        layer, place = strap["layer"], strap["box"]
        upright = place[3] - place[1] > place[2] - place[0]
        over_macro = any(overlap(place, grown(macro["box"], 5.0)) for macro in facts["macros"])
        if layer == "Metal5":
            expect(over_macro and not upright, f"Metal5 strap at {place} is not across an SRAM")
        elif layer == "Metal1":
            expect(not upright, f"Metal1 strap at {place} is upright")
        elif layer not in ("TopMetal1", "TopMetal2"):
            failures.append(f"supply strap on {layer} at {place}")
    for layer in ("Metal1", "Metal5", "TopMetal1", "TopMetal2"):
        expect(any(strap["layer"] == layer for strap in facts["straps"]), f"the grid has no {layer} strap")

    # routing layers of the flow
    flow = facts["settings"]
    expect(flow.get("MIN_ROUTING_LAYER") == "Metal2" and flow.get("MAX_ROUTING_LAYER") == "Metal5",
           f"signals route on {flow.get('MIN_ROUTING_LAYER')}..{flow.get('MAX_ROUTING_LAYER')}, not Metal2..Metal5")
    expect(flow.get("routing_layers") == "Metal2-Metal5", f"set_routing_layers gives {flow.get('routing_layers')}, not Metal2-Metal5")
    expect(flow.get("MACRO_PLACE_HALO", "").split() == [f"{HALO:g}", f"{HALO:g}"], f"MACRO_PLACE_HALO is {flow.get('MACRO_PLACE_HALO')}")

    # scan plan: every register a scan flop
    plain = {kind: count for kind, count in facts["flops"].items() if kind != "scan"}
    expect(facts["flops"].get("scan", 0) > 0 and not plain, f"registers without scan: {plain or 'no scan flop at all'}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="the database after the floorplan")
    parser.add_argument("--placed", help="the placed database")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--layers", default="flow/route_layers.tcl")
    parser.add_argument("--facts", help="judge this facts file instead of the databases")
    parser.add_argument("--write", help="write the facts taken from the databases here")
    options = parser.parse_args()

    if options.facts:
        facts = json.loads(Path(options.facts).read_text())
    else:
        if not (options.floorplan and options.placed):
            parser.error("give --floorplan and --placed, or --facts")
        facts = placed_facts(read(options.placed))
        facts["floorplan"] = floorplan_facts(read(options.floorplan))
        facts["settings"] = settings(options.config)
        layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)", Path(options.layers).read_text())
        facts["settings"]["routing_layers"] = layers[1] if layers else None
        if options.write:
            Path(options.write).write_text(json.dumps(facts, indent=1))

    failures = judge(facts)
    used = facts["floorplan"]["utilization"]
    print(f"utilization at the floorplan {100 * used:.1f}%, {len(facts['macros'])} macros, {len(facts['pads'])} pads, "
          f"{len(facts['cells'])} cells, {facts['flops'].get('scan', 0)} scan flops")
    for bank, stage in sorted(facts.get("bist", {}).items()):
        print(f"BIST stage of {bank}: {stage['cells']} cells, farthest {stage['far']:.1f} um from its pin edge, "
              f"{stage.get('behind', 0)} behind it")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


main()
