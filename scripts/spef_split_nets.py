#!/usr/bin/env python3
"""Lists the nets of a SPEF whose resistor network does not join all of their pins.

The extraction follows each net's wire paths; where the router ends one path on a point of another
without a junction, the net can come out in two unjoined halves while its shapes touch, so LVS passes
and sign-off's parasitics check reads the net as partial (net27363 of r25, run record r26). This
check reads one SPEF: for each *D_NET with two or more *CONN pins it joins the nodes of every *RES
entry and fails when the pins fall into more than one group, or when a net with resistors leaves a
pin out of all of them. A net with no *RES section at all is counted as lumped, not as split.

Usage: spef_split_nets.py FILE.spef [--list OUT]   (exit 1 when any net is split, 2 on a bad file)
"""
import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(lines):
    names = {}
    split = []
    lumped = 0
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    has_res = False

    def finish():
        nonlocal lumped
        if net is None or len(pins) < 2:
            return
        if not has_res:
            lumped += 1
            return
        groups = {find(parent, pin) if pin in parent else ("alone", pin) for pin in pins}
        if len(groups) > 1:
            split.append((names.get(net, net), len(groups)))

    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        words = line.split()
        key = words[0]
        if key == "*NAME_MAP":
            section = "map"
            continue
        if section == "map" and key.startswith("*") and key[1:].isdigit():
            names[key] = words[1]
            continue
        if key == "*D_NET":
            if net is not None:
                raise ValueError(f"line {number}: *D_NET inside {net}")
            net = words[1]
            nets += 1
            pins, parent, has_res, section = [], {}, False, None
            continue
        if key in ("*CONN", "*CAP", "*RES"):
            if net is None:
                raise ValueError(f"line {number}: {key} outside a *D_NET")
            section = key
            continue
        if key == "*END":
            if net is None:
                raise ValueError(f"line {number}: *END outside a *D_NET")
            finish()
            net, section = None, None
            continue
        if section == "*CONN" and key in ("*I", "*P"):
            pins.append(words[1])
        elif section == "*RES":
            if len(words) < 4:
                raise ValueError(f"line {number}: short *RES entry")
            has_res = True
            a, b = find(parent, words[1]), find(parent, words[2])
            parent[a] = b
        elif section in ("*CONN", "*CAP", "*RES"):
            if section == "*CONN" or len(words) < 3:
                raise ValueError(f"line {number}: unread entry in {section}: {line[:60]}")
    if net is not None:
        raise ValueError(f"*D_NET {net} has no *END")
    if nets == 0:
        raise ValueError("no *D_NET in the file")
    return nets, lumped, split


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--list", help="write the split nets' names here, one a line")
    args = parser.parse_args()
    try:
        with open(args.spef) as handle:
            nets, lumped, split = split_nets(handle)
    except (OSError, ValueError) as error:
        print(f"spef_split_nets: FAIL, {args.spef}: {error}")
        sys.exit(2)
    if args.list:
        with open(args.list, "w") as handle:
            handle.writelines(f"{name}\n" for name, _ in split)
    for name, groups in split:
        print(f"split: {name} ({groups} groups)")
    verdict = "FAIL" if split else "PASS"
    print(f"spef_split_nets: {verdict}, {nets} nets read, {lumped} without resistors, {len(split)} split")
    sys.exit(1 if split else 0)


if __name__ == "__main__":
    main()
