"""Counts the timing repair's rebuffer cells in a gate netlist, and the chains that they form.

A chain is a run of rebuffer cells each driven by the one before; chains are counted from each cell
whose input no other rebuffer cell drives, and a chain's length is the longest run from there.
Given sign-off's path reports, it also counts the rebuffer stages on each reported path.
These are figures with no limit. A missing file, a netlist statement that is not parsed, a report
with no path or a path without its slack is no result: the script then prints FAIL cannot run.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PREFIX = "rebuffer"
DECLARATION = re.compile(r"(module|input|output|inout|wire|assign|endmodule)\b")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PORT = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class CannotRun(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise CannotRun(f"empty {path}")
    return text


def netlist_rebuffers(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells, modules = {}, 0
    # 'endmodule' has no semicolon: split it off before the statements are cut at each ';'
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
        if DECLARATION.match(statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CannotRun(f"unparsed statement in {path}: {statement[:80]!r}")
        master, name, body = instance.groups()
        if name.lstrip("\\").startswith(PREFIX):
            pins = dict(PORT.findall(body))
            if "A" not in pins or "X" not in pins:
                raise CannotRun(f"{name} ({master}) in {path} has no A and X connection")
            cells[name.lstrip("\\")] = (master, pins["A"], pins["X"])
    if modules == 0:
        raise CannotRun(f"no module in {path}")
    return cells


def chains(cells):
    driver = {output: name for name, (_, _, output) in cells.items()}
    below = {}
    heads = []
    for name, (_, net, _) in cells.items():
        upstream = driver.get(net)
        if upstream is None:
            heads.append(name)
        else:
            below.setdefault(upstream, []).append(name)

    def length(name, seen):
        if name in seen:
            raise CannotRun(f"rebuffer cells in a loop at {name}")
        return 1 + max((length(child, seen | {name}) for child in below.get(name, [])), default=0)

    return sorted(((length(head, frozenset()), head) for head in heads), key=lambda item: (-item[0], item[1]))


def report_paths(path):
    paths = read(path).split("Startpoint:")[1:]
    if not paths:
        raise CannotRun(f"no path in {path}")
    counts = []
    for number, text in enumerate(paths, 1):
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        if not slack:
            raise CannotRun(f"path {number} of {path} has no slack line")
        stages = len(re.findall(rf"\s{PREFIX}\d+/X\s", text))
        counts.append((stages, float(slack[1])))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reports", nargs="*", default=[], help="sign-off's setup path reports")
    options = parser.parse_args()
    try:
        cells = netlist_rebuffers(options.netlist)
        found = chains(cells)
        reports = [(report, report_paths(report)) for report in options.reports]
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
    masters = Counter(master for master, _, _ in cells.values())
    lengths = Counter(length for length, _ in found)
    print(f"netlist {options.netlist}: {len(cells)} rebuffer cells ("
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")")
    print(f"chains: {len(found)}, by length " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
    for length, head in found[:5]:
        print(f"  chain of {length} from {head}, input net {cells[head][1]}")
    longest = found[0][0] if found else 0
    on_paths = []
    for report, counts in reports:
        most = max(counts)
        on_paths.append(most[0])
        print(f"report {report}: {len(counts)} paths, {sum(1 for stages, _ in counts if stages)} through rebuffer cells, "
              f"at most {most[0]} stages on one path")
    print(f"REBUFFER FIGURES cells {len(cells)} chains {len(found)} longest {longest}"
          + (f" on_reported_paths_max {max(on_paths)}" if on_paths else ""))


main()
