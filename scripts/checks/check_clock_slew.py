#!/usr/bin/env python3
"""Slew on the clock trees against the constraints' clock-path limit"""

import argparse
import re
import sys
from pathlib import Path

from timing_runs import ROOT, Unreadable, corner_libraries, run


def pairs(entries):
    return {key: Path(value) for key, _, value in (entry.partition("=") for entry in entries)}


def sets_clock_limit(sdc):
    """Whether the file sets a clock-path slew limit, comments and continued lines read as Tcl does."""
    text = sdc.read_text().replace("\\\n", " ")
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    return any(re.search(r"\bset_max_transition\b.*-clock_path\b", line) for line in lines)


# Seen to fail on bad inputs: a copy of the constraints with a clock-path
# limit of 60 ps, on the synthesized netlists without a clock tree, put
# 83,273 clock pins over it, and the constraints of the lane without the
# limit failed before any session ran.
def main():
    parser = argparse.ArgumentParser(description="Read the slew at every clock-tree pin where the constraints limit it.")
    parser.add_argument("--constraints", required=True, type=Path, help="folder of every level's constraints")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=NETLIST", help="final netlist of a level")
    parser.add_argument("--spef", action="append", default=[], metavar="NAME:CORNER=FILE", help="parasitics of a level at a corner")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME:MODE=SDC", help="constraints of a level's mode")
    parser.add_argument("--lane", default="dmvr_lane", help="the hardened level that the others place")
    parser.add_argument("--libs", nargs="+", required=True, help="libraries of the slow corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for one session")
    args = parser.parse_args()

    # Find the constraints that limit the clock-path slew
    files = sorted(args.constraints.rglob("*.sdc"))
    if not files:
        print(f"check-clock-slew: no SDC under {args.constraints}")
        print("FAIL check-clock-slew")
        return 1
    print("check-clock-slew: read " + " ".join(str(path) for path in files))
    limited = sorted({path.relative_to(args.constraints).parts[0] for path in files if sets_clock_limit(path)})
    netlists = pairs(args.level)
    unlimited = sorted(set(netlists) - set(limited))
    if not netlists or unlimited:
        print(f"check-clock-slew: no SDC of {', '.join(unlimited) or 'any level'} sets set_max_transition -clock_path, "
              "so there is no clock slew limit to measure")
        print("FAIL check-clock-slew")
        return 1
    print(f"check-clock-slew: clock-path slew limits in the constraints of {', '.join(limited)}")

    passed = True
    try:
        spefs = pairs(args.spef)
        modes = pairs(args.mode)
        for level in limited:
            level_modes = {key.split(":")[1]: sdc for key, sdc in modes.items() if key.split(":")[0] == level}
            if level not in netlists or not level_modes:
                raise Unreadable(f"no netlist or modes were given for {level}")
            names = [level] if level == args.lane else [level, args.lane]
            for name in names:
                if not netlists.get(name, Path()).is_file():
                    raise Unreadable(f"no final netlist of {name} ({netlists.get(name)})")
                for corner in args.corners:
                    if not spefs.get(f"{name}:{corner}", Path()).is_file():
                        raise Unreadable(f"no parasitics of {name} at {corner} ({spefs.get(f'{name}:{corner}')})")

            # Measure each mode at each corner in a session of its own
            for mode, sdc in level_modes.items():
                for corner in args.corners:
                    environment = {
                        "CHECK_LIBS": " ".join(corner_libraries(args.libs, corner, args.out / "liberty" / corner)),
                        "CHECK_NETLISTS": " ".join(str(netlists[name]) for name in reversed(names)),
                        "CHECK_TOP": level,
                        "CHECK_LANE": "" if level == args.lane else args.lane,
                        "CHECK_SPEF": str(spefs[f"{level}:{corner}"]),
                        "CHECK_TREE_BUILT": "1",
                        "CHECK_LANE_SPEF": str(spefs.get(f"{args.lane}:{corner}", "")),
                        "CHECK_MODE": mode,
                        "CHECK_CORNER": corner,
                        "CHECK_SDC": str(sdc),
                        "CHECK_LANE_CASES": "",
                    }
                    args.out.mkdir(parents=True, exist_ok=True)
                    log = args.out / f"{level}_{mode}_{corner}.log"
                    print(f"check-clock-slew: measuring {level} in {mode} at {corner}", flush=True)
                    lines, seconds = run(ROOT / "scripts/checks/clock_slew.tcl", environment, log, args.timeout)
                    found = {line.split()[1]: line.split()[2:] for line in lines if line.startswith("SLEW ")}
                    if "done" not in found:
                        raise Unreadable(f"the session of {level} {mode} {corner} ended early; see {log}")
                    for line in lines:
                        if line.startswith("SLEW over ") or line.startswith("SLEW limit "):
                            print(f"  {line[5:]}")
                    over = int(found["over_count"][0])
                    verdict = over == 0
                    passed &= verdict
                    print(f"check-clock-slew: {level} {mode} {corner}: {found['pins'][0]} clock pins, {over} over the limit, "
                          f"least margin {found['worst_margin'][0]} ns at {' '.join(found['worst_margin'][1:])} "
                          f"({seconds:.0f} s) {'pass' if verdict else 'MISS'}")
    except Unreadable as error:
        print(f"check-clock-slew: {error}")
        passed = False
    print("PASS check-clock-slew" if passed else "FAIL check-clock-slew")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
