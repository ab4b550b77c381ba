#!/usr/bin/env python3
"""IR report of both levels"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import subprocess
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
WORST_COUNT = 10
MAP_SQUARES = 160
MAP_ZOOM = 2
PHYSICAL_CELLS = re.compile(r"FILLER|TAPCELL|DECAP")
CHECK_IR_SUM = Path(__file__).resolve().parent / "checks" / "check_ir_sum.py"


class Unreadable(Exception):
    pass


def progress(text):
    print(f"ir-report: {text}", flush=True)


def need(path):
    if not path.is_file():
        raise Unreadable(f"missing input {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


# --- Configuration and limits ------------------------------------------------

def load_toml(path):
    try:
        return tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None


def configuration(path):
    """A sign-off configuration merged with the files it includes."""
    merged = {"files": {}, "limits": {}, "power": {}}
    main = load_toml(path)
    includes = main.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for part in [load_toml(Path(name)) for name in includes] + [main]:
        for table in merged:
            merged[table].update(part.get(table, {}))
    if "ir_drop_pct" not in merged["limits"]:
        raise Unreadable(f"{path} and its includes set no [limits] ir_drop_pct")
    if "def" not in merged["files"]:
        raise Unreadable(f"{path} names no [files] def")
    return merged


def recorded_figures(path, name):
    figures = {}
    with need(path).open() as table:
        for row in csv.DictReader(table):
            if row.get("name") == name:
                figures[row["figure"]] = number(row["value"], f"{path} {name} {row['figure']}")
    if not figures:
        raise Unreadable(f"{path} holds no figures of {name}")
    return figures


# --- Sign-off results ----------------------------------------------------------

def signoff_report(folder, name, record):
    """The level's report.json, held to the figures that the run table records."""
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None
    for check in ("ir", "power"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            raise Unreadable(f"{path}: the {check} check did not pass ({status})")
    figures = report.get("figures", {})

    # Check that the report is the run that runs/signoff.csv records
    recorded = recorded_figures(record, name)
    for figure, value in recorded.items():
        if figure not in figures:
            continue
        if abs(figures[figure] - value) > 1e-4 * max(abs(value), 1e-9) + 1e-9:
            raise Unreadable(f"{path} gives {figure} = {figures[figure]:g}, but {record} records {value:g}; "
                             f"record that run in {record} or point at the recorded one")
    return report


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_layout(def_path, report, config, folder):
    """Accept the DEF that sign-off ran on, or the copy that it exported from it."""
    need(def_path)
    if def_path.resolve() == (folder / "layout" / "final.def").resolve():
        return "the copy that sign-off exported from the layout that it judged"
    judged = config["files"]["def"]
    expected = report.get("inputs", {}).get(judged)
    if expected is None:
        raise Unreadable(f"{folder / 'report.json'} records no hash of {judged}")
    if sha256(def_path) != expected:
        raise Unreadable(f"{def_path} is not the layout that sign-off judged in {folder} (its hash differs "
                         f"from the one recorded for {judged}); pass {folder / 'layout' / 'final.def'} instead")
    return "the layout that sign-off judged"


def ir_log(path):
    text = need(path).read_text()
    if "SCRIPT FINISHED" not in text:
        raise Unreadable(f"{path} did not finish")
    fields = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop"),
                       ("average", "Average IR drop"), ("percent", "Percentage drop"),
                       ("current", "Maximum current"), ("resistors", "Number of resistors")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{path} has no '{label}' line")
        fields[key] = number(match[1], f"{path} {label}")
    return fields


def ir_script(path):
    """Supply voltage and source shapes of the script that sign-off ran."""
    text = need(path).read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not volts or not sources:
        raise Unreadable(f"{path} sets no supply voltage or no sources")
    shapes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources[1])
    if not shapes:
        raise Unreadable(f"{path}: cannot read its sources")
    layers = sorted({layer for layer, *_ in shapes})
    return number(volts[1], f"{path} voltage"), len(shapes), layers


