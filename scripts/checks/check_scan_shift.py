#!/usr/bin/env python3
"""Scan shift and capture through every chain"""

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import chain_map  # noqa: E402

CHAINS = 16
CLOCK_PORTS = ("clk", "pclk")
FLUSH, WALK, LOAD, CAPTURE, UNLOAD = range(5)

# Top inputs during the capture edge. The data inputs take random values
# that the bench drives for the whole run, and the controls hold the test
# mode with every reset released except the TAP's, whose flops are off the
# chains.
FIXED_INPUTS = {"rst_n": 1, "presetn": 1, "trst_n": 0, "test_mode": 1, "scan_en": 0, "psel": 0, "penable": 0, "tms": 1}
RANDOM_INPUTS = {"win_valid": 1, "win_data": 512, "org_valid": 1, "org_data": 160, "pwrite": 1, "paddr": 12,
                 "pwdata": 32, "tdi": 1}


class Unreadable(Exception):
    pass


def read_netlists(top_path, lane_path, lef_files):
    """The top and the lane, with the lane's pin directions taken from its own ports"""
    for path in (top_path, lane_path):
        if not Path(path).is_file():
            raise Unreadable(f"no netlist {path}")
    pins = chain_map.read_pins(lef_files)
    lane = chain_map.Netlist(lane_path, "dmvr_lane", pins)
    pins["dmvr_lane"] = {bit: direction.upper() for port, direction in lane.ports.items() for bit in lane.bits(port)}
    top = chain_map.Netlist(top_path, "dmvr_top", pins)
    return top, lane


def trace_chains(netlist, partition_maps):
    enable_nets = netlist.tree("scan_en")
    chains = []
    for end in range(CHAINS):
        scan_in, elements = chain_map.trace(netlist, end, partition_maps, enable_nets)
        chains.append({"scan_in": scan_in, "scan_out": end,
                       "flops": sum(1 for element in elements if element["kind"] == "flop"),
                       "inversions": sum(1 for element in elements if element["inverting"]),
                       "elements": elements})
    return chains


def outline_of_elements(chains):
    """Scan input, flop count, inversion parity and the flops, latches and lane segments in order"""
    outline = {}
    for chain in chains:
        items = []
        previous = None
        for element in chain["elements"]:
            partition = element.get("partition")
            if partition and partition != previous:
                items.append(f"segment {partition} {element['segment']}")
            elif not partition and element["kind"] in ("flop", "latch"):
                items.append(f"{element['kind']} {element['name']}")
            previous = partition
        outline[chain["scan_out"]] = (chain["scan_in"], chain["flops"], chain["inversions"] % 2, items)
    return outline


def outline_of_map(path):
    """The same outline from a chain map, either the flow's JSON or the readable text"""
    if not path.is_file():
        raise Unreadable(f"no chain map {path}")
    if path.suffix == ".json":
        return outline_of_elements(json.loads(path.read_text())["chains"])
    outline = {}
    items = None
    for line in path.read_text().splitlines():
        words = line.split()
        if items is None and len(words) == 6 and all(word.isdigit() for word in words):
            chain, scan_in, _, flops, inversions = (int(word) for word in words[:5])
            outline[chain] = (scan_in, flops, inversions % 2, [])
        elif len(words) == 2 and words[0] == "chain" and words[1].isdigit():
            items = outline[int(words[1])][3]
        elif items is not None and len(words) >= 4 and words[1] in ("flop", "latch"):
            items.append(f"{words[1]} {words[3]}")
        elif items is not None and len(words) >= 6 and words[1] == "segment":
            items.append(f"segment {words[3]} {words[5].rstrip(',')}")
        elif items is not None and len(words) >= 3 and words[1] in ("buffer", "inverter", "gate"):
            continue
        elif words and not line.startswith("#"):
            raise Unreadable(f"{path}: line not understood: {line.strip()}")
    if sorted(outline) != list(range(CHAINS)):
        raise Unreadable(f"{path} lists chains {sorted(outline)}, expected 0 to {CHAINS - 1}")
    return outline


def compare_outlines(name, traced, mapped):
    """Return the first difference between the traced netlist and the map, or None"""
    for chain in range(CHAINS):
        scan_in, flops, parity, items = traced[chain]
        map_in, map_flops, map_parity, map_items = mapped[chain]
        if (scan_in, flops, parity) != (map_in, map_flops, map_parity):
            return (f"{name} chain {chain}: the netlist has scan_in {scan_in}, {flops} flops and inversion parity {parity}, "
                    f"the map {map_in}, {map_flops} and {map_parity}")
        for position, (item, map_item) in enumerate(zip(items, map_items)):
            if item != map_item:
                return f"{name} chain {chain} element {position + 1}: the netlist has {item}, the map {map_item}"
        if len(items) != len(map_items):
            return f"{name} chain {chain}: the netlist lists {len(items)} elements, the map {len(map_items)}"
    return None


