#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

KIT_LIBERTY = [
    "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "lib/NLDM/fakeram_256x128.lib",
]

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
MACRO_TYPES = {"fakeram_256x128": "clk"}
CLOCK_MUX_TYPES = {"AO22x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
CARRY = {"$add", "$sub", "$mul", "$neg"}
WHOLE = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not",
         "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl",
         "$sshr", "$shift", "$shiftx", "$div", "$mod", "$divfloor", "$modfloor", "$pow"}

PARTITION = re.compile(r"^(u_port\d+)\.")


class Unclassified(Exception):
    pass


def read_design(rtl, work, flow_home):
    sources = []
    for level in ("common", "port", "top"):
        folder = os.path.join(rtl, level)
        sources += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))
    liberty = [os.path.join(flow_home, "platforms/asap7", path) for path in KIT_LIBERTY]
    netlist = os.path.join(work, "design.json")

    # memories are mapped to flops, so that every array element is a register of its own
    script = [
        "read_liberty -lib " + " ".join(liberty),
        "read_slang --ignore-assertions --top ofa_top " + " ".join(sources),
        "hierarchy -top ofa_top",
        "proc",
        "flatten -noscopeinfo",
        "memory_map",
        "opt_clean",
        "write_json " + netlist,
    ]
    with open(os.path.join(work, "design.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(work, "design.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise Unclassified("yosys failed reading %s (%s): %s" % (rtl, log, result.stderr.strip()[-400:]))
    with open(netlist) as handle:
        design = json.load(handle)
    os.remove(netlist)
    return design["modules"]["ofa_top"]


class Register:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.bits = {}
        self.clock = None


def register_of(cell_name, cell):
    """Register name and the index of each Q bit, from the names that the reader gives."""
    if cell["type"] in MACRO_TYPES:
        return cell_name, "macro", [(i,) for i in range(len(cell["connections"]["rd_out"]))]
    width = len(cell["connections"]["Q"])
    match = re.fullmatch(r"\$driver\$(.+?)(?:\[(\d+):(\d+)\])?", cell_name)
    if match:
        name, high, low = match.groups()
        if high is None:
            return name, "flop", [(i,) for i in range(width)]
        if int(high) - int(low) + 1 != width:
            raise Unclassified("slice %s does not match its %d bits" % (cell_name, width))
        return name, "flop", [(int(low) + i,) for i in range(width)]
    match = re.fullmatch(r"\$memory\\(.+)\[(\d+)\]\$\d+", cell_name)
    if match:
        name, element = match.groups()
        return name, "array", [(int(element), i) for i in range(width)]
    raise Unclassified("flop %s has no register name" % cell_name)


class Design:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.inputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.inputs[bit] = name
        self.net_names = defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_names[bit].append(name)

        # registers and the register bit behind each Q bit
        self.registers = {}
        self.source_of = {}
        self.destinations = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in FLOP_TYPES or kind in MACRO_TYPES:
                register_name, register_kind, indices = register_of(name, cell)
                register = self.registers.setdefault(register_name, Register(register_name, register_kind))
                outputs = cell["connections"]["rd_out" if kind in MACRO_TYPES else "Q"]
                for bit, index in zip(outputs, indices):
                    if not isinstance(bit, int):
                        raise Unclassified("register %s%s drives a constant" % (register_name, list(index)))
                    register.bits[index] = bit
                    self.source_of[bit] = (register_name, index)
                clock_pin = MACRO_TYPES.get(kind, "CLK")
                clock = self.trace_clock(cell["connections"][clock_pin], name)
                if register.clock not in (None, clock):
                    raise Unclassified("register %s has bits on %s and %s" % (register_name, register.clock, clock))
                register.clock = clock
                data = [bit for port, direction in cell["port_directions"].items()
                        if direction == "input" and port not in ("CLK", clock_pin) for bit in cell["connections"][port]]
                self.destinations.append((register_name, indices, data))
            elif kind not in CLOCK_MUX_TYPES | BITWISE | CARRY | WHOLE | {"$mux", "$pmux", "$bmux"}:
                raise Unclassified("cell %s of type %s is not parsed" % (name, kind))

    def trace_clock(self, bits, cell_name):
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise Unclassified("clock of %s is not a single net" % cell_name)
        bit = bits[0]
        if bit in self.inputs:
            port = self.inputs[bit]
            if port == "clk_core":
                return ("CORE", "")
            if port == "clk_ring":
                return ("RING", "")
            raise Unclassified("clock of %s comes from input %s" % (cell_name, port))
        if bit not in self.driver:
            raise Unclassified("clock of %s has no driver" % cell_name)
        driver, port, _ = self.driver[bit]
        cell = self.cells[driver]
        match = re.fullmatch(r"(.+)\.u_mux_d([24])\.u_cell", driver)
        if cell["type"] != "AO22x2_ASAP7_75t_R" or port != "Y" or not match:
            raise Unclassified("clock of %s comes from %s (%s)" % (cell_name, driver, cell["type"]))
        divider, ratio = match.groups()

        # the mux passes clk_core in test mode and the divider's own clock flop otherwise
        core = cell["connections"]["A2"][0]
        divided = cell["connections"]["B2"][0]
        if self.inputs.get(core) != "clk_core":
            raise Unclassified("clock mux %s does not select clk_core" % driver)
        flop = self.driver.get(divided)
        expected = "$driver$%s.d%s_high" % (divider, ratio)
        if flop is None or flop[0] != expected:
            raise Unclassified("clock mux %s takes %s, not %s" % (driver, flop and flop[0], expected))
        return ("D" + ratio, divider)

    def dependencies(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]

        def signed(port_name):
            return int(str(parameters.get(port_name + "_SIGNED", "0")), 2) != 0

        def extended(port_name, position):
            bits = connections[port_name]
            if position < len(bits):
                return [bits[position]]
            return [bits[-1]] if bits and signed(port_name) else []

        def up_to(port_name, position):
            bits = connections[port_name]
            chosen = bits[:position + 1]
            if position >= len(bits) and bits and signed(port_name):
                chosen = bits
            return chosen

        if kind in BITWISE:
            found = extended("A", index)
            if "B" in connections:
                found += extended("B", index)
            return found
        if kind in CARRY:
            found = up_to("A", index)
            if "B" in connections:
                found += up_to("B", index)
            return found
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        if kind == "$bmux":
            width = len(connections["Y"])
            return connections["A"][index::width] + connections["S"]
        if kind in WHOLE:
            return [bit for port_name, direction in cell["port_directions"].items() if direction == "input"
                    for bit in connections[port_name]]
        if kind in FLOP_TYPES or kind in MACRO_TYPES:
            return None
        if kind in CLOCK_MUX_TYPES:
            raise Unclassified("clock mux %s output %s is read as data" % (name, port))
        raise Unclassified("cell %s of type %s is not parsed" % (name, kind))

    def fan_in(self, weight):
        """Memoized fan-in of every net, as a bit set over the sources that weight maps."""
        memo = {}
        on_path = set()

        def resolve(root):
            stack = [root]
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                if not isinstance(bit, int):
                    memo[bit] = 0
                    stack.pop()
                    continue
                if bit in self.source_of:
                    memo[bit] = weight(self.source_of[bit])
                    stack.pop()
                    continue
                if bit not in self.driver:
                    if bit in self.inputs:
                        memo[bit] = 0
                        stack.pop()
                        continue
                    # a read of a mapped array past its last element gives x
                    names = self.net_names.get(bit, [])
                    if names and all(name.startswith("$memory\\") and "$rdmux" in name for name in names):
                        memo[bit] = 0
                        stack.pop()
                        continue
                    raise Unclassified("net %s has no driver" % (names or [bit])[0])
                inputs = self.dependencies(*self.driver[bit])
                pending = [other for other in inputs if other not in memo]
                if pending:
                    if bit in on_path:
                        raise Unclassified("combinational loop through %s" % self.net_names.get(bit, [bit])[0])
                    on_path.add(bit)
                    stack.extend(pending)
                    continue
                total = 0
                for other in inputs:
                    total |= memo[other]
                memo[bit] = total
                on_path.discard(bit)
                stack.pop()
            return memo[root]

        return resolve


def clock_name(clock):
    kind, divider = clock
    if not divider:
        return kind
    owner = PARTITION.match(divider + ".")
    return "%s(%s)" % (kind, owner.group(1) if owner else "top")


def level_of(name):
    match = PARTITION.match(name)
    return match.group(1) if match else "top"


def pair_level(source, destination):
    source_level = level_of(source)
    destination_level = level_of(destination)
    if source_level == destination_level:
        return "partition" if source_level != "top" else "top"
    if destination_level == "top":
        return "partition to top"
    if source_level == "top":
        return "top to partition"
    return "partition to partition"


def ranges(indices):
    """Compact text of a set of register bit indices, element by element."""
    by_element = defaultdict(list)
    for index in sorted(indices):
        by_element[index[:-1]].append(index[-1])
    text = []
    for element, positions in sorted(by_element.items()):
        spans = []
        start = previous = positions[0]
        for position in positions[1:] + [None]:
            if position is not None and position == previous + 1:
                previous = position
                continue
            spans.append("%d" % start if start == previous else "%d:%d" % (previous, start))
            if position is not None:
                start = previous = position
        prefix = "".join("[%d]" % part for part in element)
        text.append(prefix + "[" + ",".join(reversed(spans)) + "]")
    return " ".join(text)


def members(total):
    while total:
        lowest = total & -total
        yield lowest.bit_length() - 1
        total ^= lowest


def find_crossings(design):
    names = sorted(design.registers)
    number = {name: i for i, name in enumerate(names)}
    register_fan_in = design.fan_in(lambda source: 1 << number[source[0]])

    # register pairs, by name
    pairs = defaultdict(set)
    for destination, indices, data in design.destinations:
        clock = design.registers[destination].clock
        total = 0
        for bit in data:
            total |= register_fan_in(bit)
        for position in members(total):
            source = names[position]
            if design.registers[source].clock != clock:
                pairs[(source, destination)].update(indices)

    # the source bits of each pair, on a fan-in over the crossing sources alone
    crossing_sources = sorted({source for source, _ in pairs})
    bit_number = {}
    bit_list = []
    for source in crossing_sources:
        for index in sorted(design.registers[source].bits):
            bit_number[(source, index)] = len(bit_list)
            bit_list.append((source, index))
    bit_fan_in = design.fan_in(lambda source: 1 << bit_number[source] if source in bit_number else 0)
    source_bits = defaultdict(set)
    for destination, indices, data in design.destinations:
        total = 0
        for bit in data:
            total |= bit_fan_in(bit)
        for position in members(total):
            source, index = bit_list[position]
            if (source, destination) in pairs:
                source_bits[(source, destination)].add(index)

    crossings = []
    for (source, destination), indices in sorted(pairs.items()):
        source_register = design.registers[source]
        destination_register = design.registers[destination]
        crossings.append({
            "source": source,
            "source_kind": source_register.kind,
            "source_clock": clock_name(source_register.clock),
            "source_bits": sorted(source_bits[(source, destination)]),
            "source_width": len(source_register.bits),
            "destination": destination,
            "destination_kind": destination_register.kind,
            "destination_clock": clock_name(destination_register.clock),
            "destination_bits": sorted(indices),
            "destination_width": len(destination_register.bits),
            "level": pair_level(source, destination),
        })
    return crossings


def unit_of(name):
    parts = name.split(".")[:-1]
    while parts and "[" in parts[-1]:
        parts.pop()
    return ".".join(parts) or "ofa_top"


def group_crossings(pairs):
    """Pairs with one source register, one destination unit and one pair of clocks make one crossing."""
    groups = {}
    for pair in pairs:
        key = (pair["source"], unit_of(pair["destination"]), pair["source_clock"], pair["destination_clock"])
        groups.setdefault(key, []).append(pair)
    crossings = []
    for (source, unit, source_clock, destination_clock), members in sorted(groups.items()):
        name = "%s->%s" % (source, unit)
        if sum(1 for other in groups if other[:2] == (source, unit)) > 1:
            name += "@" + destination_clock
        source_bits = sorted({tuple(index) for pair in members for index in pair["source_bits"]})
        crossings.append({
            "name": name,
            "source": source,
            "source_kind": members[0]["source_kind"],
            "source_width": members[0]["source_width"],
            "source_bits": source_bits,
            "unit": unit,
            "source_clock": source_clock,
            "destination_clock": destination_clock,
            "level": members[0]["level"],
            "destinations": [(pair["destination"], pair["destination_kind"], pair["destination_width"],
                              pair["destination_bits"]) for pair in members],
        })
    return crossings


def clock_net(clock):
    kind, divider = clock
    if kind == "CORE":
        return "clk_core"
    if kind == "RING":
        return "clk_ring"
    return "%s.clk_d%s" % (divider, kind[1])


def expression(register, indices):
    """SystemVerilog expression of the named bits, most significant first."""
    if register.kind == "macro":
        return None
    by_element = defaultdict(list)
    for index in indices:
        by_element[tuple(index[:-1])].append(index[-1])
    element_width = defaultdict(int)
    for index in register.bits:
        element_width[tuple(index[:-1])] += 1
    parts = []
    for element, positions in sorted(by_element.items(), reverse=True):
        base = register.name + "".join("[%d]" % part for part in element)
        if element_width[element] == 1:
            parts.append(base)
            continue
        positions = sorted(positions, reverse=True)
        start = previous = positions[0]
        for position in positions[1:] + [None]:
            if position is not None and position == previous - 1:
                previous = position
                continue
            parts.append("%s[%d]" % (base, start) if start == previous else "%s[%d:%d]" % (base, start, previous))
            if position is not None:
                start = previous = position
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def write_monitor(design, crossings, path):
    clocks = sorted({design.registers[c["destinations"][0][0]].clock for c in crossings})
    clock_port = {clock: "clock_%d" % i for i, clock in enumerate(clocks)}
    monitored = []
    for crossing in crossings:
        source = expression(design.registers[crossing["source"]], crossing["source_bits"])
        targets = [expression(design.registers[name], [tuple(index) for index in bits])
                   for name, _, _, bits in crossing["destinations"]]
        if source is None or None in targets:
            crossing["monitored"] = False
            continue
        crossing["monitored"] = True
        target_width = sum(len(bits) for _, _, _, bits in crossing["destinations"])
        monitored.append((crossing, source, len(crossing["source_bits"]), "{" + ", ".join(targets) + "}",
                          target_width))

    lines = [
        "// generated by tests/crossings/crossings.py from the RTL, do not edit",
        "`timescale 1ns / 1ps",
        "",
        "module ofa_crossing_monitor (",
    ]
    ports = ["  input clock_%d" % i for i in range(len(clocks))]
    for i, (crossing, source, width, target, target_width) in enumerate(monitored):
        ports.append("  input [%d:0] source_%d" % (width - 1, i))
        ports.append("  input [%d:0] target_%d" % (target_width - 1, i))
    lines.append(",\n".join(ports))
    lines += [");", ""]

    # A source is read as it was before the destination edge ($sampled), which is the value that the
    # destination takes in hardware, in whichever order the simulator runs a shared edge. A source that
    # changes in the time step of a destination edge moved on that edge, and the destination moving in
    # the same step means that it took something then.
    for i, (crossing, source, width, target, target_width) in enumerate(monitored):
        clock = clock_port[design.registers[crossing["destinations"][0][0]].clock]
        lines += [
            "  // %s, %s to %s" % (crossing["name"], crossing["source_clock"], crossing["destination_clock"]),
            "  logic [%d:0] last_%d;" % (width - 1, i),
            "  bit seen_%d;" % i,
            "  int presented_%d;" % i,
            "  int shared_%d;" % i,
            "  int shared_taken_%d;" % i,
            "  realtime edge_time_%d = -1.0;" % i,
            "  realtime source_time_%d = -1.0;" % i,
            "  realtime target_time_%d = -1.0;" % i,
            "  bit source_moved_%d;" % i,
            "  bit known_%d;" % i,
            "  bit target_moved_%d;" % i,
            "",
            "  always @(source_%d) begin" % i,
            "    source_time_%d = $realtime;" % i,
            "    if (source_time_%d == edge_time_%d)" % (i, i),
            "      source_moved_%d = 1'b1;" % i,
            "  end",
            "",
            "  always @(target_%d) begin" % i,
            "    target_time_%d = $realtime;" % i,
            "    if (target_time_%d == edge_time_%d)" % (i, i),
            "      target_moved_%d = 1'b1;" % i,
            "  end",
            "",
            "  always @(posedge %s) begin" % clock,
            "    if (source_moved_%d && known_%d)" % (i, i),
            "      shared_%d++;" % i,
            "    if (source_moved_%d && known_%d && target_moved_%d)" % (i, i, i),
            "      shared_taken_%d++;" % i,
            "    edge_time_%d = $realtime;" % i,
            "    source_moved_%d = source_time_%d == edge_time_%d;" % (i, i, i),
            "    target_moved_%d = target_time_%d == edge_time_%d;" % (i, i, i),
            "    known_%d = !$isunknown($sampled(source_%d)) && !$isunknown(source_%d);" % (i, i, i),
            "    if (seen_%d && !$isunknown($sampled(source_%d)) && !$isunknown(last_%d) && $sampled(source_%d) != last_%d)"
            % (i, i, i, i, i),
            "      presented_%d++;" % i,
            "    last_%d = $sampled(source_%d);" % (i, i),
            "    seen_%d = 1'b1;" % i,
            "  end",
            "",
        ]
    lines.append("  final begin")
    for i, (crossing, source, width, target, target_width) in enumerate(monitored):
        lines += [
            "    if (source_moved_%d && known_%d)" % (i, i),
            "      shared_%d++;" % i,
            "    if (source_moved_%d && known_%d && target_moved_%d)" % (i, i, i),
            "      shared_taken_%d++;" % i,
            '    $display("crossing %s: %%0d, on the edge %%0d, taken on the edge %%0d", presented_%d, shared_%d, '
            'shared_taken_%d);' % (crossing["name"], i, i, i),
        ]
    lines += ["  end", "", "endmodule", "", "bind ofa_top ofa_crossing_monitor u_crossing_monitor ("]
    connections = [".clock_%d(%s)" % (i, clock_net(clock)) for i, clock in enumerate(clocks)]
    for i, (crossing, source, width, target, target_width) in enumerate(monitored):
        connections.append(".source_%d(%s)" % (i, source))
        connections.append(".target_%d(%s)" % (i, target))
    lines.append(",\n".join("  " + connection for connection in connections))
    lines += [");", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_list(pairs, crossings, path):
    with open(path, "w") as handle:
        handle.write("register pairs\n")
        for pair in pairs:
            handle.write("  %-22s %-11s -> %-11s %s%s -> %s%s\n" % (
                pair["level"], pair["source_clock"], pair["destination_clock"], pair["source"],
                ranges(tuple(i) for i in pair["source_bits"]), pair["destination"],
                ranges(tuple(i) for i in pair["destination_bits"])))
        handle.write("crossings\n")
        for crossing in crossings:
            handle.write("  %-22s %-11s -> %-11s %s (%d pairs)\n" % (
                crossing["level"], crossing["source_clock"], crossing["destination_clock"], crossing["name"],
                len(crossing["destinations"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder with common/, port/ and top/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--monitor", help="bind file to write")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        design = Design(read_design(arguments.rtl, arguments.work, arguments.flow_home))
        pairs = find_crossings(design)
    except Unclassified as error:
        print("crossings: FAIL, %s" % error)
        return 1
    crossings = group_crossings(pairs)
    if arguments.monitor:
        write_monitor(design, crossings, arguments.monitor)

    with open(os.path.join(arguments.work, "crossings.json"), "w") as handle:
        json.dump({"pairs": pairs, "crossings": crossings}, handle, indent=1)
    write_list(pairs, crossings, os.path.join(arguments.work, "crossings.txt"))

    clocks = defaultdict(int)
    for register in design.registers.values():
        clocks[clock_name(register.clock)] += len(register.bits)
    print("crossings: %d registers (%s)" % (len(design.registers),
                                            ", ".join("%s %d bits" % item for item in sorted(clocks.items()))))
    for title, items in (("register pairs", pairs), ("crossings", crossings)):
        levels = defaultdict(int)
        for item in items:
            levels[item["level"]] += 1
        print("crossings: %d %s on different clocks (%s)" % (
            len(items), title, ", ".join("%s %d" % item for item in sorted(levels.items()))))
    unmonitored = [c["name"] for c in crossings if not c.get("monitored", True)]
    if arguments.monitor and unmonitored:
        print("crossings: not monitored (macro pins): %s" % ", ".join(unmonitored))
    return 0


if __name__ == "__main__":
    sys.exit(main())
