#!/usr/bin/env python3
# Plan of a functional ECO: the new fan-in cones of the registers that the change names, taken from
# the synthesis of the changed RTL, and where each cone joins the routed database at register outputs
# and input ports. flow/eco/apply.tcl applies the plan. Synthesis restructures logic far from a
# change, so the registers come from the change itself, and equivalence of the result with the
# changed RTL's netlist proves that none is missing.

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    # the register of the RTL, without the cell kind that synthesis appends
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, assignments=False):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(");", 1)[1].rsplit("endmodule", 1)[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            if statement.startswith("assign"):
                if assignments:
                    continue
                raise SystemExit(f"cones: assignment not handled: {statement[:80]}")
            head, _, pins = statement.partition("(")
            words = head.split()
            if len(words) != 2:
                raise SystemExit(f"cones: statement not understood: {statement[:80]}")
            master, instance = words[0], clean(words[1])
            connections = {pin: clean(net) for pin, net in PIN.findall("(" + pins)}
            if not connections:
                raise SystemExit(f"cones: instance without pins: {instance}")
            self.cells[instance] = (master, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise SystemExit(f"cones: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def declare(self, match):
        kind, _, high, low, names = match.groups()
        for name in (clean(n.strip()) for n in names.split(",")):
            if high is None:
                bits = [name]
            else:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def register_key(self, instance):
        # inferred clock gates have no register of the RTL behind their names
        if self.cells[instance][0].startswith("ICG"):
            return instance
        return register_name(instance)

    def registers(self):
        found = {}
        for instance in self.cells:
            if self.sequential(instance):
                name = self.register_key(instance)
                if name in found:
                    raise SystemExit(f"cones: two cells for register {name}")
                found[name] = instance
        return found


def data_pins(connections):
    return {pin: net for pin, net in connections.items() if pin not in OUTPUT_PINS and pin != "CLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers' names")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    released = Netlist(arguments.released)
    changed = Netlist(arguments.changed)
    # the routed netlist is read for its registers alone
    layout = Netlist(arguments.layout, assignments=True)
    if released.inputs != changed.inputs or released.outputs != changed.outputs:
        raise SystemExit("cones: the ports differ between the two syntheses")
    old_registers = released.registers()
    new_registers = changed.registers()
    layout_registers = layout.registers()
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise SystemExit(f"cones: registers removed {removed}; the plan does not handle that")

    # the changed registers, and the registers that the change adds
    patterns = [line.split("#")[0].strip() for line in open(arguments.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    endpoints = []
    for pattern in patterns:
        # a star is the only wildcard, since register names hold brackets
        expression = re.compile(re.escape(pattern).replace("\\*", ".*") + "$")
        names = sorted(name for name in old_registers if expression.match(name))
        if not names:
            raise SystemExit(f"cones: no released register matches {pattern}")
        for name in names:
            new_pins = data_pins(changed.cells[new_registers[name]][1])
            old_pins = data_pins(layout.cells[layout_registers[name]][1])
            for pin, net in sorted(new_pins.items()):
                if pin not in old_pins:
                    raise SystemExit(f"cones: register {name} has no pin {pin} in the routed database")
                endpoints.append((name, pin, net))
    added = sorted(new_registers[name] for name in set(new_registers) - set(old_registers))

    # cells of the new cones, from the changed registers' and the added registers' data pins
    cone = []
    seen = set()
    boundary = set()
    pending = [net for *_, net in endpoints]
    for instance in added:
        pending.extend(data_pins(changed.cells[instance][1]).values())
    while pending:
        net = pending.pop()
        if net in changed.inputs:
            boundary.add(net)
            continue
        if net not in changed.driver:
            raise SystemExit(f"cones: net {net} of a new cone has no driver")
        instance, pin = changed.driver[net]
        if changed.sequential(instance):
            boundary.add(net)
            continue
        if instance in seen:
            continue
        seen.add(instance)
        cone.append(instance)
        master, connections = changed.cells[instance]
        pending.extend(net for pin, net in connections.items() if pin not in OUTPUT_PINS and net)

    # where the cones join the routed database; an input port whose one load is its port buffer is
    # joined after that buffer, so that the port still meets no logic
    joins = {}
    for net in sorted(boundary):
        if net in changed.inputs:
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and layout.cells[loads[0][0]][0].startswith("BUF"):
                joins[net] = layout.cells[loads[0][0]][1]["Y"]
            else:
                joins[net] = net
            continue
        instance, pin = changed.driver[net]
        if instance in added:
            continue
        name = changed.register_key(instance)
        if name not in layout_registers:
            raise SystemExit(f"cones: register {name} is not in the routed database")
        layout_cell = layout_registers[name]
        layout_net = layout.cells[layout_cell][1].get(pin)
        if not layout_net:
            raise SystemExit(f"cones: {layout_cell} has no net on {pin}")
        joins[net] = layout_net

    # new cells keep no name of synthesis, but added registers keep theirs, in the database's
    # spelling, so that equivalence pairs them
    names = {}
    for index, instance in enumerate(sorted(cone)):
        names[instance] = f"eco_cell_{index}"
    for instance in added:
        names[instance] = instance.replace("[", "\\[").replace("]", "\\]")
    nets = {}
    for instance in sorted(cone) + added:
        for pin, net in sorted(changed.cells[instance][1].items()):
            if pin in OUTPUT_PINS and net:
                nets[net] = f"eco_net_{len(nets)}"

    def reference(net):
        if net in nets:
            return "new " + nets[net]
        if net in joins:
            return "old " + joins[net]
        raise SystemExit(f"cones: net {net} has no place in the plan")

    # an added register takes the clock of the released registers that share its clock net in the
    # changed netlist; the nearest of them gives the clock leaf once it is placed
    clock_loads = {}
    for instance, (master, connections) in changed.cells.items():
        if changed.sequential(instance) and instance not in added and "CLK" in connections:
            clock_loads.setdefault(connections["CLK"], []).append(layout_registers[changed.register_key(instance)])

    with open(arguments.plan, "w") as plan:
        plan.write("# generated by flow/eco/cones.py; do not edit\n")
        for instance in sorted(cone) + added:
            plan.write(f"cell {names[instance]} {changed.cells[instance][0]} {instance}\n")
        for net, name in nets.items():
            plan.write(f"net {name}\n")
        for instance in sorted(cone) + added:
            for pin, net in sorted(changed.cells[instance][1].items()):
                if net and pin != "CLK":
                    plan.write(f"connect {names[instance]} {pin} {reference(net)}\n")
        for instance in added:
            siblings = clock_loads.get(changed.cells[instance][1].get("CLK"))
            if not siblings:
                raise SystemExit(f"cones: no released register shares the clock of {instance}")
            plan.write(f"clock {names[instance]} CLK {' '.join(sorted(siblings))}\n")
        for name, pin, net in endpoints:
            plan.write(f"register {layout_registers[name]} {pin} {reference(net)}\n")

    with open(arguments.report, "w") as report:
        masters = {}
        for instance in cone:
            masters[changed.cells[instance][0]] = masters.get(changed.cells[instance][0], 0) + 1
        report.write(f"endpoints {len(endpoints)}\n")
        for name, pin, _ in endpoints:
            report.write(f"endpoint {name} {pin}\n")
        report.write(f"registers added {len(added)}\n")
        for instance in added:
            report.write(f"register added {instance} {changed.cells[instance][0]}\n")
        report.write(f"cone cells {len(cone)}\n")
        for master in sorted(masters):
            report.write(f"cone master {master} {masters[master]}\n")
        report.write(f"cone nets {len(nets)}\n")
        report.write(f"joins {len(joins)}\n")
        for net in sorted(joins):
            report.write(f"join {joins[net]}\n")
    print(f"cones: {len(endpoints)} endpoints, {len(added)} registers added, {len(cone)} cells, {len(joins)} joins")


if __name__ == "__main__":
    main()
