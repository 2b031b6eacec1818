"""Spare groups of a level: how many each unit gets and where they stand.

Each unit with registers gets groups in proportion to its registers, placed at the medians of clusters
of its registers and moved to the nearest point where a spare may stand: on a row, outside every macro's
halo, every channel between two macros and every blockage, with a margin for legalization.
"""

import argparse
import math
import sys


def read_sites(path):
    sites = {"rows": [], "macros": [], "blockages": [], "registers": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "core":
            sites["core"] = tuple(map(float, words[1:5]))
        elif kind == "row":
            sites["rows"].append(tuple(map(float, words[1:5])))
        elif kind == "blockage":
            sites["blockages"].append(tuple(map(float, words[1:5])))
        elif kind == "macro":
            sites["macros"].append((words[1], tuple(map(float, words[2:6]))))
        elif kind == "register":
            sites["registers"].append((words[1], float(words[3]), float(words[4]), words[5]))
        else:
            sys.exit(f"spare_plan: unknown line in {path}: {line.strip()}")
    return sites


def channels(macros, widest):
    """Gaps of at most `widest` um between two macros that face each other, and the crossings of such
    gaps between four macros."""
    found = []
    for index, (_, a) in enumerate(macros):
        for _, b in macros[index + 1:]:
            low_y, high_y = max(a[1], b[1]), min(a[3], b[3])
            if high_y > low_y:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                gap = right[0] - left[2]
                if 0 < gap <= widest:
                    found.append((left[2], low_y, right[0], high_y))
            low_x, high_x = max(a[0], b[0]), min(a[2], b[2])
            if high_x > low_x:
                lower, upper = (a, b) if a[1] < b[1] else (b, a)
                gap = upper[1] - lower[3]
                if 0 < gap <= widest:
                    found.append((low_x, lower[3], high_x, upper[1]))
            if high_y <= low_y and high_x <= low_x:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                lower, upper = (a, b) if a[1] < b[1] else (b, a)
                if 0 < right[0] - left[2] <= widest and 0 < upper[1] - lower[3] <= widest:
                    found.append((left[2], lower[3], right[0], upper[1]))
    return found


def inside(box, x, y, grow=0.0):
    return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow


class Field:
    """Points where a spare may stand."""

    def __init__(self, sites, halo, widest, margin):
        self.rows = {}
        for row in sites["rows"]:
            self.rows.setdefault(round(row[1], 3), []).append(row)
        self.row_height = min(row[3] - row[1] for row in sites["rows"])
        self.keepouts = [(box, halo + margin) for _, box in sites["macros"]]
        self.channels = channels(sites["macros"], widest)
        self.keepouts += [(box, margin) for box in self.channels]
        self.keepouts += [(box, margin) for box in sites["blockages"]]
        self.margin = margin
        self.core = sites["core"]

    def allowed(self, x, y, margin=None):
        margin = self.margin if margin is None else margin
        found = False
        for dy in (0.0, -margin, margin):
            found = False
            base = self.core[1] + math.floor((y + dy - self.core[1]) / self.row_height) * self.row_height
            for row in self.rows.get(round(base, 3), []):
                if row[0] + margin <= x <= row[2] - margin:
                    found = True
            if not found:
                return False
        return not any(inside(box, x, y, grow - self.margin + margin) for box, grow in self.keepouts)

    def nearest(self, x, y, step=0.25, reach=200.0):
        if self.allowed(x, y):
            return x, y
        for ring in range(1, int(reach / step)):
            distance = ring * step
            best = None
            for index in range(ring + 1):
                along = index * step
                across = distance - along
                for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                    px, py = x + sx * along, y + sy * across
                    if self.allowed(px, py):
                        key = (px, py)
                        if best is None or key < best:
                            best = key
            if best:
                return best
        sys.exit(f"spare_plan: no free point within {reach} um of ({x:.1f}, {y:.1f})")


def medians(points, count):
    """Clusters of points under the Manhattan distance, from a farthest-point start."""
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    middle = (xs[len(xs) // 2], ys[len(ys) // 2])
    centres = [min(points, key=lambda p: (abs(p[0] - middle[0]) + abs(p[1] - middle[1]), p))]
    while len(centres) < count:
        centres.append(max(points, key=lambda p: (min(abs(p[0] - c[0]) + abs(p[1] - c[1]) for c in centres), p)))
    for _ in range(40):
        members = [[] for _ in centres]
        for p in points:
            index = min(range(len(centres)), key=lambda i: abs(p[0] - centres[i][0]) + abs(p[1] - centres[i][1]))
            members[index].append(p)
        moved = []
        for centre, group in zip(centres, members):
            if not group:
                moved.append(centre)
                continue
            gx = sorted(p[0] for p in group)
            gy = sorted(p[1] for p in group)
            moved.append((gx[len(gx) // 2], gy[len(gy) // 2]))
        if moved == centres:
            break
        centres = moved
    return centres


def shares(counts, total):
    """Groups per unit in proportion to its registers, at least one for each unit that has a share of
    half a group or more."""
    registers = sum(counts.values())
    exact = {unit: total * n / registers for unit, n in counts.items()}
    given = {unit: int(share) for unit, share in exact.items()}
    for unit, share in exact.items():
        if given[unit] == 0 and share >= 0.5:
            given[unit] = 1
    order = sorted(exact, key=lambda u: (-(exact[u] - int(exact[u])), u))
    while sum(given.values()) < total:
        for unit in order:
            if sum(given.values()) == total:
                break
            if exact[unit] - given[unit] > 0:
                given[unit] += 1
        order = sorted(exact, key=lambda u: (given[u] - exact[u], u))
    while sum(given.values()) > total:
        unit = max((u for u in given if given[u] > 1), key=lambda u: (given[u] - exact[u], u))
        given[unit] -= 1
    return {unit: n for unit, n in given.items() if n}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--groups", type=int, required=True, help="groups shared among the units")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True, help="widest gap between macros that is a channel")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="farthest register where a spare may stand")
    parser.add_argument("--channel-reach", type=float, required=True,
                        help="farthest register where no group fits: channels, halos, keep-outs and narrow strips")
    parser.add_argument("--spread", type=float, required=True,
                        help="how far legalization may move a group's cells from its point")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sites = read_sites(args.sites)
    field = Field(sites, args.halo, args.channel, args.margin)
    units = {}
    for name, x, y, unit in sites["registers"]:
        units.setdefault(unit, []).append((x, y))
    counts = {unit: len(points) for unit, points in units.items()}
    given = shares(counts, args.groups)

    groups = []
    for unit in sorted(given):
        for centre in sorted(medians(units[unit], given[unit])):
            groups.append((unit, centre, field.nearest(*centre)))

    # registers beyond reach get a group of their own at the nearest free point, farthest first
    def reach(x, y):
        return (args.reach if field.allowed(x, y) else args.channel_reach) - args.spread

    def distance(x, y):
        return min(abs(x - gx) + abs(y - gy) for _, _, (gx, gy) in groups)

    added = 0
    while True:
        beyond = [(distance(x, y) - reach(x, y), name, x, y, unit) for name, x, y, unit in sites["registers"]]
        over, name, x, y, unit = max(beyond)
        if over <= 0:
            break
        groups.append((unit, (x, y), field.nearest(x, y)))
        added += 1
        if distance(x, y) > reach(x, y):
            sys.exit(f"spare_plan: no free point within reach of {name}")

    with open(args.plan, "w") as plan:
        for index, (unit, _, (x, y)) in enumerate(groups):
            plan.write(f"group {index:02d} {unit} {x:.3f} {y:.3f}\n")
        for box in field.channels + sites["blockages"]:
            plan.write("keepout {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*box))
        for _, box in sites["macros"]:
            grown = (box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo)
            plan.write("keepout {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*grown))

    worst = {}
    for name, x, y, unit in sites["registers"]:
        found = distance(x, y)
        if found > worst.get(unit, (0, ""))[0]:
            worst[unit] = (found, name)
    with open(args.report, "w") as report:
        report.write(f"{len(groups)} groups: {args.groups} shared among the units, {added} for reach; "
                     f"{len(field.channels)} channels\n")
        for unit in sorted(counts, key=lambda u: -counts[u]):
            found, name = worst.get(unit, (0.0, "-"))
            report.write(f"{unit:24s} {counts[unit]:6d} registers {given.get(unit, 0):3d} groups "
                         f"farthest {found:6.1f} um ({name})\n")
        for unit, centre, (x, y) in groups:
            shift = abs(x - centre[0]) + abs(y - centre[1])
            report.write(f"group {unit:24s} median {centre[0]:7.2f} {centre[1]:7.2f} placed {x:7.2f} {y:7.2f} "
                         f"moved {shift:5.1f} um\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
