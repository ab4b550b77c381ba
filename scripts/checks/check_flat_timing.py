#!/usr/bin/env python3
"""Flat timing across the top and its lanes"""

import argparse
import sys
from pathlib import Path

from timing_runs import ROOT, Unreadable, corner_libraries, lane_cases, run


def pairs(entries, what):
    found = {}
    for entry in entries:
        key, _, value = entry.partition("=")
        if not key or not value:
            raise Unreadable(f"cannot read the {what} '{entry}'")
        found[key] = Path(value)
    return found


# Seen to fail on a bad input: the synthesized netlists, without a clock
# tree or parasitics, missed setup by 28 ns and hold by 26 ns in func at SS.
# A copy of the routed lane's parasitics without 500 of its nets left 4,000
# loaded nets unannotated in func at SS, which failed the check. The final
# netlists of top-6 and lane-6 failed on setup at the edge of u_lane_6
# (-30.7 ps at SS) and hold into u_lane_5 (-10.7 ps at FF).
def main():
    parser = argparse.ArgumentParser(description="Time the top flat with its lanes in every mode and corner.")
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--lane-netlist", required=True, type=Path)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--lane-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC", help="the top's constraints of a mode")
    parser.add_argument("--lane-constraints", required=True, type=Path, help="folder of the lane's mode constraints")
    parser.add_argument("--libs", nargs="+", required=True, help="libraries of the slow corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--top", default="dmvr_top")
    parser.add_argument("--lane", default="dmvr_lane")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for one session")
    args = parser.parse_args()

    passed = True
    rows = []
    try:
        modes = pairs(args.mode, "mode")
        top_spefs = pairs(args.top_spef, "parasitics")
        lane_spefs = pairs(args.lane_spef, "parasitics")
        for path in [args.top_netlist, args.lane_netlist, *modes.values()]:
            if not path.is_file():
                raise Unreadable(f"no file {path}")
        trial = not top_spefs and not lane_spefs
        if trial:
            print("check-flat-timing: no parasitics given, so this is a trial on ideal wires and cannot pass")
        for corner in args.corners:
            for spefs in (top_spefs, lane_spefs):
                if not trial and not spefs.get(corner, Path()).is_file():
                    raise Unreadable(f"no parasitics {spefs.get(corner)} for the corner {corner}")
        args.out.mkdir(parents=True, exist_ok=True)

        # Time each mode at each corner in a session of its own
        for mode, sdc in modes.items():
            lane_sdc = args.lane_constraints / f"{mode}.sdc"
            if not lane_sdc.is_file():
                raise Unreadable(f"no lane constraints {lane_sdc} for the mode {mode}")
            for corner in args.corners:
                environment = {
                    "CHECK_LIBS": " ".join(corner_libraries(args.libs, corner, args.out / "liberty" / corner)),
                    "CHECK_NETLISTS": f"{args.lane_netlist} {args.top_netlist}",
                    "CHECK_TOP": args.top,
                    "CHECK_LANE": args.lane,
                    "CHECK_SPEF": "" if trial else str(top_spefs[corner]),
                    "CHECK_TREE_BUILT": "0" if trial else "1",
                    "CHECK_LANE_SPEF": "" if trial else str(lane_spefs[corner]),
                    "CHECK_MODE": mode,
                    "CHECK_CORNER": corner,
                    "CHECK_SDC": str(sdc),
                    "CHECK_LANE_CASES": " ".join(lane_cases(lane_sdc)),
                }
                log = args.out / f"{mode}_{corner}.log"
                print(f"check-flat-timing: timing {mode} at {corner}", flush=True)
                lines, seconds = run(ROOT / "scripts/checks/flat_timing.tcl", environment, log, args.timeout)
                figures = {}
                for line in lines:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "FLAT":
                        figures[words[1]] = words[2:]
                if "done" not in figures:
                    raise Unreadable(f"the session of {mode} at {corner} ended early; see {log}")
                rows.append((mode, corner, figures, seconds))
    except Unreadable as error:
        print(f"check-flat-timing: {error}")
        print("FAIL check-flat-timing")
        return 1

    # Judge every slack, the crossings of each lane edge included
    print(f"{'mode':8} {'corner':6} {'setup ns':>9} {'flop ns':>9} {'hold ns':>9} {'setup TNS':>10} {'hold TNS':>10} "
          f"{'edge hold':>10}  worst edge")
    for mode, corner, figures, seconds in rows:
        edges = {name: float(value[0]) for name, value in figures.items()
                 if name.startswith("hold_") and "/" in name and value[0] != "none"}
        setup_edges = {name: float(value[0]) for name, value in figures.items()
                       if name.startswith("setup_") and "/" in name and value[0] != "none"}
        missing = [name for name in ("setup", "setup_past_latches", "setup_at_macros", "hold")
                   if figures.get(name, ["none"])[0] == "none"]
        missing += [name for name, value in figures.items() if "/" in name and value[0] == "none"]
        if missing:
            print(f"check-flat-timing: {mode} at {corner} has no path for {', '.join(missing)}")
            passed = False
            continue
        unannotated = figures.get("unannotated", ["none"])
        if not unannotated[0].isdigit():
            print(f"check-flat-timing: {mode} at {corner} gives no count of unannotated nets")
            passed = False
            continue
        if not trial and int(unannotated[0]) > 0:
            print(f"check-flat-timing: {mode} at {corner} has {unannotated[0]} loaded nets without parasitics, "
                  f"such as {' '.join(unannotated[3:])}")
            passed = False
        setup, hold = float(figures["setup"][0]), float(figures["hold"][0])
        flop_setup = float(figures["setup_past_latches"][0])
        macro_setup = float(figures["setup_at_macros"][0])
        worst_edge = min(edges, key=edges.get)
        worst_setup_edge = min(setup_edges, key=setup_edges.get)
        verdict = setup >= 0 and flop_setup >= 0 and macro_setup >= 0 and hold >= 0 and edges[worst_edge] >= 0 and setup_edges[worst_setup_edge] >= 0
        passed &= verdict
        print(f"{mode:8} {corner:6} {setup:9.4f} {flop_setup:9.4f} {hold:9.4f} {float(figures['setup_tns'][0]):10.3f} "
              f"{float(figures['hold_tns'][0]):10.3f} {edges[worst_edge]:10.4f}  {worst_edge} "
              f"({seconds:.0f} s) {'pass' if verdict else 'MISS'}")
        print(f"  setup: {' '.join(figures['setup'][1:])}")
        if figures["setup_past_latches"] != figures["setup"]:
            print(f"  setup past the latches: {' '.join(figures['setup_past_latches'][1:])}")
        print(f"  setup at the register files: {macro_setup:.4f} {' '.join(figures['setup_at_macros'][1:])}")
        print(f"  hold: {' '.join(figures['hold'][1:])}")
        if edges[worst_edge] < 0:
            print(f"  edge hold: {' '.join(figures[worst_edge][1:])}")
        if setup_edges[worst_setup_edge] < 0:
            print(f"  edge setup: {' '.join(figures[worst_setup_edge][1:])}")

        # List the worst slack at each lane's edge
        lanes = sorted({name.split("/", 1)[1] for name in edges})
        for lane in lanes:
            setups = [setup_edges[key] for key in (f"setup_into/{lane}", f"setup_out_of/{lane}") if key in setup_edges]
            holds = [edges[key] for key in (f"hold_into/{lane}", f"hold_out_of/{lane}") if key in edges]
            print(f"  {lane}: edge setup {min(setups):.4f} ns, edge hold {min(holds):.4f} ns")
    if trial:
        print("check-flat-timing: figures on ideal wires without a clock tree are a trial only")
        passed = False
    print("PASS check-flat-timing" if passed else "FAIL check-flat-timing")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
