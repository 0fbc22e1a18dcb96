import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

TOP = "wfp_chip"
CORNERS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}

# sign-off's capacitance at each corner against the nominal extraction
WIRE_SCALE = {"slow": 1.12, "fast": 0.88}
SCALE_ROOM = 0.005

MODES = ["func", "mbist", "shift"]
SOURCED = ["wfp_common.sdc", "wfp_ports.sdc", "wfp_crossings.sdc"]
PHYSICAL = re.compile(r"(sg13g2_fill_|sg13g2_decap_|sg13g2_antenna|sg13g2_Filler|sg13g2_Corner|bondpad_)")
MACROS = 8
PADS = 67

# GDS layer numbers of the metals that the fill covers, its datatype, and the seal ring layer
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22
SEAL_LAYER = (39, 0)

# interface arcs that each Liberty view must hold, by pin: related clock and timing types
ARCS = {f"dig_data[{bit}]": ("dig_clk", {"setup_rising", "hold_rising"}) for bit in range(16)}
ARCS.update({f"out_data[{bit}]": ("dig_clk", {"rising_edge"}) for bit in range(16)})
ARCS.update({"out_valid": ("dig_clk", {"rising_edge"}), "dig_gate": ("dig_clk", {"rising_edge"}),
             "out_clk": ("dig_clk", {"rising_edge"}), "spi_miso": ("spi_sclk", {"rising_edge"}),
             "spi_mosi": ("spi_sclk", {"setup_rising", "hold_rising"}),
             "spi_cs_n": ("spi_sclk", {"setup_rising", "hold_rising"})})
PROBE = "out_data[0]"


class Bad(Exception):
    pass


def size_of(path):
    size = path.stat().st_size
    return f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"


def present(path):
    if not path.is_file():
        raise Bad("missing")
    if path.stat().st_size == 0:
        raise Bad("empty")


