#!/usr/bin/env python3
"""Scan chain map of a stitched netlist."""

import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class MapError(Exception):
    """The netlist or a view could not be read, or a chain could not be traced."""


def read_pins(paths):
    """Direction of every pin of every LEF macro, by macro and pin name."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                pins[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        raise MapError("no LEF macro read")
    return pins


class Netlist:
    """One module of a flat gate-level netlist: its instances, ports and the driver of each net."""

    def __init__(self, path, design, lef_pins):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.alias = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        start = None
        for index in range(len(tokens) - 1):
            if tokens[index] == "module" and self.name(tokens[index + 1]) == design:
                start = index
                break
        if start is None:
            raise MapError(f"{path} has no module {design}")
        statement = []
        for token in tokens[start:]:
            if token == "endmodule":
                break
            if token == ";":
                self.statement(statement, lef_pins)
                statement = []
            else:
                statement.append(token)

        # Each net's driver and loads
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.drive(bit, ("port", bit))
                else:
                    self.loads.setdefault(self.net(bit), []).append(("port", bit))
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = lef_pins[master].get(pin)
                if direction == "OUTPUT":
                    self.drive(net, (name, pin))
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise MapError(f"{master} has no pin {pin} in the LEF views")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def drive(self, net, driver):
        net = self.net(net)
        if net in self.drivers:
            raise MapError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, tokens):
        """The nets of a connection, most significant first; None for a constant bit."""
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"\d+'", token):
                nets.extend([None] * int(token.split("'")[0]))
                index += 1
                continue
            name = self.name(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                select = tokens[index + 2:close]
                if len(select) == 1:
                    nets.append(f"{name}[{select[0]}]")
                else:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index = close + 1
            else:
                nets.extend(self.bits(name))
                index += 1
        return [self.net(net) if net else None for net in nets]

    def statement(self, words, lef_pins):
        if not words:
            return
        kind = words[0]
        if kind == "module":
            return
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest[:1] == ["["]:
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                if width:
                    self.widths[name] = width
                if kind != "wire":
                    self.ports[name] = kind
            return
        if kind == "assign":
            equals = words.index("=")
            left = self.expression(words[1:equals])
            right = self.expression(words[equals + 1:])
            for target, source in zip(left, right):
                if source and target != source:
                    self.alias[target] = source
            return

        # An instance: master, name and named connections
        master, name = words[0], self.name(words[1])
        if master not in lef_pins:
            raise MapError(f"{name} is an instance of {master}, which no LEF view describes")
        connections = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = self.name(words[index + 1])
                depth = 0
                end = index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = self.expression(words[index + 3:end])
                bus = sorted((int(p[len(pin) + 1:-1]) for p in lef_pins[master] if p.startswith(pin + "[")), reverse=True)
                if bus:
                    if len(nets) != len(bus):
                        raise MapError(f"{name} connects {len(nets)} nets to the {len(bus)} bits of {pin}")
                    for bit, net in zip(bus, nets):
                        connections[f"{pin}[{bit}]"] = net
                elif len(nets) == 1:
                    connections[pin] = nets[0]
                elif nets:
                    raise MapError(f"{name} connects {len(nets)} nets to pin {pin}")
                index = end + 1
            else:
                index += 1
        self.cells[name] = (master, connections)

    def clock_source(self, name, pin):
        """The port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.cells[name][1].get(pin)
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            master, connections = self.cells[driver[0]]
            if master.startswith("ICG"):
                net = connections.get("CLK")
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = connections.get("A")
            else:
                return None
        return None

    def tree(self, port):
        """Every net that a port reaches through buffers and inverters."""
        reached = set()
        nets = [self.net(port)]
        while nets:
            net = nets.pop()
            reached.add(net)
            for name, pin in self.loads.get(net, []):
                if name != "port" and self.cells[name][0].startswith(("BUF", "INV", "CKINV", "HB")):
                    output = self.cells[name][1].get("Y")
                    if output and output not in reached:
                        nets.append(output)
        return reached


