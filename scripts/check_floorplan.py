#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import collections
import fnmatch
import json
import os
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    """The input could not be read."""


def read_settings(paths):
    """Plain NAME := value lines of the flow's make settings."""
    settings = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
            if match and "$" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Width and height in um of every LEF macro, and the direction of each of its pins."""
    sizes = {}
    directions = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                directions[name] = {}
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and name and pin:
                directions[name][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    if not sizes:
        raise CheckError("no LEF macro sizes read")
    return sizes, directions


def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """The parts of a placed DEF that the checks read."""

    def __init__(self, path, sizes):
        text = pathlib.Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise CheckError("DEF has no UNITS or rectangular DIEAREA")
        self.units = int(units.group(1))
        self.die = [int(value) / self.units for value in die.groups()]

        # Components: master, place, orientation and size
        self.components = {}
        for words in statements(text, "COMPONENTS"):
            if words[0] != "-":
                raise CheckError(f"unread component line: {' '.join(words[:6])}")
            name, master = unescape(words[1]), words[2]
            if master not in sizes:
                raise CheckError(f"no LEF size for {master}")
            place = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    index = words.index(status)
                    x, y = int(words[index + 2]), int(words[index + 3])
                    place = (x / self.units, y / self.units, words[index + 5], status)
            if place is None:
                raise CheckError(f"component {name} is not placed")
            width, height = sizes[master]
            if place[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            self.components[name] = {
                "master": master, "x": place[0], "y": place[1], "orient": place[2],
                "status": place[3], "width": width, "height": height}

        # Pins: direction, layer and place
        self.pins = {}
        for words in statements(text, "PINS"):
            name = unescape(words[1])
            pin = {"direction": None, "layer": None, "x": None, "y": None,
                   "special": "SPECIAL" in words}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and pin["x"] is None:
                    pin["x"] = int(words[index + 2]) / self.units
                    pin["y"] = int(words[index + 3]) / self.units
            if pin["direction"] is None or (not pin["special"] and pin["x"] is None):
                raise CheckError(f"pin {name} has no direction or place")
            self.pins[name] = pin

        # Nets: the pins that each joins, and the layers of any routing
        self.nets = {}
        self.net_layers = collections.Counter()
        for words in statements(text, "NETS"):
            name = unescape(words[1])
            connections = " ".join(words).split(" + ")[0]
            pins = re.findall(r"\( (\S+) (\S+) \)", connections)
            self.nets[name] = [(unescape(a), b) for a, b in pins]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    self.net_layers[words[index + 1]] += 1

        # Special nets: layers of the supply wiring
        self.special_layers = collections.Counter()
        for words in statements(text, "SPECIALNETS"):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    self.special_layers[words[index + 1]] += 1

    def macros(self):
        return {name: part for name, part in self.components.items()
                if part["master"].startswith(("fakeregfile", "dmvr_lane"))}

    def cells(self):
        return {name: part for name, part in self.components.items()
                if not part["master"].startswith(("fakeregfile", "dmvr_lane"))}


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def macro_number(name):
    match = re.search(r"(\d+)\D*$", name)
    if not match:
        raise CheckError(f"no macro number in {name}")
    return int(match.group(1))


def overlaps(a, b, margin=0.0):
    return (a["x"] - margin < b["x"] + b["width"] and b["x"] < a["x"] + a["width"] + margin
            and a["y"] - margin < b["y"] + b["height"] and b["y"] < a["y"] + a["height"] + margin)


def check_utilization(layout, settings, checker):
    margin = float(settings["CORE_MARGIN"])
    x0, y0, x1, y1 = layout.die
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    used = sum(part["width"] * part["height"] for part in layout.components.values()
               if not part["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / core
    if "UTILIZATION_TOLERANCE" not in settings:
        print(f"INFO utilization: {utilization:.1f}% of the core, cells and macros, no target at this level")
        return
    target = float(settings["TARGET_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    checker.report("utilization", abs(utilization - target) <= tolerance,
                   f"{utilization:.2f}% of the core, cells and macros, "
                   f"target {target:g}% +/- {tolerance:g} points")


def check_halos(layout, settings, checker):
    halo = float(settings["MACRO_HALO"])
    macros = layout.macros()
    misses = []
    for name, part in layout.cells().items():
        for macro_name, macro in macros.items():
            if overlaps(part, macro, halo - 1e-6):
                misses.append(f"{name} within {halo} um of {macro_name}")
                break
    checker.report("macro halos", not misses,
                   f"no cell within {halo} um of a macro" if not misses
                   else f"{len(misses)} cells, such as {misses[0]}")
    clashes = [f"{a} and {b}" for a in macros for b in macros
               if a < b and overlaps(macros[a], macros[b], -1e-6)]
    checker.report("macro overlaps", not clashes,
                   f"{len(macros)} macros apart" if not clashes else ", ".join(clashes[:3]))
    loose = [name for name, part in macros.items() if part["status"] != "FIXED"]
    checker.report("macros fixed", not loose,
                   f"{len(macros)} macros fixed" if not loose else ", ".join(loose[:3]))


def check_pin_sides(layout, sides, checker):
    x0, y0, x1, y1 = layout.die
    edges = {"west": lambda p: abs(p["x"] - x0) < 0.5, "east": lambda p: abs(p["x"] - x1) < 0.5,
             "south": lambda p: abs(p["y"] - y0) < 0.5, "north": lambda p: abs(p["y"] - y1) < 0.5}
    misses = []
    signal_pins = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    for name, pin in sorted(signal_pins.items()):
        edge = sides(name, pin["direction"])
        if not edges[edge](pin):
            misses.append(f"{name} ({pin['direction'].lower()}) is not on the {edge} edge")
    checker.report("pin sides", not misses,
                   f"{len(signal_pins)} pins on their edges" if not misses
                   else f"{len(misses)} misplaced, such as {misses[0]}")


def check_layers(layout, settings, top_supply, checker):
    top = layer_number(settings["MAX_ROUTING_LAYER"])
    pins_high = [name for name, pin in layout.pins.items()
                 if not pin["special"] and layer_number(pin["layer"]) > top]
    checker.report("pin layers", not pins_high,
                   f"every signal pin at or below M{top}" if not pins_high
                   else f"{len(pins_high)} pins above M{top}, such as {pins_high[0]}")
    wires_high = [layer for layer in layout.net_layers if layer_number(layer) > top]
    checker.report("signal routing layers", not wires_high,
                   f"no signal wire above M{top} ({sum(layout.net_layers.values())} routed segments)"
                   if not wires_high else f"wires on {', '.join(sorted(wires_high))}")
    supply_high = [layer for layer in layout.special_layers if layer_number(layer) > top_supply]
    checker.report("supply layers", not supply_high and bool(layout.special_layers),
                   f"supply wiring on {', '.join(sorted(layout.special_layers))}, "
                   f"at most M{top_supply}" if layout.special_layers else "no supply wiring")


def check_vt_share(layout, checker):
    logic = [part["master"] for part in layout.cells().values()
             if not part["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(logic))
    checker.report("SLVT share", share <= 35.0 and bool(logic),
                   f"{slvt} of {len(logic)} cells, {share:.1f}%, at most 35%")


def read_chain_map(path):
    """A level's own chains by scan output: the scan input each starts from and its flop count."""
    try:
        data = json.loads(pathlib.Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read the chain map {path}: {error}")
    chains = data.get("chains") if isinstance(data, dict) else None
    if not isinstance(chains, list) or not chains:
        raise CheckError(f"{path} lists no chains")
    mapped = {}
    for chain in chains:
        numbers = [chain.get(key) for key in ("scan_in", "scan_out", "flops")]
        if not all(isinstance(number, int) and number >= 0 for number in numbers):
            raise CheckError(f"{path}: a chain has no scan_in, scan_out and flop count")
        mapped[chain["scan_out"]] = (chain["scan_in"], chain["flops"])
    return data.get("design"), mapped


def read_lane_map(path):
    """Each lane segment by its scan output: the scan input it starts from and its flop count."""
    if not path:
        raise CheckError("the chains pass lane segments, but no lane chain map is given (SCAN_LANE_MAP)")
    try:
        data = json.loads(pathlib.Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read the lane chain map {path}: {error}")
    chains = data.get("chains") if isinstance(data, dict) else None
    if not isinstance(chains, list):
        raise CheckError(f"{path} lists no chains")
    segments = {}
    for index, chain in enumerate(chains):
        numbers = [chain.get(key) for key in ("scan_in", "scan_out", "flops")]
        if not all(isinstance(number, int) and number >= 0 for number in numbers) or chain["flops"] == 0:
            raise CheckError(f"{path}: segment {index} has no scan_in, scan_out and flop count")
        if "elements" in chain and sum(1 for element in chain["elements"] if element.get("kind") == "flop") != chain["flops"]:
            raise CheckError(f"{path}: segment {index} lists other flops than its count")
        segments[chain["scan_out"]] = (chain["scan_in"], chain["flops"])
    if not segments or len(segments) != len(chains) or sorted(start for start, _ in segments.values()) != sorted(segments):
        raise CheckError(f"{path} maps no segments, or not each scan_in and scan_out once")
    return data.get("design"), segments


def check_scan(layout, settings, directions, lane_map, chain_map, checker):
    kept_off = settings.get("SCAN_EXCLUDE", "").split()
    plain = [name for name, part in layout.cells().items()
             if re.match(r"DFF", part["master"])
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in kept_off)]
    flops = [name for name, part in layout.cells().items() if part["master"].startswith("SDF")]
    checker.report("scan flops", not plain and bool(flops),
                   f"{len(flops)} scan flops, no plain flop but those of {kept_off or 'no module'}" if not plain
                   else f"{len(plain)} plain flops, such as {plain[0]}")

    # Each net's driver, and each pin's net
    # Cell outputs are known by name; a block's outputs come from its LEF.
    chains = int(settings.get("SCAN_CHAINS", "0"))
    net_of = {}
    driver = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            if component == "PIN":
                if layout.pins[pin]["direction"] == "INPUT":
                    driver[net] = (component, pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (component, pin)
            elif component in layout.components:
                if directions.get(layout.components[component]["master"], {}).get(pin) == "OUTPUT":
                    driver[net] = (component, pin)

    def source(component, pin):
        """The flop output or port behind a pin, through buffers, inverters and latches."""
        for _ in range(64):
            start = driver.get(net_of.get((component, pin)))
            if start is None:
                return None
            component, pin = start
            if component == "PIN" or pin == "QN":
                return start
            master = layout.components[component]["master"]
            if not master.startswith(("BUF", "HB", "INV", "CKINV", "DLL")):
                return start
            pin = "D" if master.startswith("DLL") else "A"
        return None

    if chains == 0:
        own = sum(1 for name in flops if source(name, "SI") == (name, "QN"))
        checker.report("scan chains", own == len(flops),
                       f"not stitched, as the settings give (SCAN_CHAINS 0); "
                       f"{own} of {len(flops)} scan inputs hold their own flop")
        return

    # Find the lanes that the chains may pass
    lane_design, segments = lane_map if lane_map else (None, {})
    lanes = sorted(name for name, part in layout.macros().items() if part["master"] == lane_design)
    if lane_map and not lanes:
        raise CheckError(f"the lane chain map is of {lane_design}, which the layout does not place")
    gate_master = settings.get("SCAN_OUTPUT_GATE", "")
    gate_inputs = sorted(pin for pin, direction in directions.get(gate_master, {}).items() if direction == "INPUT")
    if gate_master and len(gate_inputs) != 2:
        raise CheckError(f"no LEF pins of the scan output gate {gate_master}")

    def through_gate(start, chain):
        """The chain side of the gate that holds scan_out at 0 outside shift."""
        if start is None or start[0] == "PIN" or layout.components[start[0]]["master"] != gate_master:
            print(f"INFO scan chain {chain}: scan_out[{chain}] is not driven by a {gate_master}")
            return None
        sides = [source(start[0], pin) for pin in gate_inputs]
        if ("PIN", "scan_en") not in sides or sides.count(("PIN", "scan_en")) != 1:
            print(f"INFO scan chain {chain}: the gate {start[0]} does not take scan_en on one input")
            return None
        return sides[1 - sides.index(("PIN", "scan_en"))]

    # Walk each chain back from its scan output to its scan input
    # A lane's scan output stands for the whole segment behind it, which
    # the walk leaves at the same lane's scan input of that segment. Seen to
    # fail on a bad input: a copy of the routed top's DEF with the net into
    # u_lane_3 scan_in[5] cut broke chain 5 and left four lane segments on
    # no chain.
    lengths = []
    own_flops = 0
    passes = collections.Counter()
    lane_pin = re.compile(r"^scan_out\[(\d+)\]$")
    for chain in range(chains):
        start = source("PIN", f"scan_out[{chain}]")
        if gate_master:
            start = through_gate(start, chain)
        length = 0
        own = 0
        crossed = 0
        asked = ("PIN", f"scan_out[{chain}]")
        while start is not None and start[0] != "PIN" and own <= len(flops) and crossed <= len(lanes) * len(segments):
            component, pin = start
            match = lane_pin.match(pin)
            if component in lanes and match and int(match[1]) in segments:
                scan_in, segment_flops = segments[int(match[1])]
                passes[(component, int(match[1]))] += 1
                length += segment_flops
                crossed += 1
                asked = (component, f"scan_in[{scan_in}]")
            else:
                length += 1
                own += 1
                asked = (component, "SI")
            start = source(*asked)
        reached = start == ("PIN", f"scan_in[{chain}]")
        lengths.append(length if reached else None)
        if reached:
            own_flops += own
        if lanes:
            print(f"INFO scan chain {chain}: {length} flops, {own} of this level and {crossed} lane segments"
                  + ("" if reached else f", broken at {' '.join(start) if start else 'the undriven pin ' + ' '.join(asked)}"))
    broken = [index for index, length in enumerate(lengths) if length is None]
    checker.report("scan chains traced", not broken,
                   f"{chains} chains from scan_in to scan_out" if not broken
                   else f"chains {broken} do not run from scan_in to scan_out")

    # Judge the lengths on the chain map that the stitching stage wrote, once
    # the layout is seen to hold it. Seen to fail on a bad input: a copy of
    # the top's map with 6,900 flops on chain 3 printed FAIL for the map
    # (differs on chains [3]) and for the lengths (2.51% apart).
    map_design, mapped = chain_map
    differ = [chain for chain in range(chains)
              if chain >= len(lengths) or mapped.get(chain) != (chain, lengths[chain])]
    held = map_design == settings.get("DESIGN") and len(mapped) == chains and not differ
    checker.report("scan chain map", held,
                   f"the map of {map_design} gives the {chains} chains that the layout holds" if held
                   else f"the map of {map_design} lists {len(mapped)} chains and differs from the layout "
                        f"on chains {differ}")
    mapped_lengths = [flops for _, flops in mapped.values()]
    if mapped_lengths:
        spread = 100.0 * (max(mapped_lengths) - min(mapped_lengths)) / max(mapped_lengths)
        checker.report("scan chain lengths", spread <= 2.0,
                       f"{min(mapped_lengths)} to {max(mapped_lengths)} flops in the map, {spread:.2f}% apart, "
                       f"at most 2%" + (", lane segments counted" if lanes else ""))
    if not broken:
        checker.report("scan flops on chains", own_flops == len(flops),
                       f"{own_flops} of {len(flops)} scan flops on the chains")
    if lanes:
        expected = {(lane, segment) for lane in lanes for segment in segments}
        missed = sorted(expected - set(passes))
        repeated = sorted(key for key, count in passes.items() if count > 1)
        faults = [f"{len(found)} segments on {where}, such as {found[0][1]} of {found[0][0]}"
                  for found, where in ((missed, "no chain"), (repeated, "several chains")) if found]
        checker.report("lane segments on chains", not faults,
                       "; ".join(faults) or f"{len(expected)} segments of {len(lanes)} lanes, each on one chain")


def check_lane(layout, settings, checker):
    x0, y0, x1, y1 = layout.die
    margin = float(settings["CORE_MARGIN"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    macros = layout.macros()
    window = {macro_number(n): p for n, p in macros.items() if p["master"] == "fakeregfile_128x64"}
    original = {macro_number(n): p for n, p in macros.items() if p["master"] == "fakeregfile_32x46"}
    checker.report("macro count", sorted(window) == list(range(8)) and sorted(original) == list(range(4)),
                   f"window macros {sorted(window)}, original macros {sorted(original)}")
    if sorted(window) != list(range(8)) or sorted(original) != list(range(4)):
        return

    # Window rows: L0 flush north, L1 flush south, pairs R0 beside MY
    misses = []
    for number, part in window.items():
        north = number < 4
        edge = core[3] - (part["y"] + part["height"]) if north else part["y"] - core[1]
        if abs(edge) > 1e-3:
            misses.append(f"macro {number} is {edge:.3f} um off the {'north' if north else 'south'} edge")
        expected = "R0" if number % 2 == 0 else "MY"
        if ORIENTATIONS[part["orient"]] != expected:
            misses.append(f"macro {number} is {ORIENTATIONS[part['orient']]}, not {expected}")
        if number % 2 == 0:
            partner = window[number + 1]
            if abs(part["x"] + part["width"] - partner["x"]) > 1e-3 or abs(part["y"] - partner["y"]) > 1e-3:
                misses.append(f"macros {number} and {number + 1} are not back to back")
    checker.report("window macro rows", not misses,
                   "L0 flush north, L1 flush south, pairs back to back with pins outwards"
                   if not misses else "; ".join(misses[:4]))

    # Original column near the east edge, pins facing west
    misses = []
    xs = {round(part["x"], 3) for part in original.values()}
    if len(xs) != 1:
        misses.append("original macros are not in one column")
    gap = float(settings["ORIGINAL_COLUMN_GAP"])
    for number, part in original.items():
        if ORIENTATIONS[part["orient"]] != "R0":
            misses.append(f"original macro {number} is {ORIENTATIONS[part['orient']]}")
        if core[2] - (part["x"] + part["width"]) > gap + 0.1:
            misses.append(f"original macro {number} is over {gap} um from the east edge")
    west_of_column = max(part["x"] + part["width"] for part in window.values())
    if min(part["x"] for part in original.values()) < west_of_column:
        misses.append("the original column is not east of the window rows")
    checker.report("original macro column", not misses,
                   f"one column, R0, within {gap} um of the east edge" if not misses
                   else "; ".join(misses[:4]))

    check_pin_sides(layout, lambda name, direction: "west" if direction == "INPUT" else "east", checker)
    check_layers(layout, settings, 6, checker)


def check_top(layout, settings, checker):
    south = re.compile(r"^(rst_n|pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr"
                       r"|tck|trst_n|tms|tdi|tdo|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")

    def side(name, direction):
        if south.match(name):
            return "south"
        return "west" if direction == "INPUT" else "east"

    lanes = {macro_number(n): p for n, p in layout.macros().items() if p["master"] == "dmvr_lane"}
    checker.report("lane count", sorted(lanes) == list(range(8)), f"lanes {sorted(lanes)}")
    if sorted(lanes) == list(range(8)):
        misses = []
        for number, part in lanes.items():
            if ORIENTATIONS[part["orient"]] not in ("R0", "MX"):
                misses.append(f"lane {number} is {ORIENTATIONS[part['orient']]}")
        for column in (range(0, 4), range(4, 8)):
            xs = {round(lanes[n]["x"], 3) for n in column}
            ys = [lanes[n]["y"] for n in column]
            if len(xs) != 1:
                misses.append(f"lanes {list(column)} are not in one column")
            if ys != sorted(ys):
                misses.append(f"lanes {list(column)} do not run south to north")
        if lanes[0]["x"] >= lanes[4]["x"]:
            misses.append("lanes 0 to 3 are not the west column")
        checker.report("lane orientation and order", not misses,
                       "two columns of four, south to north, R0 or MX" if not misses
                       else "; ".join(misses[:4]))

        # Plain channels: gaps between lanes of a column, but for the spine
        channel = float(settings["MAX_CHANNEL"])
        gaps = []
        for column in (range(0, 4), range(4, 8)):
            for lower, upper in zip(column, list(column)[1:]):
                if lower % 4 == 1:
                    continue
                gaps.append(lanes[upper]["y"] - lanes[lower]["y"] - lanes[lower]["height"])
        wide = [gap for gap in gaps if gap > channel + 1e-3]
        checker.report("plain channels", not wide,
                       f"{len(gaps)} channels of {min(gaps):.2f} to {max(gaps):.2f} um, at most {channel}"
                       if not wide else f"channels of {', '.join(f'{g:.2f}' for g in wide)} um")

    check_pin_sides(layout, side, checker)
    check_layers(layout, settings, 9, checker)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["dmvr_lane", "dmvr_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-map", help="chain map of the lane, where the chains pass lanes (default SCAN_LANE_MAP)")
    parser.add_argument("--map", help="chain map of the level (default chains.json beside the DEF)")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.settings)
        print(f"check_floorplan: reading {args.def_file}")
        sizes, directions = read_lef(args.lef)
        layout = Layout(args.def_file, sizes)
        print(f"check_floorplan: {len(layout.components)} components, {len(layout.pins)} pins, "
              f"{len(layout.nets)} nets")
        check_utilization(layout, settings, checker)
        check_halos(layout, settings, checker)
        if args.level == "dmvr_lane":
            check_lane(layout, settings, checker)
        else:
            check_top(layout, settings, checker)
        check_vt_share(layout, checker)
        # Take the lane's chain map from the settings, or from make where the
        # setting names a folder, which make exports filled in
        lane_map_path = args.lane_map or settings.get("SCAN_LANE_MAP", os.environ.get("SCAN_LANE_MAP", ""))
        lane_map = None
        if lane_map_path or any(part["master"] == "dmvr_lane" for part in layout.macros().values()):
            print(f"check_floorplan: lane segments from {lane_map_path or 'no lane chain map'}")
            lane_map = read_lane_map(lane_map_path)
        chain_map = (None, {})
        if int(settings.get("SCAN_CHAINS", "0")) > 0:
            map_path = args.map or pathlib.Path(args.def_file).parent / "chains.json"
            print(f"check_floorplan: chains from {map_path}")
            chain_map = read_chain_map(map_path)
        check_scan(layout, settings, directions, lane_map, chain_map, checker)
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"FAIL input: {error!r}")
        return 1
    print(f"check_floorplan: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