def sign_off_item(report, rail):
    for item in report["checks"]["ir"].get("items", []):
        if item["name"] == f"drop/{rail}":
            return item["text"]
    raise Unreadable(f"{report['name']}: the ir check has no item drop/{rail}")


# --- Solver results ---------------------------------------------------------------

def voltages(path, rail, supply, bin_um):
    """Worst drop of each instance, and the worst drop in each square of the map."""
    worst = {}
    bins = {}
    rows = 0
    with need(path).open(newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                raise Unreadable(f"{path} line {reader.line_num}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path} line {reader.line_num}: {','.join(row)}") from None
            drop = supply - volts if rail == "VDD" else volts
            name = row[0]
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, x, y)
            key = (int(x / bin_um), int(y / bin_um))
            if bins.get(key, -1.0) < drop:
                bins[key] = drop
            rows += 1
    if not rows:
        raise Unreadable(f"{path} holds no voltages")
    return worst, bins, rows


def currents(path):
    """Largest current of any wire or via on each layer."""
    largest = {}
    with need(path).open(newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or header[-1] != "Current" or len(header) != 7:
            raise Unreadable(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                raise Unreadable(f"{path} line {reader.line_num}: {len(row)} fields")
            try:
                amps = abs(float(row[6]))
            except ValueError:
                raise Unreadable(f"{path} line {reader.line_num}: {','.join(row)}") from None
            layer = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
            if amps > largest.get(layer, -1.0):
                largest[layer] = amps
    if not largest:
        raise Unreadable(f"{path} holds no currents")
    return largest


# --- Layout -------------------------------------------------------------------------

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?(?:\s+\+\s+MASK\s+\d+)?"
                     r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+?)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Die, placed instances and supply stripes of a DEF."""
    die = None
    units = None
    components = {}
    stripes = {}
    section = None
    statement = []
    net = None
    with path.open() as layout:
        for line in layout:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word == "UNITS":
                    units = number(line.split()[3], f"{path} UNITS")
                elif word == "DIEAREA":
                    values = re.findall(r"-?\d+", line)
                    if len(values) != 4:
                        raise Unreadable(f"{path}: cannot read '{line.strip()}'")
                    die = [int(value) for value in values]
                elif word in ("COMPONENTS", "SPECIALNETS"):
                    section = word
                continue
            if word == "END":
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(line)
                if ";" in line:
                    text = " ".join(statement)
                    statement = []
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                     text, re.S)
                    if match:
                        components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
                    elif re.match(r"\s*-\s+\S+\s+\S+", text) is None:
                        raise Unreadable(f"{path}: cannot read component '{text.strip()[:80]}'")
                continue
            if word == "-":
                net = line.split()[1]
            match = SEGMENT.search(line)
            if match and net in RAILS and int(match[2]) > 0:
                layer, width = match[1], int(match[2])
                x0, y0 = int(match[4]), int(match[5])
                x1 = x0 if match[6] == "*" else int(match[6])
                y1 = y0 if match[7] == "*" else int(match[7])
                entry = stripes.setdefault((net, layer), {"vertical": set(), "horizontal": set(), "widths": set()})
                entry["widths"].add(width)
                if x0 == x1 and y0 != y1:
                    entry["vertical"].add(x0)
                elif y0 == y1 and x0 != x1:
                    entry["horizontal"].add(y0)
    if die is None or units is None or not components:
        raise Unreadable(f"{path} has no DIEAREA, UNITS or COMPONENTS")
    if not stripes:
        raise Unreadable(f"{path} has no supply stripes in SPECIALNETS")
    return {"units": units, "die": die, "components": components, "stripes": stripes}


def grid_script(path):
    """Stripes that a grid script adds, with the grid that each belongs to."""
    stripes = []
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] != "add_pdn_stripe":
            continue
        options = {}
        index = 1
        while index < len(words):
            if words[index] == "-followpins":
                options["followpins"] = True
                index += 1
            elif words[index].startswith("-") and index + 1 < len(words):
                options[words[index][1:]] = words[index + 1]
                index += 2
            else:
                raise Unreadable(f"{path} line {line_number}: cannot read '{line.strip()}'")
        for key in ("grid", "layer", "width", "pitch"):
            if key not in options:
                raise Unreadable(f"{path} line {line_number}: add_pdn_stripe without -{key}")
        stripes.append(options)
    if not stripes:
        raise Unreadable(f"{path} adds no stripes")
    return stripes


def grid_rows(level, script, layout):
    rows = []
    for stripe in script:
        layer = stripe["layer"]
        counts = []
        direction = None
        for rail in RAILS:
            entry = layout["stripes"].get((rail, layer))
            if not entry:
                raise Unreadable(f"the layout of {level} has no {layer} stripes of {rail}, which its grid script adds")
            vertical, horizontal = len(entry["vertical"]), len(entry["horizontal"])
            direction = "vertical" if vertical > horizontal else "horizontal"
            counts.append(max(vertical, horizontal))
        rows.append((level, stripe["grid"], layer, direction, stripe["width"], stripe.get("spacing", ""),
                     stripe["pitch"], "rails" if stripe.get("followpins") else f"{counts[0]} / {counts[1]}"))
    return rows


# --- Bumps ----------------------------------------------------------------------------

def groups(values, gap):
    """Split sorted values where they are more than gap apart."""
    result = []
    for value in sorted(values):
        if result and value - result[-1][-1] <= gap:
            result[-1].append(value)
        else:
            result.append([value])
    return result


def bumps(points):
    """Bump sites from their feed points, which lie within a 16 um pad each."""
    sites = []
    for row in groups({y for _, _, y in points}, 12.0):
        inside = [x for _, x, y in points if row[0] <= y <= row[-1]]
        for column in groups(inside, 12.0):
            sites.append(((column[0] + column[-1]) / 2, (row[0] + row[-1]) / 2))
    columns = groups({x for x, _ in sites}, 12.0)
    rows = groups({y for _, y in sites}, 12.0)

    def mean_pitch(clusters):
        centres = [sum(cluster) / len(cluster) for cluster in clusters]
        return (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0

    return sites, len(columns), len(rows), mean_pitch(columns), mean_pitch(rows)


def nearest_spacing(sites):
    """Mean distance from each bump to the nearest other bump of its rail."""
    if len(sites) < 2:
        raise Unreadable(f"{len(sites)} bump of a rail gives no spacing")
    total = 0.0
    for index, (x, y) in enumerate(sites):
        total += min(math.hypot(x - other_x, y - other_y)
                     for other_index, (other_x, other_y) in enumerate(sites) if other_index != index)
    return total / len(sites)


def power_sources(config, path):
    sources = config["power"].get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise Unreadable(f"{path} and its includes give no power.sources.{rail}")
        try:
            points[rail] = [(str(layer), float(x), float(y)) for layer, x, y in entries]
        except (TypeError, ValueError):
            raise Unreadable(f"{path}: cannot read power.sources.{rail}") from None
    return points


# --- Sum over the hierarchy -----------------------------------------------------------

def summed_drop(args):
    """Run the own summed-drop check and take its table."""
    command = [sys.executable, str(CHECK_IR_SUM), "--lane", str(args.lane / "report.json"),
               "--top", str(args.top / "report.json"), "--lane-def", str(args.lane_def), "--top-def", str(args.top_def),
               "--limits", str(args.lane_limits), "--scale", f"{args.scale:g}", "--limit", f"{args.limit:g}"]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        print(f"  {line}")
    table = {}
    for line in lines:
        match = re.match(r"(\w+)\s+(signed off|stated)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(pass|MISS)$", line)
        if match:
            table[(match[1], match[2])] = (float(match[3]), float(match[4]), float(match[5]), match[7])
    powers = {}
    for level in ("lane", "top"):
        match = re.search(rf"^check-ir-sum: {level} ([\d.]+) mW as signed off, of which .*?([\d.]+); "
                          rf"stated case ([\d.]+) mW", result.stdout, re.M)
        if match:
            powers[level] = tuple(float(value) for value in match.groups())
    verdict = lines[-1] if lines else ""
    if len(table) != 2 * len(RAILS) or len(powers) != 2 or verdict not in ("PASS check-ir-sum", "FAIL check-ir-sum"):
        raise Unreadable(f"{CHECK_IR_SUM.name} gave no table (exit {result.returncode}): {result.stderr.strip() or verdict}")
    return table, powers, verdict


# --- Pictures ---------------------------------------------------------------------------

RAMP = [(0.0, (48, 18, 59)), (0.25, (65, 150, 250)), (0.5, (60, 220, 110)), (0.75, (250, 190, 40)), (1.0, (190, 25, 20))]
EMPTY = (205, 205, 205)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
        if fraction <= end:
            share = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * share) for a, b in zip(low, high))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(path, die_um, bin_um, bins, worst, boxes=(), dots=()):
    """Drop map, north up, with a colour bar from no drop to the worst on the east side."""
    columns = int(die_um[0] / bin_um) + 1
    rows = int(die_um[1] / bin_um) + 1
    bar = 6
    pixels = [[EMPTY] * (columns + bar) for _ in range(rows)]
    for (x, y), drop in bins.items():
        if 0 <= x < columns and 0 <= y < rows:
            pixels[rows - 1 - y][x] = colour(drop / worst)

    # Fill each box with its own drop and outline it in white
    for x0, y0, x1, y1, drop in boxes:
        left, right = int(x0 / bin_um), min(int(x1 / bin_um), columns - 1)
        bottom, top = int(y0 / bin_um), min(int(y1 / bin_um), rows - 1)
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                edge = x in (left, right) or y in (bottom, top)
                pixels[rows - 1 - y][x] = (255, 255, 255) if edge else colour(drop / worst)
    for x_um, y_um in dots:
        x, y = int(x_um / bin_um), int(y_um / bin_um)
        for dy in (0, 1):
            for dx in (0, 1):
                if 0 <= x + dx < columns and 0 <= y + dy < rows:
                    pixels[rows - 1 - y - dy][x + dx] = (0, 0, 0)
    for y in range(rows):
        for x in range(columns, columns + bar):
            pixels[y][x] = (255, 255, 255) if x < columns + 2 else colour(1.0 - y / max(rows - 1, 1))

    # Enlarge each square to MAP_ZOOM pixels a side
    pixels = [[pixel for pixel in row for _ in range(MAP_ZOOM)] for row in pixels for _ in range(MAP_ZOOM)]
    write_png(path, pixels)


# --- Report -----------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def titled(title, rows, header):
    return [f".. table:: {title}", ""] + ["   " + line for line in table(rows, header)] + [""]


def plain(name):
    return name.replace("\\", "")


# Seen to fail on bad inputs, each with FAIL ir-report and exit 1: a lane
# folder without VSS.voltage.csv ("missing input"), a voltage written as
# "nan?" (the line is printed), the first 2,000 rows alone (worst drop 0.364
# mV against the log's 1.260 mV), and the flow's DEF rebuilt after the run
# (its hash differs from the one that sign-off recorded).
def main():
    parser = argparse.ArgumentParser(description="Write the IR report of the lane and the top from their sign-off runs.")
    parser.add_argument("--lane", type=Path, required=True, help="the lane's sign-off folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--lane-run", required=True, help="name of the lane's run, as in runs/")
    parser.add_argument("--top-run", required=True, help="name of the top's run, as in runs/")
    parser.add_argument("--lane-def", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--lane-config", type=Path, required=True, help="the lane's sign-off configuration")
    parser.add_argument("--top-config", type=Path, required=True, help="the top's sign-off configuration")
    parser.add_argument("--lane-limits", type=Path, required=True, help="the lane's limits, with the stated macro power")
    parser.add_argument("--grid", action="append", required=True, metavar="LEVEL=SCRIPT", help="a level's grid script")
    parser.add_argument("--record", type=Path, required=True, help="the table of figures of the recorded runs")
    parser.add_argument("--bump-pitch", type=float, required=True, help="the specification's bump pitch in um")
    parser.add_argument("--scale", type=float, required=True, help="power factor of the summed limit")
    parser.add_argument("--limit", type=float, required=True, help="summed limit per rail in percent")
    parser.add_argument("--out", type=Path, required=True, help="the report to write")
    parser.add_argument("--images", type=Path, required=True, help="folder of the drop maps")
    args = parser.parse_args()

    try:
        grids = {}
        for entry in args.grid:
            level, _, script = entry.partition("=")
            if not script:
                raise Unreadable(f"--grid {entry} is not LEVEL=SCRIPT")
            grids[level] = (Path(script), grid_script(Path(script)))

        levels = {}
        for key, folder, run, def_path, config_path in (
                ("dmvr_lane", args.lane, args.lane_run, args.lane_def, args.lane_config),
                ("dmvr_top", args.top, args.top_run, args.top_def, args.top_config)):
            progress(f"reading {folder} ({run})")
            config = configuration(config_path)
            report = signoff_report(folder, key, args.record)
            origin = check_layout(def_path, report, config, folder)
            progress(f"reading {def_path}, {origin}")
            layout = read_def(def_path)
            if key not in grids:
                raise Unreadable(f"no --grid script for {key}")
            levels[key] = {"folder": folder, "run": run, "def": def_path, "config": config, "report": report,
                           "layout": layout, "origin": origin, "share": float(config["limits"]["ir_drop_pct"]),
                           "rails": {}}

        # Solve nothing again: read what sign-off's solver wrote for each rail
        lane_box = levels["dmvr_lane"]["report"]["figures"]
        for key, level in levels.items():
            die = level["layout"]["die"]
            units = level["layout"]["units"]
            die_um = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
            level["die_um"] = die_um
            level["bin_um"] = max(die_um) / MAP_SQUARES
            for rail in RAILS:
                ir = level["folder"] / "ir"
                progress(f"reading {ir}/{rail}.*")
                log = ir_log(ir / f"{rail}.log")
                volts, shapes, layers = ir_script(ir / f"{rail}.tcl")
                worst, bins, rows = voltages(ir / f"{rail}.voltage.csv", rail, volts, level["bin_um"])
                largest = currents(ir / f"{rail}.current.csv")
                drop = max(value[0] for value in worst.values())
                if abs(drop - log["worst"]) > 0.006 * log["worst"] + 1e-6:
                    raise Unreadable(f"{ir}/{rail}.voltage.csv gives a worst drop of {drop * 1e3:.3f} mV, "
                                     f"but {rail}.log gives {log['worst'] * 1e3:.3f} mV")
                level["rails"][rail] = {"log": log, "volts": volts, "shapes": shapes, "layers": layers,
                                        "worst": worst, "bins": bins, "rows": rows, "currents": largest,
                                        "drop": drop, "item": sign_off_item(level["report"], rail)}

        progress("adding the levels' drops with scripts/checks/check_ir_sum.py")
        summed, powers, verdict = summed_drop(args)

        # Bumps of the top and the lane's supply pins
        points = power_sources(levels["dmvr_top"]["config"], args.top_config)
        bump_rows = []
        bump_sites = {}
        for rail in RAILS:
            feeds = points[rail]
            solved = levels["dmvr_top"]["rails"][rail]["shapes"]
            if solved != len(feeds):
                raise Unreadable(f"sign-off solved {rail} of the top from {solved} sources, "
                                 f"but the configuration gives {len(feeds)}")
            bump_sites[rail] = bumps(feeds)[0]

        # Pitch of the whole array and spacing of each rail's own bumps
        _, columns, rows, x_pitch, y_pitch = bumps([point for rail in RAILS for point in points[rail]])
        for rail in RAILS:
            sites = bump_sites[rail]
            nearest = nearest_spacing(sites)
            layers = ", ".join(sorted({layer for layer, _, _ in points[rail]}))
            bump_rows.append((rail, layers, len(points[rail]), len(sites), f"{columns} x {rows}",
                              f"{x_pitch:.1f} / {y_pitch:.1f}", f"{nearest:.1f}", f"{args.bump_pitch:g}"))
            progress(f"{rail}: {len(sites)} bumps from {len(points[rail])} feed points, array pitch "
                     f"{x_pitch:.1f} x {y_pitch:.1f} um, own bumps {nearest:.1f} um apart")

        # Pictures
        args.images.mkdir(parents=True, exist_ok=True)
        lane_size = (lane_box["die_width_um"], lane_box["die_height_um"])
        pictures = {}
        for key, level in levels.items():
            units = level["layout"]["units"]
            for rail in RAILS:
                data = level["rails"][rail]
                boxes = []
                dots = []
                if key == "dmvr_top":
                    for name, (master, x, y, orient) in level["layout"]["components"].items():
                        if master != "dmvr_lane":
                            continue
                        width, height = lane_size if orient in ("N", "S", "FN", "FS") else lane_size[::-1]
                        if name not in data["worst"]:
                            raise Unreadable(f"the top's {rail} voltages hold no point of {name}")
                        boxes.append((x / units, y / units, x / units + width, y / units + height, data["worst"][name][0]))
                    dots = bump_sites[rail]
                path = args.images / f"ir_{key}_{rail.lower()}.png"
                draw_map(path, level["die_um"], level["bin_um"], data["bins"], data["drop"], boxes, dots)
                pictures[(key, rail)] = path
                progress(f"wrote {path}")

        lines = write_report(args, levels, summed, powers, verdict, bump_rows, grids, pictures)
    except (Unreadable, OSError, KeyError) as error:
        progress(f"{error}")
        print("FAIL ir-report")
        return 1

    # Wrap the paragraphs and list items, leaving tables and literal blocks
    wrapped = []
    for line in lines:
        if line.startswith("* "):
            wrapped += textwrap.wrap(line, 78, subsequent_indent="  ", break_on_hyphens=False)
        elif line and not line.startswith((" ", "..", "=")):
            wrapped += textwrap.wrap(line, 78, break_on_hyphens=False)
        else:
            wrapped.append(line)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(wrapped) + "\n")
    progress(f"wrote {args.out}")
    print("PASS ir-report")
    return 0


def write_report(args, levels, summed, powers, verdict, bump_rows, grids, pictures):
    lane, top = levels["dmvr_lane"], levels["dmvr_top"]
    runs = f"``{lane['run']}`` and ``{top['run']}``"
    command = " ".join(["python3", "scripts/ir_report.py"] + sys.argv[1:])
    out = ["IR report", "=========", "",
           f"This report is generated by ``make ir-report`` from the whole sign-off runs on {runs}. "
           "Regenerate it after the next whole runs rather than editing it. The command was::", "",
           f"    {command}", "",
           "Sign-off solves each rail of each level statically with ideal supplies, at the power of the "
           "sustained workload at TT, in which every lane runs at full rate. The lane is fed at its "
           f"{lane['rails']['VDD']['shapes']} M6 supply pin shapes of each rail, and the top at the feed points of its "
           "bumps on M9. In the top's solution each lane is one instance that draws the power of its own run. "
           "The register files have a typical-only Liberty, and sign-off adds the stated power of each active "
           "macro (2.5 mW for a 128x64, 1.0 mW for a 32x46) to what that Liberty gives, so every power, drop and "
           "current below is an estimate and errs high. Tables of such figures are marked as estimates.", ""]

    # Drop per level and rail
    out += ["Drop per level and rail", "-----------------------", "",
            f"Each level is held to its share of the drop at the workload's power, the lane to {lane['share']:g}% "
            f"and the top to {top['share']:g}%. Their sum at {args.scale:g} times the power is held to "
            f"{args.limit:g}% by ``make check-ir-sum``, whose figures are repeated here. The stated case replaces "
            "the register files' power with the stated figures alone.", ""]
    rows = []
    for rail in RAILS:
        for key in ("dmvr_lane", "dmvr_top"):
            level = levels[key]
            data = level["rails"][rail]
            percent = 100 * data["drop"] / data["volts"]
            case = summed[(rail, "stated")][0 if key == "dmvr_lane" else 1]
            rows.append((rail, f"``{level['run']}``", f"{data['drop'] * 1e3:.2f}", f"{percent:.3f}",
                         f"{level['share']:g}", f"{args.scale * percent:.3f}", f"{args.scale * case:.3f}"))
        signed, stated = summed[(rail, "signed off")], summed[(rail, "stated")]
        rows.append((rail, "sum", "", "", "", f"{signed[2]:.3f}", f"{stated[2]:.3f}"))
    out += titled("Static drop at the workload's power and scaled (estimates)", rows,
                  ("Rail", "Level", "Drop (mV)", "Drop (%)", "Share (%)", f"x{args.scale:g} (%)",
                   f"stated x{args.scale:g} (%)"))
    out += [f"The summed check ends with ``{verdict}``, against {args.limit:g}% in both cases. Its power figures:", ""]
    power_rows = []
    for name, key in (("lane", "dmvr_lane"), ("top", "dmvr_top")):
        signed, macros, stated = powers[name]
        power_rows.append((f"``{levels[key]['run']}``", f"{signed:.2f}", f"{macros:.2f}", f"{stated:.2f}"))
    out += titled("Power of the workload at TT (estimates)", power_rows,
                  ("Run", "Signed off (mW)", "Of it macros (mW)", "Stated case (mW)"))
    out += ["The top's figures include its eight lanes. Sign-off's own lines::", ""]
    for key in ("dmvr_lane", "dmvr_top"):
        for rail in RAILS:
            out.append(f"    {levels[key]['run']} drop/{rail}: {levels[key]['rails'][rail]['item']}")
    out += [""]

    # Supply sources
    out += ["Bumps and supply pins", "---------------------", "",
            "The bumps of both rails stand in one array, VDD and VSS alternating as on a checkerboard. The "
            "top's grid step writes a feed point wherever a bump's 16 um pad covers an M9 strap of its rail, "
            "and sign-off reads those points from the top's configuration. The bumps are counted from their "
            "feed points. The array's pitch in x is the mean over its columns, because a pad's feed points lie "
            "on the straps nearest the bump rather than at its centre. The last column gives the mean "
            "distance from a bump to the nearest bump of its own rail.", ""]
    out += titled("Bumps of the top", bump_rows,
                  ("Rail", "Layer", "Feed points", "Bumps", "Array columns x rows", "Array pitch x / y (um)",
                   "Own rail (um)", "Target (um)"))
    lane_shapes = lane["rails"]["VDD"]["shapes"], lane["rails"]["VSS"]["shapes"]
    out += [f"The lane has no bumps. Sign-off feeds it at its supply pins, {lane_shapes[0]} shapes of VDD and "
            f"{lane_shapes[1]} of VSS on {', '.join(lane['rails']['VDD']['layers'])}, which the top's M7 straps "
            "reach in the assembled block.", ""]

    # Grid
    out += ["Grid", "----", "",
            "Widths, spacings and pitches are those of the grid scripts, in um. Directions and the stripe "
            "counts of each rail come from the layouts, and a count covers every grid on its layer, so the "
            "lane's two M5 grids share one. The lane's grid lies inside each lane and is not repeated in the "
            "top's layout.", ""]
    grid_rows_all = []
    for key in ("dmvr_lane", "dmvr_top"):
        grid_rows_all += grid_rows(key, grids[key][1], levels[key]["layout"])
    out += titled("Power grid by layer", grid_rows_all,
                  ("Level", "Grid", "Layer", "Direction", "Width", "Spacing", "Pitch", "Stripes VDD / VSS"))
    scripts = ", ".join(f"``{grids[key][0]}``" for key in ("dmvr_lane", "dmvr_top"))
    out += [f"The scripts are {scripts}. The top's M5 and M6 stripes serve its own cells in the spines and the "
            "control strip.", ""]

    # Worst instances
    out += ["Worst instances", "---------------", "",
            "Each instance is listed with the worst drop at any of its supply terminals. Fill, tap and "
            "decap cells draw no current of their own and are left out.", ""]
    for key in ("dmvr_lane", "dmvr_top"):
        level = levels[key]
        components = level["layout"]["components"]
        for rail in RAILS:
            data = level["rails"][rail]
            masters = {name: components.get(name, ("not in the layout",))[0] for name in data["worst"]}
            ranked = sorted((item for item in data["worst"].items() if not PHYSICAL_CELLS.search(masters[item[0]])),
                            key=lambda item: -item[1][0])[:WORST_COUNT]
            rows = []
            for name, (drop, x, y) in ranked:
                master = masters[name]
                rows.append((f"``{plain(name)}``", master, f"{x:.3f}, {y:.3f}", f"{drop * 1e3:.3f}",
                             f"{100 * drop / data['volts']:.3f}"))
            out += titled(f"{rail} of ``{level['run']}`` (estimates)", rows,
                          ("Instance", "Cell", "Location (um)", "Drop (mV)", "Drop (%)"))

    # Currents
    out += ["Largest currents", "----------------", "",
            "The largest current in any wire or via of each layer, from the solver's resistor currents. "
            "A via between two layers is named by both. The lane's M6 straps are its supply pins, which "
            "sign-off takes as ideal sources, so they carry no current in the lane's solution.", ""]
    layers = sorted({layer for level in levels.values() for rail in RAILS for layer in level["rails"][rail]["currents"]},
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    rows = []
    for layer in layers:
        row = [layer]
        for key in ("dmvr_lane", "dmvr_top"):
            for rail in RAILS:
                amps = levels[key]["rails"][rail]["currents"].get(layer)
                row.append("" if amps is None else f"{amps * 1e3:.3f}")
        rows.append(tuple(row))
    out += titled("Largest current in mA (estimates)", rows,
                  ("Layer", f"{lane['run']} VDD", f"{lane['run']} VSS", f"{top['run']} VDD", f"{top['run']} VSS"))

    # Maps
    out += ["Drop maps", "---------", "",
            "Each map shows the worst drop in squares of the die, with north up, from no drop (dark blue) to "
            "the level's worst drop of that rail (red), as the bar on the east side shows. Grey squares hold no "
            "cell terminal. On the top's maps each lane is filled with the drop at its own supply point and "
            "outlined in white, and the black marks are the bumps of the rail.", ""]
    for key in ("dmvr_lane", "dmvr_top"):
        level = levels[key]
        for rail in RAILS:
            path = pictures[(key, rail)]
            data = level["rails"][rail]
            target = Path(os.path.relpath(path, args.out.parent))
            out += [f".. figure:: {target.as_posix()}", f"   :alt: {rail} drop of {key} in run {level['run']}", "",
                    f"   {rail} of ``{level['run']}``, squares of {level['bin_um']:.2f} um, red at "
                    f"{data['drop'] * 1e3:.2f} mV (estimate)", ""]

    # Inputs and limits of this report
    out += ["Inputs and what was not checked", "-------------------------------", ""]
    for key in ("dmvr_lane", "dmvr_top"):
        level = levels[key]
        rails = level["rails"]
        out.append(f"* ``{level['run']}``: ``{level['folder']}`` (report and ``ir/``, {rails['VDD']['rows']:,} and "
                   f"{rails['VSS']['rows']:,} terminal voltages), and ``{level['def']}``, {level['origin']}.")
    out += ["* The run names are taken from the command line. The report's figures are held to those that "
            f"``{args.record}`` records for each level, which names no run.",
            "* Nothing is solved again here. The worst drop of each rail is read from the solver's voltages and "
            "agrees with its log.",
            "* The drops are static. Dynamic drop, electromigration limits and the package are not analysed.",
            ""]
    return out


if __name__ == "__main__":
    sys.exit(main())