class Design:
    """Both netlists, for tracing a pin back through buffers, inverters and the lane boundary"""

    def __init__(self, top, lane):
        self.top = top
        self.lane = lane

    def netlist(self, instance):
        return self.lane if instance else self.top

    def source(self, instance, net):
        """What drives a net, as ('flop', key), ('input', bit), ('constant', value) or None, and the inversions"""
        inversions = 0
        for _ in range(256):
            netlist = self.netlist(instance)
            if net is None:
                return None, 0
            driver = netlist.drivers.get(netlist.net(net))
            if driver is None:
                return None, 0
            name, pin = driver
            if name == "port":
                if not instance:
                    return ("input", pin), inversions
                net = self.top.cells[instance][1].get(pin)
                instance = ""
                continue
            master, connections = netlist.cells[name]
            if master == "dmvr_lane":
                instance = name
                net = pin
            elif master.startswith(("BUF", "HB")):
                net = connections.get("A")
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                net = connections.get("A")
            elif master.startswith("TIEHI"):
                return ("constant", 1), inversions
            elif master.startswith("TIELO"):
                return ("constant", 0), inversions
            elif master.startswith("SDF") and pin == "QN":
                return ("flop", f"{instance}/{name}" if instance else name), inversions
            else:
                return None, 0
        return None, 0

    def clock_enable(self, instance, name, value_of):
        """1 when a flop's clock rises at the capture edge, 0 when a clock gate holds it, None when unknown"""
        net = self.netlist(instance).cells[name][1].get("CLK")
        inversions = 0
        for _ in range(256):
            netlist = self.netlist(instance)
            driver = netlist.drivers.get(netlist.net(net)) if net is not None else None
            if driver is None:
                return None
            cell, pin = driver
            if cell == "port":
                if not instance:
                    return 1 if pin in CLOCK_PORTS and inversions % 2 == 0 else None
                net = self.top.cells[instance][1].get(pin)
                instance = ""
                continue
            master, connections = netlist.cells[cell]
            if master == "dmvr_lane":
                instance = cell
                net = pin
            elif master.startswith(("BUF", "HB")):
                net = connections.get("A")
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                net = connections.get("A")
            elif master.startswith("ICG"):
                enable = value_of(*self.source(instance, connections.get("ENA")))
                scan_enable = value_of(*self.source(instance, connections.get("SE")))
                if enable == 0 and scan_enable == 0:
                    return 0
                if enable is None or scan_enable is None:
                    return None
                net = connections.get("CLK")
            else:
                return None
        return None


