#!/usr/bin/env python3
"""Slack and clock arrival of a flow estimate against sign-off's timing reports, in ps."""
import argparse
import sys
from collections import defaultdict

CORNERS = {"fast": "FF", "slow": "SS"}


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def read_estimate(prefix):
    slacks = defaultdict(dict)
    try:
        lines = open(f"{prefix}.endpoints.tsv").read().splitlines()
    except OSError as error:
        fail(f"cannot read the estimate: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed estimate line: {line}")
        corner, side, slack, end, start = fields
        key = (CORNERS[corner], side)
        if end not in slacks[key] or float(slack) < slacks[key][end][0]:
            slacks[key][end] = (float(slack), start)
    clocks = {}
    for line in open(f"{prefix}.clocks.tsv").read().splitlines():
        pin, clock, corner, arrival = line.split("\t")
        if clock == "clk":
            clocks[pin, CORNERS[corner]] = float(arrival)
    if not slacks or not clocks:
        fail(f"empty estimate {prefix}")
    return slacks, clocks


# Sign-off's slack of each endpoint, the worse of the two modes; hold at FF, setup at SS.
def read_signoff(run):
    slacks = defaultdict(dict)
    for mode in ("func", "shift"):
        for corner in ("FF", "SS"):
            path = f"{run}/timing/{mode}/{corner}/sta.tsv"
            try:
                lines = open(path).read().splitlines()
            except OSError as error:
                fail(f"cannot read sign-off's timing: {error}")
            count = 0
            for line in lines:
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
                count += 1
                if end not in slacks[corner, side] or slack < slacks[corner, side][end][0]:
                    slacks[corner, side][end] = (slack, start)
            if not count:
                fail(f"no slack rows in {path}")
    return slacks


def endpoint_class(end, start):
    if end.endswith("/SI"):
        return "shift path"
    if "/" not in start:
        return "from a port"
    if "/" not in end:
        return "to a port"
    return "register to register"


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="prefix of stage_timing.tcl's tables")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder")
    parser.add_argument("--routed", help="prefix of the routed tables, for the clock arrivals")
    parser.add_argument("--near", type=float, default=60.0, help="sign-off slack under which an endpoint counts")
    args = parser.parse_args()

    slacks, clocks = read_estimate(args.estimate)
    signoff = read_signoff(args.signoff)
    print(f"{'check':12} {'endpoints':22} {'count':>6} {'p1':>7} {'p50':>7} {'p99':>7} {'max':>7}  (estimate - sign-off, ps)")
    compared = 0
    for corner, side, check in (("FF", "min", "hold FF"), ("SS", "max", "setup SS")):
        groups = defaultdict(list)
        for end, (slack, start) in signoff[corner, side].items():
            if slack < args.near and end in slacks[corner, side]:
                groups[endpoint_class(end, start)].append(slacks[corner, side][end][0] - slack)
        for group in ("shift path", "register to register", "from a port", "to a port"):
            gaps = sorted(groups.get(group, []))
            compared += len(gaps)
            if not gaps:
                print(f"{check:12} {group:22} {0:6}")
                continue
            print(f"{check:12} {group:22} {len(gaps):6} {percentile(gaps, 0.01):+7.1f} {percentile(gaps, 0.5):+7.1f} "
                  f"{percentile(gaps, 0.99):+7.1f} {gaps[-1]:+7.1f}")
    if not compared:
        fail("no endpoint in both")

    if args.routed:
        _, routed = read_estimate(args.routed)
        for corner in ("SS", "FF"):
            gaps = {pin: clocks[pin, c] - routed[pin, c] for pin, c in routed if c == corner and (pin, c) in clocks}
            if not gaps:
                fail("no register clock in both")
            mean = sum(gaps.values()) / len(gaps)
            units = defaultdict(list)
            for pin, gap in gaps.items():
                parts = pin.split(".")
                unit = ".".join(parts[:2]) if pin.startswith("g_lane") else parts[0]
                units[unit].append(gap - mean)
            print(f"clk arrival {corner}: estimate - routed {mean:+.1f} ps on average over {len(gaps)} registers; "
                  f"by unit, against that average:")
            for unit, values in sorted(units.items()):
                values.sort()
                print(f"    {unit:24} {len(values):5} {min(values):+7.1f} {sum(values) / len(values):+7.1f} {max(values):+7.1f}")
    print("PASS")


main()
