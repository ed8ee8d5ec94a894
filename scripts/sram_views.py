#!/usr/bin/env python3
"""Slow and fast Liberty views of the coefficient SRAM, derived from the kit's typical view.

The kit gives fakeram7_2048x39 a typical view only (0.7 V, 25 C). This generator writes an
estimate for the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C): every
delay, transition and setup table and the minimum period are scaled by the factor that the
kit's own standard cells show between the typical corner and that corner. The factor is the
median, over every cell_rise and cell_fall entry of the LVT inverter and buffer library, of the
corner's value over the typical one.

A hold constraint is never scaled below its typical value: the fast view keeps the typical
hold requirement, and the slow view takes the larger of the two. Power and capacitance tables
are left as they are.

The views are generated into the build folder at run time; no kit file is copied into the
repository. The output folder also receives factors.txt with the factors used.

Usage: sram_views.py --kit LIB_DIR --out DIR
Exit 1 when a library can't be read or a table can't be parsed.
"""
import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

MACRO = "fakeram7_2048x39"
STD_LIB = "asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz"
CORNERS = {
    # view name: (kit corner, operating condition name, process, temperature, voltage)
    "slow": ("SS", "PVT_0P63V_100C", 1, 100, 0.63),
    "fast": ("FF", "PVT_0P77V_0C", 1, 0, 0.77),
}
SCALED_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def fail(message):
    print(f"sram_views: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except OSError as error:
        fail(f"can't read {path}: {error}")


DELAY_TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", re.S)
VALUES = re.compile(r"values\s*\((.*?)\)\s*;?", re.S)


def delay_entries(text, path):
    """Every cell_rise and cell_fall entry, in file order, with its cell."""
    entries = []
    cells = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
    if not cells:
        fail(f"{path}: no cell groups")
    for match in DELAY_TABLE.finditer(text):
        values = VALUES.search(match.group(3))
        if not values:
            fail(f"{path}: a {match.group(1)} table without values at offset {match.start()}")
        numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", values.group(1))]
        cell = [name for start, name in cells if start < match.start()][-1]
        entries.append((cell, match.group(1), numbers))
    if not entries:
        fail(f"{path}: no cell_rise or cell_fall tables")
    return entries


def corner_factor(kit, corner):
    typical = delay_entries(read_text(kit / STD_LIB.format(corner="TT")), "TT")
    other = delay_entries(read_text(kit / STD_LIB.format(corner=corner)), corner)
    if len(typical) != len(other):
        fail(f"TT and {corner} libraries differ in table count ({len(typical)}, {len(other)})")
    ratios = []
    for (cell_a, kind_a, a), (cell_b, kind_b, b) in zip(typical, other):
        if cell_a != cell_b or kind_a != kind_b or len(a) != len(b):
            fail(f"TT and {corner} libraries differ at {cell_a} {kind_a} / {cell_b} {kind_b}")
        ratios.extend(y / x for x, y in zip(a, b) if x > 0)
    if len(ratios) < 100:
        fail(f"only {len(ratios)} delay entries compared for {corner}")
    return statistics.median(ratios), len(ratios)


def scale_values(block, factor, floor_at_typical):
    def scale_number(match):
        value = float(match.group(0))
        scaled = value * factor
        if floor_at_typical:
            scaled = max(scaled, value)
        return f"{scaled:.4f}"

    def scale_group(match):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", scale_number, match.group(0))

    # only the values() list, not the index lists
    new, count = re.subn(r"values\s*\((.*?)\)", scale_group, block, flags=re.S)
    if count != 1:
        fail(f"a table with {count} values lists")
    return new


def derive(text, factor, view, corner_info):
    _, condition, process, temperature, voltage = corner_info
    out = text
    scaled = 0

    # delays and transitions scale with the corner
    pattern = re.compile(r"\b(" + "|".join(SCALED_TABLES) + r")\s*\(\s*\w+\s*\)\s*\{.*?\}", re.S)
    out, count = pattern.subn(lambda match: scale_values(match.group(0), factor, False), out)
    scaled += count
    # constraints: a setup scales with the corner; a hold never falls below its typical value
    pattern = re.compile(r"\b(rise_constraint|fall_constraint)\s*\(\s*\w+\s*\)\s*\{.*?\}", re.S)
    pieces = []
    last = 0
    for match in pattern.finditer(out):
        kinds = re.findall(r"timing_type\s*:\s*(\w+)", out[:match.start()])
        if not kinds:
            fail("a constraint table outside a timing group with a timing_type")
        is_hold = kinds[-1].startswith("hold")
        pieces.append(out[last:match.start()])
        pieces.append(scale_values(match.group(0), factor, is_hold))
        scaled += 1
        last = match.end()
    pieces.append(out[last:])
    out = "".join(pieces)

    def min_period(match):
        return f"min_period : {float(match.group(1)) * max(factor, 1.0):.4f} ;"

    out, periods = re.subn(r"min_period\s*:\s*([\d.]+)\s*;", min_period, out)
    if periods != 1:
        fail(f"expected one min_period, found {periods}")

    replacements = [
        (r"nom_temperature\s*:\s*[\d.]+\s*;", f"nom_temperature : {temperature:.3f};"),
        (r"nom_voltage\s*:\s*[\d.]+\s*;", f"nom_voltage : {voltage};"),
        (r"operating_conditions\s*\(\s*[\w.]+\s*\)\s*\{[^}]*\}",
         f"operating_conditions({condition}) {{\n        process : {process};\n"
         f"        temperature : {temperature:.3f};\n        voltage : {voltage};\n"
         f"        tree_type : balanced_tree;\n    }}"),
        (r"default_operating_conditions\s*:\s*[\w.]+\s*;", f"default_operating_conditions : {condition};"),
    ]
    for pattern_text, new in replacements:
        out, count = re.subn(pattern_text, new, out, count=1)
        if count != 1:
            fail(f"{view}: header item not found: {pattern_text}")
    header = (f"/* Generated by scripts/sram_views.py from the kit's typical view of {MACRO}: an\n"
              f"   estimate of the {view} corner, timing scaled by {factor:.4f} (the kit's LVT\n"
              f"   inverters and buffers, {CORNERS[view][0]} over TT). Do not edit. */\n")
    return header + out, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, type=Path, help="the kit's NLDM Liberty folder")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    typical_path = args.kit / f"{MACRO}.lib"
    typical = read_text(typical_path)
    tables = len(re.findall(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", typical))
    if tables == 0:
        fail(f"{typical_path}: no timing tables")
    args.out.mkdir(parents=True, exist_ok=True)
    lines = []
    for view, info in CORNERS.items():
        factor, count = corner_factor(args.kit, info[0])
        text, scaled = derive(typical, factor, view, info)
        if scaled != tables:
            fail(f"{view}: scaled {scaled} of {tables} timing tables")
        (args.out / f"{MACRO}_{view}.lib").write_text(text)
        lines.append(f"{view}\t{info[0]}\t{factor:.4f}\t{count} entries\t{scaled} tables")
        print(f"{MACRO}_{view}.lib: factor {factor:.4f} from {count} entries, {scaled} tables scaled")
    (args.out / "factors.txt").write_text("view\tcorner\tfactor\tcompared\tscaled\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
