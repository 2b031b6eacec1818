#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^crossing (\S+): (\d+), on the edge (\d+), taken on the edge (\d+)$")
INSTANCE = [
    (re.compile(r"u_port(\d)"), "u_port{p}"),
    (re.compile(r"u_(egress|buffer_read|buffer_write)(\d)"), r"u_\1{p}"),
    (re.compile(r"\((u_port\d|top)\)"), ""),
]


def fold(text):
    for pattern, replacement in INSTANCE:
        text = pattern.sub(replacement, text)
    return text


def fold_pair(pair):
    source = fold(pair["source"])
    destination = fold(pair["destination"])
    return (source, destination, fold(pair["source_clock"]), fold(pair["destination_clock"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", required=True, help="crossings.json of the sources run")
    parser.add_argument("--released", help="crossings.json of the released sources, to compare")
    parser.add_argument("--logs", required=True, help="folder with crossings_RUN.log")
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--rst", help="list-table of the changes presented, by run, to write")
    arguments = parser.parse_args()
    with open(arguments.crossings) as handle:
        data = json.load(handle)
    status = 0

    # pairs that the release adds or removes
    if arguments.released:
        with open(arguments.released) as handle:
            released = json.load(handle)
        now = {fold_pair(pair) for pair in data["pairs"]}
        before = {fold_pair(pair) for pair in released["pairs"]}
        print("register pairs: %d, released %d" % (len(data["pairs"]), len(released["pairs"])))
        for title, items in (("added", now - before), ("removed", before - now)):
            for source, destination, source_clock, destination_clock in sorted(items):
                print("%s: %s -> %s (%s to %s)" % (title, source, destination, source_clock, destination_clock))

    # counts by run, folded over the instances
    counts = defaultdict(lambda: defaultdict(list))
    for run in arguments.runs:
        path = os.path.join(arguments.logs, "crossings_%s.log" % run)
        seen = set()
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line.strip())
                if match:
                    name, presented, shared, taken = match.groups()
                    seen.add(name)
                    counts[fold(name)][run].append((int(presented), int(shared), int(taken)))
        missing = [c["name"] for c in data["crossings"] if c.get("monitored", True) and c["name"] not in seen]
        if missing:
            print("FAIL %s: no count for %s" % (run, ", ".join(missing)))
            status = 1

    # instances that no run presents a change to
    totals = defaultdict(int)
    for run in arguments.runs:
        with open(os.path.join(arguments.logs, "crossings_%s.log" % run)) as handle:
            for line in handle:
                match = LINE.match(line.strip())
                if match:
                    totals[match.group(1)] += int(match.group(2))
    idle = sorted(name for name, total in totals.items() if total == 0)

    # per run: changes presented, summed over the instances, the instances with any, and the changes on a
    # destination edge with the destination moving on that edge
    clocks = {}
    instances = defaultdict(int)
    for crossing in data["crossings"]:
        clocks[fold(crossing["name"])] = "%s to %s" % (fold(crossing["source_clock"]), fold(crossing["destination_clock"]))
        instances[fold(crossing["name"])] += 1
    print("%-62s %-10s %s" % ("crossing", "clocks", "run presented (instances; on the edge, taken on it)"))
    unexercised = []
    for name in sorted(counts):
        cells = []
        for run in arguments.runs:
            values = counts[name][run]
            presented = sum(value[0] for value in values)
            active = sum(1 for value in values if value[0])
            shared = sum(value[1] for value in values)
            taken = sum(value[2] for value in values)
            if presented or shared:
                cells.append("%s %d (%d/%d; %d, %d)" % (run, presented, active, instances[name], shared, taken))
        if not any(value[0] for run in arguments.runs for value in counts[name][run]):
            unexercised.append(name)
        print("%-62s %-10s %s" % (name, clocks[name], "; ".join(cells) or "none"))
    print("crossings: %d folded, %d exercised by some run, %d not exercised" % (
        len(counts), len(counts) - len(unexercised), len(unexercised)))
    for name in unexercised:
        print("not exercised: %s" % name)
    print("instances: %d, %d with no change presented in any run" % (len(totals), len(idle)))
    for name in idle:
        print("instance not exercised: %s" % name)
    if arguments.rst:
        write_rst(arguments.rst, counts, clocks, arguments.runs)
    return status


def write_rst(path, counts, clocks, runs):
    lines = [".. list-table:: Changes presented across each crossing, all instances, by run",
             "   :header-rows: 1", "", "   * - Crossing", "     - Clocks"]
    lines += ["     - %s" % run for run in runs]
    for name in sorted(counts, key=lambda name: (clocks[name], name)):
        lines.append("   * - ``%s``" % name.replace("u_port{p}.", "").replace("->", " -> "))
        lines.append("     - %s" % clocks[name])
        for run in runs:
            lines.append("     - %d" % sum(value[0] for value in counts[name][run]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