def trace(netlist, chain_end, lane_maps, enable_nets):
    """Elements of the chain ending at one scan output, from scan_in to scan_out, and its scan input."""
    elements = []
    net = netlist.net(f"scan_out[{chain_end}]")
    for _ in range(len(netlist.cells) + 1):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise MapError(f"chain to scan_out[{chain_end}]: net {net} has no driver")
        name, pin = driver
        if name == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if not match:
                raise MapError(f"chain to scan_out[{chain_end}] starts at port {pin}, not at scan_in")
            elements.reverse()
            return int(match.group(1)), elements
        master, connections = netlist.cells[name]
        if master.startswith("SDF") and pin == "QN":
            clock = netlist.clock_source(name, "CLK")
            elements.append({"name": name, "kind": "flop", "inverting": True, "clock": clock})
            net = connections.get("SI")
        elif master.startswith(("DLL", "DHL")) and pin == "Q":
            phase = "low" if master.startswith("DLL") else "high"
            clock = netlist.clock_source(name, "CLK")
            elements.append({"name": name, "kind": "latch", "inverting": False, "clock": clock, "phase": phase})
            net = connections.get("D")
        elif master.startswith(("BUF", "HB")):
            elements.append({"name": name, "kind": "buffer", "inverting": False})
            net = connections.get("A")
        elif master.startswith(("INV", "CKINV")):
            elements.append({"name": name, "kind": "inverter", "inverting": True})
            net = connections.get("A")
        elif master.startswith("AND2"):
            inputs = [connections.get(pin) for pin in ("A", "B") if connections.get(pin) not in enable_nets]
            if len(inputs) != 1:
                raise MapError(f"chain to scan_out[{chain_end}]: {name} is not gated by scan_en alone")
            elements.append({"name": name, "kind": "gate", "inverting": False})
            net = inputs[0]
        elif master in lane_maps and re.fullmatch(r"scan_out\[\d+\]", pin):
            segment = next((chain for chain in lane_maps[master]["chains"] if f"scan_out[{chain['scan_out']}]" == pin), None)
            if segment is None:
                raise MapError(f"the map of {master} has no segment ending at {pin}")
            clocks = {}
            for element in reversed(segment["elements"]):
                copy = dict(element, name=f"{name}/{element['name']}", partition=name, segment=segment["scan_in"])
                if element.get("clock"):
                    port = clocks.setdefault(element["clock"], netlist.clock_source(name, element["clock"]))
                    copy["clock"] = port
                elements.append(copy)
            net = connections.get(f"scan_in[{segment['scan_in']}]")
        else:
            raise MapError(f"chain to scan_out[{chain_end}] passes {name} ({master}) at pin {pin}, "
                           f"which the map does not know")
        if net is None:
            raise MapError(f"chain to scan_out[{chain_end}]: {name} has no input net")
    raise MapError(f"chain to scan_out[{chain_end}] runs in a loop")


def summary(chain):
    lockups = sum(1 for element in chain["elements"] if element["kind"] == "latch")
    return (f"chain {chain['scan_out']:2d}: scan_in[{chain['scan_in']}] to scan_out[{chain['scan_out']}], "
            f"{chain['flops']} flops, {chain['inversions']} inversions, {lockups} lockup latches")


