#!/usr/bin/env python3
"""Simulation models of the netlist's cells from the kit's RVT Verilog."""

import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

# Flop outputs change 10 ps after the clock edge. The kit models switch in zero
# time, and a flop behind a clock gate or clock buffer would otherwise see its
# neighbour's new value on the same edge.
CLOCK_TO_OUTPUT_NS = "0.01"


def main():
    masters_file, kit_dir, out_dir = sys.argv[1:4]
    kit_dir = Path(kit_dir)
    out_dir = Path(out_dir)

    # kit modules, renamed so that the VT wrappers can take the kit's names
    modules = {}
    renamed = []
    for name in KIT_FILES:
        text = (kit_dir / name).read_text()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
            base, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",")]
            if set(order) != set(directions):
                sys.exit(f"cannot read the ports of {base} in {name}")
            sequential = ("altos_dff" in body or "altos_latch" in body) and not base.startswith("ICG")
            modules[base] = (order, directions, sequential)
        renamed.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_kit", text))
    (out_dir / "kit_cells.v").write_text("\n".join(renamed))

    # one wrapper for each master in the netlist
    wrappers = ["`timescale 1ns / 1ps", ""]
    missing = []
    for master in Path(masters_file).read_text().split():
        if master.startswith("fakeram7_"):
            continue
        match = CELL_NAME.match(master)
        if not match:
            missing.append(master)
            continue
        base = match.group(1)
        if PHYSICAL.match(base):
            wrappers += [f"module {master};", "endmodule", ""]
            continue
        if base not in modules:
            missing.append(master)
            continue
        order, directions, sequential = modules[base]
        wrappers.append(f"module {master} ({', '.join(order)});")
        for port in order:
            wrappers.append(f"  {directions[port]} {port};")
        connections = []
        for port in order:
            if directions[port] == "output" and sequential:
                wrappers.append(f"  wire {port}_kit;")
                wrappers.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_kit;")
                connections.append(f".{port}({port}_kit)")
            else:
                connections.append(f".{port}({port})")
        wrappers.append(f"  {base}_kit kit_cell ({', '.join(connections)});")
        wrappers += ["endmodule", ""]
    if missing:
        sys.exit("no kit model for " + " ".join(missing))
    (out_dir / "cells.v").write_text("\n".join(wrappers))


if __name__ == "__main__":
    main()
