#!/usr/bin/env python3
"""Tables of the BIST and scan simulations"""

import argparse
import json
import re
import sys
from pathlib import Path

BIST_RUNS = ["clean", "spread", "mirror", "traffic"]


class Unreadable(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unreadable(f"no log {path}")
    return path.read_text()


def find(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Unreadable(f"{path} has no line matching {pattern!r}")
    return match


def bist_table(folder):
    rows = []
    for run in BIST_RUNS:
        path = folder / "bist" / f"{run}.log"
        text = read(path)
        verdict = "PASS" if re.search(r"^PASS ", text, re.M) else "FAIL"
        planted = find(r"^(\d+) planted faults", text, path).group(1)
        flags = re.findall(r": fail flags through the TAP 0x[0-9a-f]+, set: (.*)$", text, re.M)
        if not flags:
            raise Unreadable(f"{path} reads no fail flags")
        flagged = "none" if flags[-1].strip() == "none" else str(len(re.findall(r"\d+\(lane", flags[-1])))
        lanes = re.findall(r"^lane \d: .* (\d+) operations from .* (\d+) wrong, (\d+) gaps", text, re.M)
        if len(lanes) < 8:
            raise Unreadable(f"{path} reports {len(lanes)} lane buses, expected 8 or more")
        operations = "1,280 on all 8" if all(lane == ("1280", "0", "0") for lane in lanes) else "wrong"
        delay = find(r"^delay model: (.*?)(,|$)", text, path).group(1)
        rows.append((run, planted, flagged, operations, delay, verdict))
    lines = ["======== ======== ============= ================ ============ =======",
             "Run      Faults   Flags read    March per lane   Delay model  Result",
             "======== ======== ============= ================ ============ ======="]
    for run, planted, flagged, operations, delay, verdict in rows:
        lines.append(f"{run:<8} {planted:<8} {flagged:<13} {operations:<16} {delay:<12} {verdict}")
    lines.append(lines[0])

    # Figures of the mid-traffic run
    path = folder / "bist" / "traffic.log"
    text = read(path)
    for pattern in (r"^bursts .* dealt$", r"^port closed .*$", r"^last result before the run .*$",
                    r"^\d+ results, .*$", r"^REFUSED reads .*$"):
        lines.append("    " + find(pattern, text, path).group(0))
    return "\n".join(lines)


def scan_table(folder):
    path = folder / "scan" / "shift.log"
    text = read(path)
    summary = json.loads(read(folder / "scan" / "summary.json"))
    chains = re.findall(r"^chain (\d+): (\d+) flops, flush (\d+)/(\d+), walking one (\d+)/(\d+), load (\d+)/(\d+), "
                        r"captured (\d+)/(\d+), unload (\d+)/(\d+), latches (\d+)/(\d+)$", text, re.M)
    if len(chains) != 16:
        raise Unreadable(f"{path} reports {len(chains)} chains, expected 16")
    verdict = "PASS" if re.search(r"^PASS scan-shift", text, re.M) else "FAIL"
    lines = ["===== ====== ============ ============ ============ ===============",
             "Chain Flops  Flush        Walking one  Captured     Latch samples",
             "===== ====== ============ ============ ============ ==============="]
    for chain in chains:
        number, flops = chain[0], chain[1]
        pairs = [f"{chain[index]} of {chain[index + 1]}" for index in (2, 4, 8, 12)]
        lines.append(f"{number:<5} {flops:<6} {pairs[0]:<12} {pairs[1]:<12} {pairs[2]:<12} {pairs[3]}")
    lines.append(lines[0])
    kinds = summary["kinds"]
    lines.append(f"    {summary['cycles']} cycles, {summary['latches']} lockup latches probed, capture predicted for "
                 f"{sum(kinds.values())} flops: {kinds['held']} held, {kinds['flop']} copies of a flop, "
                 f"{kinds['input']} inputs, {kinds['constant']} constants")
    lines.append("    " + find(r"^delay model: .*$", text, path).group(0))
    lines.append(f"    {verdict} scan-shift (wrong of checked bits)")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the tables of the BIST and scan run records from their logs.")
    parser.add_argument("folder", type=Path, help="CHECKS_OUT of the runs")
    args = parser.parse_args()
    try:
        print(bist_table(args.folder))
        print()
        print(scan_table(args.folder))
    except (Unreadable, json.JSONDecodeError, KeyError) as error:
        print(f"sim_records: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
