#!/usr/bin/env python3
"""Hand-off manifest of one level."""

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys

# Scripts that write or copy the hand-off files, beside the stamped sources
HANDOFF_SCRIPTS = ["Makefile", "flow/handoff.mk", "flow/handoff.tcl", "flow/open.tcl", "flow/checks.tcl",
                   "scripts/handoff_manifest.py"]

NOTES = [
    "The kit has one set of extraction rules, so the SPEF files of SS, TT and FF hold the same parasitics, "
    "apart from rounding in the last digit.",
    "Each Liberty view was written in a session of its own corner, from the SPEF of that session, "
    "without the drivers of the input ports.",
    "Each mode's SDC was resolved at SS on the routed wires with the clocks propagated, and timed again "
    "from the written file alone to the same figures. The port budgets' reference pins are chosen at SS.",
    "The source constraints in sdc/source source each other and the sign-off command's procedures in "
    "/opt/signoff/sdc.tcl; the resolved files need neither.",
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def check_stamps(stamps, tracked, build_roots):
    """Each stage's stamp digest, and the stamped sources that differ from the checkout.

    Only files that git tracks and the kit's files count as sources. A copied
    layout's stamps name the build folder that it was copied from."""
    stages = {}
    faults = []
    sources = set()
    for stamp in sorted(stamps):
        checked = 0
        for line in stamp.read_text().splitlines():
            if line.startswith("setting ") or not line.strip():
                continue
            recorded, name = line.split(maxsplit=1)
            path = pathlib.Path(name)
            if path.is_absolute():
                if any(path.resolve().is_relative_to(root) for root in build_roots):
                    continue
            elif name not in tracked:
                continue
            checked += 1
            sources.add(name)
            if not path.is_file():
                faults.append(f"{stamp.stem} was built from {name}, which is missing")
            elif digest(path) != recorded:
                faults.append(f"{stamp.stem} was built from another {name} than the checkout's")
        stages[stamp.stem] = {"stamp_sha256": digest(stamp), "sources_checked": checked}
        print(f"handoff_manifest: stage {stamp.stem}, {checked} sources equal to the checkout's")
    return stages, sources, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--stamps", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--files", nargs="+", required=True, help="hand-off files as STAGE:PATH")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    faults = []
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = {line[3:] for line in git("status", "--porcelain").splitlines()}
        tracked = set(git("ls-files").splitlines())
        build_roots = [pathlib.Path("build").resolve(), args.build.resolve()]
        stages, sources, stale = check_stamps(args.stamps, tracked, build_roots)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL handoff manifest of {args.design}: {error}")
        return 1
    faults += stale
    if "8_final" not in stages:
        faults.append("no stamp of stage 8_final")

    # Hash every hand-off file
    entries = []
    for spec in args.files:
        stage, _, name = spec.partition(":")
        path = pathlib.Path(name)
        if not path.is_file():
            faults.append(f"{name} is missing")
            continue
        if path.stat().st_size == 0:
            faults.append(f"{name} is empty")
            continue
        entry = {"file": str(path.relative_to(args.folder)), "stage": stage, "commit": commit,
                 "bytes": path.stat().st_size, "sha256": digest(path)}
        if stage != "constraints" and "8_final" in stages:
            entry["final_stamp_sha256"] = stages["8_final"]["stamp_sha256"]
        entries.append(entry)
        print(f"handoff_manifest: {entry['stage']:11s} {entry['bytes']:11d}  {entry['sha256'][:16]}  {entry['file']}")

    # Seen to fail on bad inputs: an emptied TT view printed FAIL that it is
    # empty, and a copy of the lane's 8_final stamp with another digest of
    # func.sdc printed FAIL that 8_final was built from another func.sdc
    for fault in faults:
        print(f"FAIL handoff {args.design}: {fault}")
    if faults:
        return 1

    uncommitted = sorted(changed & (sources | set(HANDOFF_SCRIPTS)))
    manifest = {"design": args.design, "commit": commit, "uncommitted": uncommitted,
                "stages": stages, "files": entries, "notes": NOTES}
    args.out.write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"handoff_manifest: wrote {args.out}, {len(entries)} files at commit {commit[:10]}"
          + (f", with {len(uncommitted)} files changed since" if uncommitted else ""))
    print(f"PASS handoff {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
