"""Nets of the routed base that carry the signals a metal-only change connects to.

Each signal is a function of a few ports, register states or macro outputs. A net carries
it when its support lies inside the signal's support and it equals the signal, or its
complement, over every assignment of that support. Writes a Tcl dict from signal name to
a list of {net polarity} pairs, polarity 1 for the complement.

usage: metal_points.py NETLIST OUTPUT LIBERTY...
"""

import gzip
import itertools
import re
import sys

import numpy as np

# signals of the merge-disable change
SIGNALS = {
    "hwdata1": "port('hwdata[1]')",
    "hresetn": "port('hresetn')",
    "haddr2": "port('haddr[2]')",
    "haddr3": "port('haddr[3]')",
    "fabric_access": "port('hsel') & port('hready') & port('htrans[1]')"
                     " & ~(port('haddr[4]') | port('haddr[5]') | port('haddr[6]') | port('haddr[7]')"
                     " | port('haddr[8]') | port('haddr[9]') | port('haddr[10]') | port('haddr[11]'))",
    "fabric_update": "~reg('u_ahb.error_first_q') & ~reg('u_ahb.core_wait_q')",
    "fabric_write_index0": "reg('u_ahb.fabric_write_q') & reg('u_ahb.fabric_index_q[0]')",
    "fabric_index1": "reg('u_ahb.fabric_index_q[1]')",
}
for first, second in itertools.combinations(range(4), 2):
    for bit in range(8):
        SIGNALS[f"same_addr_{first}{second}_{bit}"] = (
            f"~(pin('u_cluster{first}', 'req_addr[{bit}]') ^ pin('u_cluster{second}', 'req_addr[{bit}]'))")

OPERATORS = [("!", "~"), ("*", "&"), ("+", "|")]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", block) is not None
            pins = {}
            for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                body = match.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
                pins[match.group(1)] = (direction.group(1) if direction else "input",
                                        function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = [part.strip() for part in expression.strip("{}").split(",")]
                for index, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - index}]"] = part.strip().lstrip("\\")
            elif expression:
                connections[pin] = expression.lstrip("\\")
        instances.append((cell, name.lstrip("\\").strip(), connections))
    return instances


class Design:
    def __init__(self, instances, cells):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.state = {}
        self.macro_pins = {}
        for cell, name, connections in instances:
            library = cells.get(cell)
            if library is None or cell.startswith("viu_cluster") or cell.startswith("fakeram"):
                for pin, net in connections.items():
                    self.macro_pins[(name, pin)] = net
                continue
            for pin, net in connections.items():
                direction, function = library["pins"].get(pin.split("[")[0], ("input", None))
                if direction == "output":
                    self.driver[net] = (cell, name, pin, function, connections)
                else:
                    self.loads.setdefault(net, []).append(name)
            if library["sequential"]:
                for pin, net in connections.items():
                    if pin in ("Q", "QN"):
                        self.state[name] = self.state.get(name, {})
                        self.state[name][pin] = net

    def register_net(self, pattern):
        matches = [name for name in self.state if re.fullmatch(re.escape(pattern) + r"(\$.*)?", name)]
        if len(matches) != 1:
            raise SystemExit(f"register {pattern}: {len(matches)} matches")
        pins = self.state[matches[0]]
        return ("Q", pins["Q"]) if "Q" in pins else ("QN", pins["QN"])


def evaluate(function, inputs):
    expression = function
    for old, new in OPERATORS:
        expression = expression.replace(old, new)
    return eval(expression, {}, inputs)


def find(design, name, expression):
    # the signal's support: free nets, each with the polarity of the value it carries
    support = []

    def port(net):
        support.append((net, 0))
        return np.zeros(1, dtype=bool)

    def reg(pattern):
        pin, net = design.register_net(pattern)
        support.append((net, 1 if pin == "QN" else 0))
        return np.zeros(1, dtype=bool)

    def pin(instance, pin_name):
        net = design.macro_pins.get((instance, pin_name))
        if net is None:
            raise SystemExit(f"{name}: no net on {instance}/{pin_name}")
        support.append((net, 0))
        return np.zeros(1, dtype=bool)

    eval(expression, {"port": port, "reg": reg, "pin": pin})
    count = len(support)
    values = np.arange(1 << count, dtype=np.uint32)
    bits = [((values >> index) & 1).astype(bool) for index in range(count)]
    position = iter(range(count))

    def value(*_):
        return bits[next(position)]

    target = eval(expression, {"port": value, "reg": value, "pin": value})

    # nets whose support lies inside, grown forward from the support's nets
    known = {}
    for index, (net, inverted) in enumerate(support):
        known[net] = ~bits[index] if inverted else bits[index]
    frontier = list(known)
    while frontier:
        net = frontier.pop()
        for load in design.loads.get(net, []):
            for out_net in design.outputs_of.get(load, []):
                cell, instance, out_pin, function, connections = design.driver[out_net]
                if out_net in known or function is None or design.cells[cell]["sequential"]:
                    continue
                names = set(re.findall(r"\w+", function))
                inputs = {}
                for in_pin, in_net in connections.items():
                    if in_pin in names:
                        if in_net not in known:
                            break
                        inputs[in_pin] = known[in_net]
                else:
                    known[out_net] = np.broadcast_to(evaluate(function, inputs), target.shape).astype(bool)
                    frontier.append(out_net)

    matches = []
    for net, signature in known.items():
        if np.array_equal(signature, target):
            matches.append((net, 0))
        elif np.array_equal(signature, ~target):
            matches.append((net, 1))
    return matches


def main():
    netlist, output, *liberty = sys.argv[1:]
    cells = read_liberty(liberty)
    design = Design(read_netlist(netlist), cells)
    design.outputs_of = {}
    for net, (cell, instance, pin, function, connections) in design.driver.items():
        design.outputs_of.setdefault(instance, []).append(net)
    with open(output, "w") as file:
        for name, expression in SIGNALS.items():
            matches = sorted(find(design, name, expression))
            print(f"{name}: {len(matches)} nets")
            entries = " ".join("{" + net.replace("\\", "\\\\") + f" {polarity}" + "}" for net, polarity in matches)
            file.write(f"dict set metal_points {name} [list {entries}]\n")


if __name__ == "__main__":
    main()