def build_patterns(chains, design, seed):
    """Stimulus and expected values of every cycle, and the probes at every lockup latch"""
    generator = random.Random(seed)
    lengths = [chain["flops"] for chain in chains]
    longest = max(lengths)
    bounds = [longest + 16, longest + 24, longest + 8, 1, longest + 16]
    capture_cycle = sum(bounds[:CAPTURE])
    cycles = sum(bounds)
    phase_of = []
    for phase, length in enumerate(bounds):
        phase_of += [phase] * length
    walk_cycle = bounds[FLUSH] + 8

    # Stream of each chain: flush 0011, a walking one, then random bits
    streams = []
    for chain in chains:
        stream = []
        for cycle in range(cycles):
            phase = phase_of[cycle]
            if phase == FLUSH:
                stream.append((cycle // 2) % 2)
            elif phase == WALK:
                stream.append(1 if cycle == walk_cycle else 0)
            else:
                stream.append(generator.randrange(2))
        streams.append(stream)

    # Place every flop and latch, with the inversion parity before and through it
    place = {}
    probes = []
    for index, chain in enumerate(chains):
        parity = 0
        position = 0
        chain["before"] = []
        for element in chain["elements"]:
            chain["before"].append(parity)
            parity ^= int(element["inverting"])
            if element["kind"] == "flop":
                position += 1
                place[element["name"]] = (index, position, chain["before"][-1], parity)
            elif element["kind"] == "latch" and position > 0:
                probes.append((index, position, parity, element["name"]))
        chain["total"] = parity

    # Drive every top input with a known value through the capture
    inputs = {}
    for port, value in FIXED_INPUTS.items():
        inputs[port] = value
    for port, width in RANDOM_INPUTS.items():
        value = generator.getrandbits(width)
        inputs[port] = value
        if width > 1:
            for bit in range(width):
                inputs[f"{port}[{bit}]"] = (value >> bit) & 1

    def before_capture(index, position):
        cycle = capture_cycle - position
        return streams[index][cycle] if cycle >= 0 else None

    # Value that a driver puts on a net before the capture edge, or None
    def value_of(source, inversions):
        if source is None:
            return None
        kind, what = source
        if kind == "flop":
            if what not in place:
                return None
            source_index, source_position, _, through = place[what]
            value = before_capture(source_index, source_position)
            if value is None:
                return None
            value ^= through
        elif kind == "input":
            value = inputs.get(what)
            if value is None:
                return None
        else:
            value = what
        return value ^ (inversions % 2)

    # Predict the flops that a closed clock gate holds, and the open ones
    # whose data input is a buffered copy of a flop, an input or a constant
    captured = [dict() for _ in chains]
    kinds = {"held": 0, "flop": 0, "input": 0, "constant": 0}
    unpredicted = 0
    for index, chain in enumerate(chains):
        for element in chain["elements"]:
            if element["kind"] != "flop":
                continue
            instance, _, name = element["name"].rpartition("/")
            _, position, before, _ = place[element["name"]]
            enable = design.clock_enable(instance, name, value_of)
            if enable == 0:
                kinds["held"] += 1
                captured[index][position] = before_capture(index, position)
                continue
            source, inversions = design.source(instance, design.netlist(instance).cells[name][1].get("D"))
            value = value_of(source, inversions) if enable == 1 else None
            if value is None:
                unpredicted += 1
                continue
            kinds[source[0]] += 1
            captured[index][position] = value ^ before

    # Value of a flop, in the stream's sense, at each sample, and the part of the run it came from
    def stream_value(index, position, cycle):
        if cycle <= capture_cycle:
            source = cycle - position
            return (streams[index][source], phase_of[source]) if source >= 0 else (None, FLUSH)
        shifted = cycle - capture_cycle - 1
        if position > shifted:
            return captured[index].get(position - shifted), CAPTURE
        return streams[index][cycle - position], UNLOAD

    rows = []
    for cycle in range(cycles):
        expect = care = drive = parts = 0
        for index, chain in enumerate(chains):
            drive |= streams[index][cycle] << chain["scan_in"]
            value, part = stream_value(index, chain["flops"], cycle)
            out = chain["scan_out"]
            parts |= part << (4 * out)
            if value is not None:
                expect |= (value ^ chain["total"]) << out
                care |= 1 << out
        probe_expect = probe_care = 0
        for number, (index, position, parity, _) in enumerate(probes):
            value, _ = stream_value(index, position, cycle)
            if value is not None:
                probe_expect |= (value ^ parity) << number
                probe_care |= 1 << number
        rows.append((drive, phase_of[cycle], parts, expect, care, probe_expect, probe_care))

    summary = {"cycles": cycles, "capture_cycle": capture_cycle, "walk_cycle": walk_cycle, "kinds": kinds,
               "unpredicted": unpredicted, "captured": [len(values) for values in captured]}
    return rows, probes, inputs, summary


def hierarchical(name):
    """A Verilog reference to a latch's output from the bench"""
    parts = []
    for part in name.split("/"):
        parts.append(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part) else f"\\{part} ")
    return "dut." + ".".join(parts) + ".Q"


def write_bench_files(out, chains, rows, probes, inputs, summary):
    out.mkdir(parents=True, exist_ok=True)
    lines = [
        "// Chain table of the scan bench, generated by scripts/checks/check_scan_shift.py",
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int CYCLES = {summary['cycles']};",
        f"localparam int PROBES = {len(probes)};",
        "localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(chain["scan_out"]) for chain in chains) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chain["flops"]) for chain in chains) + "};",
        "localparam int PROBE_CHAIN [PROBES] = '{" + ", ".join(str(probe[0]) for probe in probes) + "};",
        "localparam string PROBE_NAME [PROBES] = '{" + ", ".join(f'"{probe[3]}"' for probe in probes) + "};",
    ]
    for port, width in RANDOM_INPUTS.items():
        lines.append(f"localparam logic [{width - 1}:0] CAPTURE_{port.upper()} = {width}'h{inputs[port]:x};")
    lines.append("")
    lines.append("logic [PROBES-1:0] probe_bits;")
    for number, probe in enumerate(probes):
        lines.append(f"assign probe_bits[{number}] = {hierarchical(probe[3])};")
    (out / "chains.svh").write_text("\n".join(lines) + "\n")

    # One line a cycle: scan_in, the step, the part of the run that each
    # scan_out bit comes from, the expected scan_out and its care mask, then
    # the probes' expected values and care mask
    width = (len(probes) + 3) // 4
    with open(out / "vectors.hex", "w") as vectors:
        for drive, phase, parts, expect, care, probe_expect, probe_care in rows:
            vectors.write(f"{drive:04x} {phase:x} {parts:016x} {expect:04x} {care:04x} "
                          f"{probe_expect:0{width}x} {probe_care:0{width}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Shift and capture through every chain of the final netlists.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros, for pin directions")
    parser.add_argument("--map", required=True, type=Path, help="the top's chain map, text or JSON")
    parser.add_argument("--lane-map", required=True, type=Path, help="the lane's chain map, text or JSON")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=Path, help="folder for the bench's tables and the log")
    parser.add_argument("simulation", nargs=argparse.REMAINDER, help="-- then the simulator wrapper and its sources")
    args = parser.parse_args()
    simulation = args.simulation[1:] if args.simulation[:1] == ["--"] else args.simulation

    try:
        if not simulation:
            raise Unreadable("no simulator command was given")

        # Trace the chains of the netlists and hold them to the maps
        # Seen to fail on a bad input: the flow's maps of a later build, with
        # the final netlists of lane-6 and top-6, printed "the netlist does not
        # match the chain map build/dmvr_lane/chains.json: lane chain 0 element
        # 3" and FAIL check-scan-shift.
        print(f"check-scan-shift: reading {args.top_netlist} and {args.lane_netlist}")
        top, lane = read_netlists(args.top_netlist, args.lane_netlist, args.lef)
        lane_chains = trace_chains(lane, {})
        chains = trace_chains(top, {"dmvr_lane": {"design": "dmvr_lane", "chains": lane_chains}})
        for name, traced, path in (("lane", lane_chains, args.lane_map), ("top", chains, args.map)):
            difference = compare_outlines(name, outline_of_elements(traced), outline_of_map(path))
            if difference:
                raise Unreadable(f"the netlist does not match the chain map {path}: {difference}")
            print(f"check-scan-shift: the {name} netlist's chains match {path}")
        lengths = [chain["flops"] for chain in chains]
        latches = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "latch")
        print(f"check-scan-shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
              f"({100.0 * (max(lengths) - min(lengths)) / max(lengths):.2f}% apart), {sum(lengths)} in all, "
              f"{latches} lockup latches")

        # Write the patterns and the predicted capture
        rows, probes, inputs, summary = build_patterns(chains, Design(top, lane), args.seed)
        kinds = summary["kinds"]
        print(f"check-scan-shift: {summary['cycles']} shift cycles, walking one sent in cycle {summary['walk_cycle']}, "
              f"capture after cycle {summary['capture_cycle']}")
        print(f"check-scan-shift: capture predicted for {sum(kinds.values())} flops ({kinds['held']} held by a closed "
              f"clock gate, {kinds['flop']} copy a flop, {kinds['input']} an input, {kinds['constant']} a constant), "
              f"{summary['unpredicted']} not predicted")
        for index, chain in enumerate(chains):
            print(f"check-scan-shift: chain {chain['scan_out']}: {chain['flops']} flops, "
                  f"{summary['captured'][index]} captures predicted")
        if sum(summary["captured"]) == 0:
            raise Unreadable("no capture could be predicted")
        write_bench_files(args.out, chains, rows, probes, inputs, summary)
        summary.update(top=args.top_netlist, lane=args.lane_netlist, map=str(args.map), lane_map=str(args.lane_map),
                       latches=latches, lengths=lengths)
        (args.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    except (Unreadable, chain_map.MapError, json.JSONDecodeError, OSError, KeyError) as error:
        print(f"check-scan-shift: {error}")
        print("FAIL check-scan-shift")
        return 1

    # Shift through the netlist
    result = subprocess.run(simulation + [f"-I{args.out}", f"+vectors={args.out / 'vectors.hex'}"], cwd=ROOT)
    passed = result.returncode == 0
    print("PASS check-scan-shift" if passed else "FAIL check-scan-shift")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
