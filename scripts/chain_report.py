#!/usr/bin/env python3
"""Scan chain report of the routed levels."""

import argparse
import json
import pathlib
import re
import sys

import numpy

from chain_map import MapError, Netlist, read_pins, trace

CHAINS = 16
MAX_SPREAD_PCT = 2.0
MAX_ORDER_RATIO = 1.5
COMMAND = "make chain-map"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    """Width and height of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Placement:
    """Centre of every placed instance of a DEF, in um, with the die's size."""

    def __init__(self, path, sizes):
        self.centres = {}
        self.places = {}
        units = None
        inside = False
        with open(path) as stream:
            for line in stream:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                        self.die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                    elif line.startswith("COMPONENTS"):
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if "FILLER" in line or "TAPCELL" in line:
                    continue
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orientation = match.groups()
                name = name.replace("\\", "")
                width, height = sizes.get(master, (0.0, 0.0))
                x, y = float(x) / units, float(y) / units
                self.places[name] = (x, y, orientation, width, height)
                self.centres[name] = (x + width / 2, y + height / 2)
        if units is None or not self.centres:
            raise MapError(f"{path} has no units or no placed components")

    def inside(self, instance, point):
        """A point of a block's own layout, where the block stands in this one."""
        x, y, orientation, width, height = self.places[instance]
        local_x, local_y = point
        flipped_x = {"N": False, "FS": False, "FN": True, "S": True}[orientation]
        flipped_y = {"N": False, "FN": False, "FS": True, "S": True}[orientation]
        return (x + (width - local_x if flipped_x else local_x), y + (height - local_y if flipped_y else local_y))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_neighbour(points):
    """Length of the greedy nearest-neighbour order from the first point, Manhattan."""
    remaining = numpy.array(points[1:], dtype=float)
    current = numpy.array(points[0], dtype=float)
    total = 0.0
    while len(remaining):
        steps = numpy.abs(remaining - current).sum(axis=1)
        index = int(numpy.argmin(steps))
        total += float(steps[index])
        current = remaining[index]
        remaining = numpy.delete(remaining, index, axis=0)
    return total


def wire(points):
    return sum(distance(first, second) for first, second in zip(points, points[1:]))


def scan_cells(elements):
    return [element for element in elements if element["kind"] in ("flop", "latch")]


def segments_of(elements):
    """Runs of a chain: own flops of one clock, lane segments, lockup latches and the output gate."""
    runs = []
    for element in elements:
        partition = element.get("partition")
        if element["kind"] in ("buffer", "inverter"):
            continue
        if element["kind"] == "flop" and not partition:
            key = ("own", element["clock"])
        elif partition and element["kind"] == "flop":
            key = ("lane", partition, element["segment"])
        else:
            key = (element["kind"], element["name"])
        if runs and runs[-1]["key"] == key:
            runs[-1]["elements"].append(element)
        else:
            runs.append({"key": key, "elements": [element]})
    return runs


def partition_parts(elements):
    """Scan cells and output gates of a chain, cut where the chain enters another partition or lane segment."""
    parts = []
    key = None
    for element in elements:
        if element["kind"] not in ("flop", "latch", "gate"):
            continue
        here = (element.get("partition"), element.get("segment"))
        if not parts or here != key:
            parts.append([])
            key = here
        parts[-1].append(element)
    return parts


def compare_with_map(design, chains, map_path):
    """Scan cells of each chain in the order of the stitched map, which the routed layout must keep."""
    stitched = {chain["scan_out"]: chain for chain in json.loads(pathlib.Path(map_path).read_text())["chains"]}
    for chain in chains:
        routed = [element["name"] for element in scan_cells(chain["elements"])]
        before = [element["name"] for element in scan_cells(stitched[chain["scan_out"]]["elements"])]
        if routed != before:
            first = next(index for index, pair in enumerate(zip(routed + [None], before + [None])) if pair[0] != pair[1])
            raise MapError(f"chain {chain['scan_out']} of the routed {design} leaves the stitched map "
                           f"{map_path} at scan cell {first + 1}")
    print(f"chain_report: every chain of {design} keeps the order of {map_path}")


def trace_all(netlist, lane_maps):
    enable_nets = netlist.tree("scan_en")
    chains = []
    for end in range(CHAINS):
        scan_in, elements = trace(netlist, end, lane_maps, enable_nets)
        chains.append({"scan_in": scan_in, "scan_out": end,
                       "flops": sum(1 for element in elements if element["kind"] == "flop"),
                       "elements": elements})
    return chains


def lane_report(lane, placement):
    """Order measure of each lane segment, by its scan output."""
    measures = {}
    for chain in lane["chains"]:
        points = [placement.centres[element["name"]] for element in scan_cells(chain["elements"])]
        measures[chain["scan_out"]] = {"wire": wire(points), "nearest": nearest_neighbour(points), "points": points}
    return measures


def spread(chains):
    lengths = [chain["flops"] for chain in chains]
    return min(lengths), max(lengths), 100.0 * (max(lengths) - min(lengths)) / max(lengths)