def run(command, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Bad(f"{command[0]} not found") from None
    except subprocess.TimeoutExpired:
        raise Bad(f"{command[0]} timed out after {timeout} s") from None
    return result


# odb aborts the process on a broken LEF or DEF, so each is read in an openroad session of its own
def odb_facts(kind, path, lefs):
    command = ["openroad", "-python", "-exit", __file__, "--reader", kind, str(path), *map(str, lefs)]
    result = run(command, 900)
    found = [line[6:] for line in result.stdout.splitlines() if line.startswith("FACTS ")]
    if result.returncode != 0 or not found:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        errors = [line for line in lines if "ERROR" in line or "Error" in line] or lines[-1:]
        raise Bad(f"openroad could not read it (status {result.returncode}): {errors[0] if errors else 'no output'}")
    return json.loads(found[-1])


def reader(kind, path, lefs):
    import odb
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    if database.getTech() is None:
        sys.exit(f"no technology read from {lefs[0]}")
    if kind == "lef":
        library = odb.read_lef(database, path)
        master = library.findMaster(TOP) if library else None
        if master is None:
            sys.exit(f"no macro {TOP}")
        pins = {}
        for mterm in master.getMTerms():
            boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            pins[mterm.getName()] = {"use": mterm.getSigType(), "shapes": len(boxes),
                                     "layers": sorted({box.getTechLayer().getName() for box in boxes})}
        scale = database.getTech().getDbUnitsPerMicron()
        facts = {"size": [master.getWidth() / scale, master.getHeight() / scale], "pins": pins}
    else:
        chip = odb.read_def(database.getTech(), path)
        if chip is None:
            sys.exit("no design read")
        block = chip.getBlock()
        die = block.getDieArea()
        scale = block.getDbUnitsPerMicron()
        facts = {"design": block.getName(), "size": [die.dx() / scale, die.dy() / scale],
                 "instances": len(block.getInsts()), "nets": len(block.getNets()), "ports": len(block.getBTerms())}
    print("FACTS " + json.dumps(facts))


def check_gds(path, facts):
    present(path)
    import klayout.db as kdb
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Bad(f"klayout cannot read it: {error}") from None
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [TOP]:
        raise Bad(f"top cells {[cell.name for cell in tops]}, not {TOP} alone")
    top = tops[0]
    size = [top.dbbox().width(), top.dbbox().height()]
    facts["gds_size"] = size
    seal = layout.find_layer(*SEAL_LAYER)
    if seal is None or top.bbox_per_layer(seal).empty():
        raise Bad("no seal ring shapes on layer 39/0")
    unfilled = [name for name, number in FILL_LAYERS.items()
                if layout.find_layer(number, FILL_DATATYPE) is None
                or top.bbox_per_layer(layout.find_layer(number, FILL_DATATYPE)).empty()]
    if unfilled:
        raise Bad(f"no fill on {', '.join(unfilled)}")
    return f"top cell {TOP}, {size[0]:g} x {size[1]:g} um, seal ring, fill on {len(FILL_LAYERS)} metals"


def check_lef(path, facts, lefs):
    present(path)
    found = odb_facts("lef", path, lefs[:1])
    pins = found["pins"]
    shapes = sum(pin["shapes"] for pin in pins.values())
    off_top = sorted(name for name, pin in pins.items() if pin["layers"] != ["TopMetal2"])
    if off_top:
        raise Bad(f"pins with shapes off TopMetal2 alone: {', '.join(off_top[:4])}")
    if shapes != PADS:
        raise Bad(f"{shapes} pin shapes, not one on each of the {PADS} bond pads")
    facts["lef_size"] = found["size"]
    facts["lef_pins"] = sorted(pins)
    supplies = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    return f"macro {TOP}, {found['size'][0]:g} x {found['size'][1]:g} um, {len(pins)} pins ({supplies} supplies) on {shapes} TopMetal2 bond pads"


def check_def(path, facts, lefs):
    present(path)
    found = odb_facts("def", path, lefs)
    if found["design"] != TOP:
        raise Bad(f"design {found['design']}, not {TOP}")
    facts["def_size"] = found["size"]
    facts["def_instances"] = found["instances"]
    return f"design {TOP}, {found['size'][0]:g} x {found['size'][1]:g} um, {found['instances']} instances, {found['nets']} nets, {found['ports']} ports"


def yosys_cells(path):
    with tempfile.TemporaryDirectory() as scratch:
        report = Path(scratch) / "stat.txt"
        result = run(["yosys", "-q", "-p", f"read_verilog {path}; hierarchy -top {TOP}; tee -q -o {report} stat"], 900)
        if result.returncode != 0 or not report.is_file():
            lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
            raise Bad(f"yosys could not read it (status {result.returncode}): {lines[-1] if lines else 'no output'}")
        text = report.read_text()
    total = re.search(r"^\s*(\d+)\s+cells\s*$", text, re.M)
    bits = re.search(r"^\s*(\d+)\s+port bits\s*$", text, re.M)
    if total is None or bits is None:
        raise Bad("yosys's statistics give no cell or port count")
    kinds = {name: int(count) for count, name in re.findall(r"^\s*(\d+)\s+(\S+)\s*$", text, re.M)
             if not name.endswith(("wires", "bits", "ports", "cells"))}
    return int(total[1]), int(bits[1]), kinds


def check_verilog(path, facts, physical):
    present(path)
    total, bits, kinds = yosys_cells(path)
    macros = sum(count for name, count in kinds.items() if name.startswith("RM_IHPSG13_"))
    if macros != MACROS:
        raise Bad(f"{macros} SRAM macros, not {MACROS}")
    extra = sorted(name for name in kinds if PHYSICAL.match(name))
    if physical:
        if not any(name.startswith("sg13g2_fill_") for name in extra) or kinds.get("bondpad_70x70") != PADS:
            raise Bad("the physical netlist lacks fill cells or one bond pad a pad")
        facts["physical_cells"] = total
    elif extra:
        raise Bad(f"physical cells in the netlist without them: {', '.join(extra[:4])}")
    return f"module {TOP}, {total} cells, {bits} port bits, {sum(kinds.get(name, 0) for name in extra)} physical-only cells"


def check_spef(path, facts, corner):
    present(path)
    header, nets, ends, total = {}, 0, 0, 0.0
    with open(path, errors="replace") as text:
        first = text.readline()
        if not first.startswith("*SPEF"):
            raise Bad("no *SPEF header line")
        for line in text:
            if line.startswith("*D_NET"):
                parts = line.split()
                try:
                    total += float(parts[2])
                except (IndexError, ValueError):
                    raise Bad(f"unreadable line: {line.strip()}") from None
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif nets == 0 and line.startswith("*") and " " in line:
                key, value = line.split(None, 1)
                header[key] = value.strip()
    if header.get("*DESIGN") != f'"{TOP}"':
        raise Bad(f"*DESIGN {header.get('*DESIGN')}, not \"{TOP}\"")
    if "*C_UNIT" not in header or "*R_UNIT" not in header:
        raise Bad("the header has no *C_UNIT or *R_UNIT")
    if nets == 0:
        raise Bad("no *D_NET")
    if ends != nets:
        raise Bad(f"{nets} *D_NET against {ends} *END, so the file is cut short")
    facts.setdefault("spef", {})[corner] = (nets, total)
    return f"*DESIGN \"{TOP}\", {nets} *D_NET, total capacitance {total:.4g} x {header['*C_UNIT']}"


# the groups of a Liberty file, on a stack; bus pins sit one level deeper than plain ones
def liberty_pins(text):
    stack, library, cell, voltage, pins = [], None, None, None, {}
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if group:
            kind, name = group[1], group[2].strip()
            record = None
            if kind == "library" and not stack:
                library = name
            elif kind == "cell" and len(stack) == 1:
                cell = name
            elif kind == "pin" and cell is not None:
                record = pins.setdefault(name, [])
            elif kind == "timing" and stack and stack[-1][0] == "pin":
                record = {}
                stack[-1][1].append(record)
            stack.append((kind, record))
        elif stripped.startswith("}"):
            if not stack:
                raise Bad(f"a brace closes with no group open at line {number}")
            stack.pop()
        value = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if value and stack:
            kind, record = stack[-1]
            if value[1] == "nom_voltage" and kind == "library":
                voltage = float(value[2])
            elif kind == "timing" and value[1] in ("related_pin", "timing_type"):
                record[value[1]] = value[2].strip()
        numbers = re.match(r"values\(\"([^\"]*)\"", stripped)
        if numbers and len(stack) >= 2 and stack[-1][0] == "cell_rise" and stack[-2][0] == "timing":
            stack[-2][1].setdefault("cell_rise", float(numbers[1].split(",")[0]))
    if stack:
        raise Bad(f"the file ends inside {len(stack)} open groups")
    return library, cell, voltage, pins


def check_liberty(path, facts, corner):
    present(path)
    library, cell, voltage, pins = liberty_pins(path.read_text(errors="replace"))
    if library != TOP or cell != TOP:
        raise Bad(f"library {library} and cell {cell}, not {TOP}")
    if voltage is None or abs(voltage - CORNERS[corner]) > 1e-6:
        raise Bad(f"nom_voltage {voltage}, not {CORNERS[corner]} V of the {corner} corner")
    missing = []
    for name, (clock, kinds) in ARCS.items():
        found = {arc.get("timing_type") for arc in pins.get(name, []) if arc.get("related_pin") == clock}
        if not kinds <= found:
            missing.append(name)
    if missing:
        raise Bad(f"no {'/'.join(sorted(ARCS[missing[0]][1]))} arc to {ARCS[missing[0]][0]} on {', '.join(missing[:4])}"
                  + (f" and {len(missing) - 4} more pins" if len(missing) > 4 else ""))
    probe = [arc["cell_rise"] for arc in pins[PROBE] if arc.get("related_pin") == "dig_clk"
             and isinstance(arc.get("cell_rise"), float)]
    if not probe:
        raise Bad(f"no clock-to-output delay on {PROBE}")

    # OpenSTA's reader as a second parse
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(f"read_liberty {path}\nputs \"LIBERTY READ [llength [get_lib_cells {TOP}/*]]\"\n")
        script.flush()
        result = run(["sta", "-no_splash", "-exit", script.name], 300)
    output = result.stdout + result.stderr
    complaints = [line for line in output.splitlines() if line.startswith(("Error", "Warning"))]
    if result.returncode != 0 or "LIBERTY READ 1" not in output or complaints:
        raise Bad(f"OpenSTA: {complaints[0] if complaints else 'the cell was not read'}")
    facts.setdefault("probe", {})[corner] = probe[0]
    # every clock-to-output arc's delay at the least load, for the corners' order
    facts.setdefault("arcs", {})[corner] = {
        (name, arc["related_pin"], arc["timing_type"]): arc["cell_rise"] for name, arcs in pins.items() for arc in arcs
        if arc.get("timing_type") in ("rising_edge", "falling_edge") and isinstance(arc.get("cell_rise"), float)}
    return f"cell {TOP} at {voltage:g} V, {len(pins)} pins, interface arcs present, {PROBE} {probe[0]:.3f} ns from dig_clk at the least load; OpenSTA reads it clean"


def check_sdc(path, facts, views, liberty):
    present(path)
    netlist = views / f"{TOP}.v"
    present_sources = [name for name in SOURCED if (views / name).is_file()]
    if not netlist.is_file():
        raise Bad(f"cannot be read without {netlist.name}")
    lines = [f"read_liberty {library}" for library in liberty]
    lines += [f"read_verilog {netlist}", f"link_design {TOP}", "puts \"SDC START\"",
              f"if {{[catch {{read_sdc {path}}} message]}} {{ puts \"SDC ERROR $message\"; exit 1 }}",
              "puts \"SDC CLOCKS [llength [all_clocks]]\""]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write("\n".join(lines) + "\n")
        script.flush()
        result = run(["sta", "-no_splash", "-exit", script.name], 600)
    output = result.stdout + result.stderr
    # the kit's own views draw warnings of their own, so only what follows the link counts
    after = output.split("SDC START", 1)[-1] if "SDC START" in output else output
    complaints = [line for line in after.splitlines() if line.startswith(("Error", "Warning", "SDC ERROR"))]
    clocks = re.search(r"^SDC CLOCKS (\d+)", output, re.M)
    if result.returncode != 0 or complaints or clocks is None or int(clocks[1]) == 0:
        detail = complaints[0] if complaints else f"status {result.returncode}, {clocks[1] if clocks else 'no'} clocks"
        raise Bad(f"OpenSTA on {netlist.name}: {detail}")
    return f"read by OpenSTA on {netlist.name}, {clocks[1]} clocks, no warning ({len(present_sources)} sourced files beside it)"


def cross_checks(facts):
    failures = []
    sizes = {name: facts[name] for name in ("gds_size", "lef_size", "def_size") if name in facts}
    if len({tuple(round(value, 3) for value in size) for size in sizes.values()}) > 1:
        failures.append(f"die sizes differ: {sizes}")
    if "def_instances" in facts and "physical_cells" in facts and facts["def_instances"] != facts["physical_cells"]:
        failures.append(f"the DEF holds {facts['def_instances']} instances, the physical netlist {facts['physical_cells']}")
    spef = facts.get("spef", {})
    if len({nets for nets, _ in spef.values()}) > 1:
        failures.append(f"the corners' SPEF differ in *D_NET count: {spef}")
    if "typ" in spef:
        for corner, scale in WIRE_SCALE.items():
            if corner in spef:
                ratio = spef[corner][1] / spef["typ"][1]
                if abs(ratio - scale) > SCALE_ROOM:
                    failures.append(f"{corner} SPEF holds {ratio:.4f} of the typical capacitance, not {scale}")
    # a view written with several corners loaded takes another corner's delays (the fast one the slow
    # corner's clock-to-output), which would hide hold misses at the board: every arc must fall from
    # slow to typical to fast
    arcs = facts.get("arcs", {})
    if len(arcs) == 3:
        common = sorted(set(arcs["slow"]) & set(arcs["typ"]) & set(arcs["fast"]))
        disorder = [key for key in common if not arcs["slow"][key] > arcs["typ"][key] > arcs["fast"][key]]
        if not common:
            failures.append("the three Liberty views share no clock-to-output arc")
        elif disorder:
            shown = ", ".join(f"{pin} from {clock} {arcs['slow'][(pin, clock, kind)]:.3f}/"
                              f"{arcs['typ'][(pin, clock, kind)]:.3f}/{arcs['fast'][(pin, clock, kind)]:.3f} ns"
                              for pin, clock, kind in disorder[:3])
            failures.append(f"clock-to-output delays do not fall from slow to typical to fast on {len(disorder)} of "
                            f"{len(common)} arcs: {shown}")
        else:
            facts["order"] = f"{len(common)} clock-to-output arcs fall from slow to typical to fast"
    return failures


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--reader":
        reader(sys.argv[2], sys.argv[3], sys.argv[4:])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the folder that make views wrote")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow Liberty of every cell, for the SDC reads")
    options = parser.parse_args()
    views = Path(options.views)

    failures = []
    kit = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not all(kit):
        print("FAIL FLOW_HOME and PDK_ROOT must be set")
        print("VIEWS FAIL")
        sys.exit(1)
    platform = Path(kit[0]) / "platforms/ihp-sg13g2/lef"
    srams = sorted((Path(kit[1]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef").glob("RM_IHPSG13_*_bm_bist.lef"))
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef",
            platform / "bondpad_70x70.lef", *srams]

    facts = {}
    checks = [(f"{TOP}.gds", lambda path: check_gds(path, facts)),
              (f"{TOP}.lef", lambda path: check_lef(path, facts, lefs)),
              (f"{TOP}.def", lambda path: check_def(path, facts, lefs)),
              (f"{TOP}.v", lambda path: check_verilog(path, facts, False)),
              (f"{TOP}_physical.v", lambda path: check_verilog(path, facts, True))]
    checks += [(f"{TOP}_{corner}.spef", lambda path, corner=corner: check_spef(path, facts, corner)) for corner in CORNERS]
    checks += [(f"{TOP}_{corner}.lib", lambda path, corner=corner: check_liberty(path, facts, corner)) for corner in CORNERS]
    checks += [(f"wfp_{mode}.sdc", lambda path: check_sdc(path, facts, views, options.liberty)) for mode in MODES]
    checks += [(name, lambda path: (present(path), "present")[1]) for name in SOURCED]

    for name, check in checks:
        path = views / name
        started = time.time()
        try:
            result = check(path)
            print(f"PASS {name} ({size_of(path)}, {time.time() - started:.0f} s): {result}")
        except Bad as error:
            failures.append(f"{name}: {error}")
            print(f"FAIL {name}: {error}")
    for failure in cross_checks(facts):
        failures.append(failure)
        print(f"FAIL {failure}")
    if "order" in facts:
        print(f"PASS corners' order: {facts['order']}")
    print(f"VIEWS {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