def write_text(path, design, source, chains):
    lines = [f"# Scan chains of {design}",
             f"# Generated by scripts/chain_map.py from {source}. Rewrite it with make LEVEL={design} chain-map.",
             "#",
             "# chain  scan_in  scan_out  flops  inversions  lockup latches"]
    for chain in chains:
        lockups = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        lines.append(f"  {chain['scan_out']:5d}  {chain['scan_in']:7d}  {chain['scan_out']:8d}  {chain['flops']:5d}  "
                     f"{chain['inversions']:10d}  {lockups:14d}")
    lines += ["#",
              "# Elements from scan_in to scan_out: position, kind, clock and name. A segment of a",
              "# partition stands on one line and is listed in that partition's own map."]
    for chain in chains:
        lines += ["", f"chain {chain['scan_out']}"]
        position = 0
        previous = None
        for element in chain["elements"]:
            partition = element.get("partition")
            if partition:
                if partition != previous:
                    segment = [e for e in chain["elements"] if e.get("partition") == partition]
                    flops = sum(1 for e in segment if e["kind"] == "flop")
                    latches = sum(1 for e in segment if e["kind"] == "latch")
                    lines.append(f"{position + 1:6d}  segment  {element.get('clock') or '-':5s}  {partition} segment "
                                 f"{element['segment']}, {flops} flops and {latches} lockup latch"
                                 f"{'es' if latches != 1 else ''}")
                position += 1
            else:
                position += 1
                lines.append(f"{position:6d}  {element['kind']:7s}  {element.get('clock') or '-':5s}  {element['name']}")
            previous = partition
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_map(args):
    lane_maps = {}
    for path in args.partition_map or []:
        data = json.loads(pathlib.Path(path).read_text())
        lane_maps[data["design"]] = data
    print(f"chain_map: reading {args.netlist}")
    netlist = Netlist(args.netlist, args.design, read_pins(args.lef))
    print(f"chain_map: {len(netlist.cells)} cells")
    enable_nets = netlist.tree("scan_en")

    chains = []
    for end in range(args.chains):
        scan_in, elements = trace(netlist, end, lane_maps, enable_nets)
        chain = {"scan_in": scan_in, "scan_out": end,
                 "flops": sum(1 for element in elements if element["kind"] == "flop"),
                 "inversions": sum(1 for element in elements if element["inverting"]),
                 "elements": elements}
        chains.append(chain)
        print(f"chain_map: {summary(chain)}")

    # Refuse a map that shares an input or an element, or leaves a scan flop out
    if sorted(chain["scan_in"] for chain in chains) != list(range(args.chains)):
        raise MapError("the chains do not start at each scan_in bit once")
    own = [element["name"] for chain in chains for element in chain["elements"] if "partition" not in element]
    if len(own) != len(set(own)):
        raise MapError("an element stands on two chains")
    scan_flops = {name for name, (master, _) in netlist.cells.items() if master.startswith("SDF")}
    on_chains = scan_flops & set(own)
    print(f"chain_map: {len(on_chains)} of {len(scan_flops)} scan flops of {args.design} on the chains")
    if on_chains != scan_flops:
        raise MapError(f"{len(scan_flops - on_chains)} scan flops are on no chain, such as {sorted(scan_flops - on_chains)[0]}")
    lengths = [chain["flops"] for chain in chains]
    print(f"chain_map: {min(lengths)} to {max(lengths)} flops a chain, "
          f"{100.0 * (max(lengths) - min(lengths)) / max(lengths):.2f}% apart")

    pathlib.Path(args.json).write_text(json.dumps({"design": args.design, "chains": chains}, indent=1) + "\n")
    print(f"chain_map: wrote {args.json}")
    if args.text:
        write_text(args.text, args.design, args.netlist, chains)
        print(f"chain_map: wrote {args.text}")


def print_lengths(args):
    chains = json.loads(pathlib.Path(args.map).read_text())["chains"]
    for chain in chains:
        if chain["scan_in"] != chain["scan_out"]:
            raise MapError(f"segment {chain['scan_in']} ends at scan_out[{chain['scan_out']}]")
    print(" ".join(str(chain["flops"]) for chain in sorted(chains, key=lambda chain: chain["scan_in"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="trace the chains of a netlist back from each scan output")
    write.add_argument("--netlist", required=True)
    write.add_argument("--design", required=True)
    write.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and partition")
    write.add_argument("--partition-map", nargs="*", help="chain maps of the partitions that the chains pass")
    write.add_argument("--chains", type=int, default=16)
    write.add_argument("--json", required=True)
    write.add_argument("--text")
    lengths = commands.add_parser("lengths", help="print the segment lengths of a partition's map by scan input")
    lengths.add_argument("map")
    args = parser.parse_args()

    try:
        if args.command == "write":
            write_map(args)
        else:
            print_lengths(args)
    except (MapError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"chain_map: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