def header(design, sources, command):
    return [f"# Scan chains of {design}",
            f"# Generated by scripts/chain_report.py from {sources}.",
            f"# Rewrite it with {command}.",
            "#"]


def verdict(passed):
    return "pass" if passed else "FAIL"


def write_lane(path, lane, measures, sources, command):
    low, high, apart = spread(lane["chains"])
    ratios = [measures[chain["scan_out"]]["wire"] / measures[chain["scan_out"]]["nearest"] for chain in lane["chains"]]
    lines = header("dmvr_lane", sources, command)
    lines += [f"# Lengths: {low} to {high} flip-flops a segment, {apart:.2f}% apart. The top's chains",
              "# each pass one segment of every lane, so the chain lengths are judged there.",
              f"# Placement order: scan wire at most {MAX_ORDER_RATIO} times a nearest-neighbour order of the same",
              f"# cells from the same first cell, in every segment: worst {max(ratios):.2f} ({verdict(max(ratios) <= MAX_ORDER_RATIO)}).",
              "#",
              "# segment  scan_in  scan_out  flops  buffers  scan wire (um)  nearest-neighbour (um)  ratio"]
    for chain, ratio in zip(lane["chains"], ratios):
        measure = measures[chain["scan_out"]]
        buffers = sum(1 for element in chain["elements"] if element["kind"] in ("buffer", "inverter"))
        lines.append(f"  {chain['scan_out']:7d}  {chain['scan_in']:7d}  {chain['scan_out']:8d}  {chain['flops']:5d}  "
                     f"{buffers:7d}  {measure['wire']:14.1f}  {measure['nearest']:22.1f}  {ratio:5.2f}")
    lines += ["#",
              "# Runs of each segment from scan_in to scan_out."]
    for chain in lane["chains"]:
        runs = segments_of(chain["elements"])
        lines += ["", f"segment {chain['scan_out']}: scan_in[{chain['scan_in']}] to scan_out[{chain['scan_out']}], "
                  f"{chain['flops']} flip-flops"]
        for number, run in enumerate(runs, 1):
            following = runs[number] if number < len(runs) else None
            lines.append(f"  {number:3d}  {describe(run, following, 'lane')}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def describe(run, next_run, level):
    first = run["elements"][0]
    kind = run["key"][0]
    if kind == "own":
        return f"{level + ' flip-flops':16s} {len(run['elements']):5d}  {first['clock']}"
    if kind == "lane":
        return f"lane segment     {len(run['elements']):5d}  {first['partition']} chain {first['segment']}"
    if kind == "latch":
        return f"lockup latch         1  {first['name']}, {first['clock']} low phase, {crossing(first, next_run, level)}"
    return f"output gate          1  {first['name']}"


def crossing(latch, next_run, level):
    here = latch.get("partition", level)
    if next_run is None:
        return f"from {here} to the level above"
    following = next_run["elements"][0]
    there = following.get("partition", level)
    if there != here:
        return f"partition crossing from {here} to {there}"
    if following.get("clock") and following["clock"] != latch["clock"]:
        return f"clock crossing from {latch['clock']} to {following['clock']}"
    if following["kind"] == "gate":
        return f"from {here} to the output gate"
    return f"within {here}"


def write_top(path, chains, placement, lane_measures, sources, command):
    low, high, apart = spread(chains)
    rows = []
    for chain in chains:
        runs = segments_of(chain["elements"])

        # Measure each partition's part of the chain on its own, and the hops
        # between the parts apart
        own = 0.0
        nearest = 0.0
        crossings = 0.0
        share = None
        previous = None
        for part in partition_parts(chain["elements"]):
            first = part[0]
            if first.get("partition"):
                measure = lane_measures[first["segment"]]
                part_wire, part_nearest = measure["wire"], measure["nearest"]
                points = [placement.inside(first["partition"], point) for point in measure["points"]]
            else:
                points = [placement.centres[element["name"]] for element in part]
                part_wire, part_nearest = wire(points), nearest_neighbour(points)
                if share is None:
                    share = part_wire / part_nearest
            own += part_wire
            nearest += part_nearest
            if previous is not None:
                crossings += distance(previous, points[0])
            previous = points[-1]
        lockups = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        buffers = sum(1 for element in chain["elements"] if element["kind"] in ("buffer", "inverter"))
        rows.append((chain, runs, own, nearest, own / nearest, share, crossings, lockups, buffers))
    worst = max(row[4] for row in rows)
    shares = [row[5] for row in rows]

    lines = header("dmvr_top", sources, command)
    lines += [f"# Lengths: {low} to {high} flip-flops a chain, {apart:.3f}% apart, at most {MAX_SPREAD_PCT}% "
              f"({verdict(apart <= MAX_SPREAD_PCT)}).",
              f"# Placement order: scan wire at most {MAX_ORDER_RATIO} times a nearest-neighbour order of the same cells",
              "# from the same first cell, in the top's own share of every chain and in the whole chain, where",
              "# the top's share and each lane segment are measured apart and added up. The top's share reads",
              f"# {min(shares):.2f} to {max(shares):.2f} ({verdict(max(shares) <= MAX_ORDER_RATIO)}), "
              f"the whole chain at worst {worst:.2f} ({verdict(worst <= MAX_ORDER_RATIO)}).",
              "# Hops between partitions are listed apart.",
              "#",
              "# chain  scan_in  scan_out  flops  lockup latches  buffers  scan wire (um)  nearest-neighbour (um)  "
              "ratio  top share ratio  crossings (um)"]
    for chain, runs, own, nearest, ratio, share, crossings, lockups, buffers in rows:
        lines.append(f"  {chain['scan_out']:5d}  {chain['scan_in']:7d}  {chain['scan_out']:8d}  {chain['flops']:5d}  "
                     f"{lockups:14d}  {buffers:7d}  {own:14.1f}  {nearest:22.1f}  {ratio:5.2f}  {share:15.2f}  "
                     f"{crossings:14.1f}")
    lines += ["#",
              "# Runs of each chain from scan_in to scan_out. A lane segment is listed with its flip-flops",
              "# only, and its lockup latch follows it. The lane's own report lists each segment."]
    for chain, runs, *_ in rows:
        lines += ["", f"chain {chain['scan_out']}: scan_in[{chain['scan_in']}] to scan_out[{chain['scan_out']}], "
                  f"{chain['flops']} flip-flops"]
        for number, run in enumerate(runs):
            following = runs[number + 1] if number + 1 < len(runs) else None
            lines.append(f"  {number + 1:3d}  {describe(run, following, 'top')}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return apart, worst, max((row[5], row[0]["scan_out"]) for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, type=pathlib.Path, help="the lane's build folder")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="the top's build folder")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell, macro and the lane")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the reports")
    args = parser.parse_args()

    try:
        pins = read_pins(args.lef)
        sizes = read_sizes(args.lef)

        # Trace the lane's segments and the top's chains in the routed netlists
        print(f"chain_report: reading {args.lane / 'final.v'}")
        lane = {"design": "dmvr_lane", "chains": trace_all(Netlist(args.lane / "final.v", "dmvr_lane", pins), {})}
        compare_with_map("dmvr_lane", lane["chains"], args.lane / "chains.json")
        print(f"chain_report: reading {args.top / 'final.v'}")
        top = trace_all(Netlist(args.top / "final.v", "dmvr_top", pins), {"dmvr_lane": lane})
        compare_with_map("dmvr_top", top, args.top / "chains.json")

        # Place every scan cell
        print(f"chain_report: reading {args.lane / 'final.def'}")
        lane_placement = Placement(args.lane / "final.def", sizes)
        print(f"chain_report: reading {args.top / 'final.def'}")
        placement = Placement(args.top / "final.def", sizes)
        lane_measures = lane_report(lane, lane_placement)

        sources = (f"{args.lane / 'final.v'} and final.def")
        write_lane(args.out / "dmvr_lane.txt", lane, lane_measures, sources, COMMAND)
        print(f"chain_report: wrote {args.out / 'dmvr_lane.txt'}")
        sources = (f"{args.top / 'final.v'} and final.def, with the lane's segments placed from\n"
                   f"# {args.lane / 'final.v'} and final.def")
        apart, worst, (share_worst, share_chain) = write_top(args.out / "dmvr_top.txt", top, placement,
                                                             lane_measures, sources, COMMAND)
        print(f"chain_report: wrote {args.out / 'dmvr_top.txt'}")
    except (MapError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"chain_report: FAIL {error!r}")
        return 1

    # Judge the lengths and the order. Seen to fail on bad inputs: a copy of
    # the lane's final.def with the places of segment 0's flops shuffled
    # printed FAIL with 31.20 times a nearest-neighbour order, a copy of
    # the lane's map with two flops of chain 5 swapped printed FAIL at scan
    # cell 11, and the routed top of release 1.0 printed FAIL on its own
    # share of chain 5 at 3.04.
    lane_worst = max(measure["wire"] / measure["nearest"] for measure in lane_measures.values())
    failures = []
    if apart > MAX_SPREAD_PCT:
        failures.append(f"chain lengths {apart:.3f}% apart, more than {MAX_SPREAD_PCT}%")
    if max(worst, lane_worst) > MAX_ORDER_RATIO:
        failures.append(f"scan wire {max(worst, lane_worst):.2f} times a nearest-neighbour order, more than {MAX_ORDER_RATIO}")
    if share_worst > MAX_ORDER_RATIO:
        failures.append(f"the top's own share of chain {share_chain} {share_worst:.2f} times a nearest-neighbour order, "
                        f"more than {MAX_ORDER_RATIO}")
    for failure in failures:
        print(f"FAIL chain_report: {failure}")
    if failures:
        return 1
    print(f"PASS chain_report: lengths {apart:.3f}% apart, scan wire at most {max(worst, lane_worst):.2f} times "
          f"a nearest-neighbour order, the top's own share at most {share_worst:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
