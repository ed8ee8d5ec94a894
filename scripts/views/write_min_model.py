#!/usr/bin/env python3
"""The block's minimum Liberty model: the maximum model with early clock-to-output tables."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty import model_arcs, numbers, parse_liberty  # noqa: E402

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')
TABLES = {"cell_rise": ("rise", "delay"), "cell_fall": ("fall", "delay"),
          "rise_transition": ("rise", "slew"), "fall_transition": ("fall", "slew")}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max-model", required=True)
    parser.add_argument("--arrivals", required=True, help="table written by min_model.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--design", default="sse_core")
    parser.add_argument("--tolerance-ps", type=float, default=2.0,
                        help="largest gap between the late arrivals of the session and the maximum model")
    return parser.parse_args()


def read_arrivals(path):
    """{(side, port, clock, edge): {load: (delay, slew)}} in ps and fF."""
    arrivals = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in ("min", "max") or fields[3] not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: cannot read {line!r}")
            side, port, clock, edge = fields[:4]
            load, delay, slew = (float(value) for value in fields[4:])
            arrivals[side, port, clock, edge][round(load, 5)] = (delay, slew)
    if not arrivals:
        raise ValueError(f"{path} holds no arrivals")
    return arrivals


def table_at(arrivals, key, loads, quantity, where):
    if key not in arrivals:
        raise ValueError(f"{where}: the session found no {key[0]} path from {key[2]} ({key[3]})")
    points = arrivals[key]
    missing = [load for load in loads if round(load, 5) not in points]
    if missing:
        raise ValueError(f"{where}: no {key[0]} arrival at {missing[0]} fF")
    column = 0 if quantity == "delay" else 1
    return [points[round(load, 5)][column] for load in loads]


def fill_timing(lines, pin, arrivals, used, gaps, spreads):
    """The lines of one timing group, its early tables in place of the late ones."""
    attributes = {}
    for line in lines:
        match = SIMPLE.match(line)
        if match:
            attributes[match.group(1)] = match.group(2)
    kind = attributes.get("timing_type")
    clock = attributes.get("related_pin")
    if re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)|(min|max)_clock_tree_path", kind or ""):
        return lines
    if kind != "rising_edge" or not clock:
        raise ValueError(f"{pin}: no early form of a {kind} arc from {clock}")

    result = []
    table = None
    loads = None
    for line in lines:
        group = GROUP.match(line)
        if group and group.group(1) in TABLES:
            table = group.group(1)
            loads = None
        index = INDEX.match(line)
        if index and table:
            loads = numbers([index.group(1)])
        values = VALUES.match(line)
        if values and table:
            edge, quantity = TABLES[table]
            where = f"{pin} {table}"
            late = numbers([values.group(2)])
            if loads is None or len(loads) != len(late):
                raise ValueError(f"{where}: table and index differ in size")
            early = table_at(arrivals, ("min", pin, clock, edge), loads, quantity, where)
            session_late = table_at(arrivals, ("max", pin, clock, edge), loads, quantity, where)
            gaps.append((max(abs(a - b) for a, b in zip(session_late, late)), where))
            if quantity == "delay":
                spreads.append((min(a - b for a, b in zip(late, early)), where))
            used.add((pin, clock, edge))
            line = values.group(1) + ",".join(f"{value:.5f}" for value in early) + values.group(3)
            table = None
        result.append(line)
    return result


def main():
    options = arguments()
    # The session sets loads in fF and reads arrivals in ps, the units of the cell libraries,
    # which the maximum model inherits.
    try:
        arrivals = read_arrivals(options.arrivals)
        late_library = parse_liberty(options.max_model)
        source = open(options.max_model).read().split("\n")
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    units = (late_library.attributes.get("time_unit", "").strip('"'), late_library.attributes.get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        print(f"ERROR {options.max_model}: units {units}, expected 1ps and 1fF")
        return 1

    out = []
    stack = []
    timing = None
    used = set()
    gaps = []
    spreads = []
    try:
        for number, line in enumerate(source, 1):
            if number == 1:
                if not re.match(r"^library\s*\(\s*\w+\s*\)\s*\{$", line):
                    raise ValueError(f"{options.max_model}: the first line is not a library group")
                out.append(f"library ({options.library}) {{")
                stack.append(options.library)
                continue
            if line.strip().startswith("comment") and len(stack) == 1:
                out.append(f'  comment                        : "early arcs, read with -min beside {os.path.basename(options.max_model)}";')
                continue
            if timing is not None:
                timing.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    out += fill_timing(timing, stack[-1], arrivals, used, gaps, spreads)
                    timing = None
                continue
            group = GROUP.match(line)
            if group and group.group(1) == "timing":
                timing = [line]
                depth = 1
                continue
            if group:
                stack.append(group.group(2))
            elif line.strip() == "}":
                stack.pop()
            out.append(line)
    except (ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 1
    if timing is not None or stack:
        print(f"ERROR {options.max_model}: groups left open at the end")
        return 1

    # Every clocked path that the session found must have a place in the maximum model.
    found = {(port, clock, edge) for side, port, clock, edge in arrivals if side == "min"}
    extra = sorted(found - used)
    if extra:
        print(f"ERROR the maximum model has no arc for {len(extra)} early paths, first {extra[0]}")
        return 1
    if not gaps:
        print(f"ERROR {options.max_model} holds no clock-to-output tables")
        return 1
    worst_gap, where = max(gaps)
    if worst_gap > options.tolerance_ps:
        print(f"ERROR the session's late arrivals differ from the maximum model by {worst_gap:.2f} ps at {where}")
        return 1

    with open(options.out, "w") as handle:
        handle.write("\n".join(out))

    # read back
    try:
        late = model_arcs(late_library, options.design)
        early = model_arcs(parse_liberty(options.out), options.design)
        if set(late) != set(early):
            raise ValueError(f"{options.out} and {options.max_model} hold different arcs")
    except ValueError as error:
        os.remove(options.out)
        print(f"ERROR {error}")
        return 1
    smallest, closest = min(spreads)
    print(f"{options.out}: {len(used)} early clock-to-output arcs, session against maximum model "
          f"within {worst_gap:.2f} ps ({where}), early below late by at least {smallest:.2f} ps ({closest})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
