"""Scan order of the lane's bands, in tiles of each clock gate's flops"""

import argparse
import sys


def read_bands(path):
    bands = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "band" and len(fields) == 4:
                bands[int(fields[1])] = {"start": (int(fields[2]), int(fields[3])), "flops": []}
            elif fields[0] == "flop" and len(fields) == 6:
                band = bands[int(fields[1])]
                band["flops"].append((int(fields[2]), int(fields[3]), int(fields[4]), fields[5]))
            else:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
    return bands


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tiled_order(flops, start, tile):
    """Visit each gate's tiles, the nearest one next, each tile nearest flop first.

    A change of gate costs two tiles' sides, so that a gate's tiles still run
    together where they touch.
    """
    tiles = {}
    for flop in flops:
        key = (flop[3], flop[1] // tile, flop[2] // tile)
        tiles.setdefault(key, []).append(flop)
    penalty = 2 * tile
    point = start
    gate = None
    ordered = []
    while tiles:
        best_key = None
        best_cost = None
        for key, members in tiles.items():
            cost = min(distance(point, (flop[1], flop[2])) for flop in members)
            if key[0] != gate:
                cost += penalty
            if best_cost is None or cost < best_cost or (cost == best_cost and key < best_key):
                best_key = key
                best_cost = cost
        members = tiles.pop(best_key)
        while members:
            nearest = min(range(len(members)), key=lambda index: (distance(point, members[index][1:3]), index))
            flop = members.pop(nearest)
            ordered.append(flop)
            point = (flop[1], flop[2])
        gate = best_key[0]
    return ordered


def untangle(ordered):
    """Reverse runs that shorten the path and add no change of gate at their ends.

    The first and the last flop keep their places.
    """
    count = len(ordered)
    improved = True
    while improved:
        improved = False
        for i in range(count - 3):
            a = ordered[i]
            for j in range(i + 2, count - 1):
                b = ordered[i + 1]
                c = ordered[j]
                d = ordered[j + 1]
                gain = distance(a[1:3], b[1:3]) + distance(c[1:3], d[1:3]) \
                    - distance(a[1:3], c[1:3]) - distance(b[1:3], d[1:3])
                if gain <= 0:
                    continue
                changes_before = (a[3] != b[3]) + (c[3] != d[3])
                changes_after = (a[3] != c[3]) + (b[3] != d[3])
                if changes_after > changes_before:
                    continue
                ordered[i + 1:j + 1] = ordered[i + 1:j + 1][::-1]
                improved = True
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bands", help="band and flop lines that the stitcher writes")
    parser.add_argument("--tile", type=int, required=True, help="side of a tile in database units")
    parser.add_argument("--out", required=True, help="order and gate-change lines for the stitcher")
    args = parser.parse_args()

    bands = read_bands(args.bands)
    lines = []
    for number in sorted(bands):
        band = bands[number]
        ordered = untangle(tiled_order(band["flops"], band["start"], args.tile))
        if sorted(flop[0] for flop in ordered) != sorted(flop[0] for flop in band["flops"]):
            print(f"FAIL scan_order: band {number} lost or repeated a flop")
            return 1
        changes = sum(first[3] != second[3] for first, second in zip(ordered, ordered[1:]))
        wire = sum(distance(first[1:3], second[1:3]) for first, second in zip(ordered, ordered[1:]))
        print(f"scan_order: band {number}: {len(ordered)} flops, {changes} changes of gate, {wire} units of wire")
        lines.append(f"changes {number} {changes}")
        lines.append(f"order {number} " + " ".join(str(flop[0]) for flop in ordered))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
