#!/usr/bin/env python3
"""Functional ECO: the logic change from a frozen netlist to a resynthesized one"""

import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty: pin directions, output functions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        cell_depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"pins": {}, "functions": {}, "state": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match and depth == cell_depth + 1:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', text) and depth == cell_depth + 1:
                        cell["state"] = True
                    elif re.match(r'clock_gating_integrated_cell', text):
                        cell["state"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                        if match:
                            cell["pins"][pin] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match:
                            cell["functions"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Liberty function to a Python expression over the pins
def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1'b0\b|\b0\b", " 0 ", expression)
    expression = re.sub(r"\b1'b1\b|\b1\b", " MASK ", expression)
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", lambda m: m.group(1) if m.group(1) == "MASK" else "p['%s']" % m.group(1), expression)
    # Juxtaposed terms are an AND in Liberty
    expression = re.sub(r"(\]|\))\s+(p\[|\(|~)", r"\1 & \2", expression)
    return compile(expression.strip(), text, "eval")


# Flat gate-level Verilog: instances with their pin connections, bit by bit
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    name = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for port in names.split(","):
            port = port.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (port, bit)] = direction
            else:
                ports[port] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + name + r"|\d+'[bh][0-9a-fA-F]+|)\s*\)")
    body = text[text.index(");") + 2:]
    for match in statement.finditer(body):
        master, instance, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("wire", "input", "output", "module", "assign"):
            continue
        pin_nets = {}
        for pin, net in connection.findall(pins + " "):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pin_nets["%s[%d]" % (pin, index)] = normal(bit)
            elif net:
                pin_nets[pin] = normal(net)
        instances[normal(instance)] = (master, pin_nets)
    return ports, instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    if name in ("1'b0", "1'h0"):
        return "<0>"
    if name in ("1'b1", "1'h1"):
        return "<1>"
    return name


def base_pin(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, ports, instances, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(base_pin(pin)) if cell else None
                if direction is None:
                    raise SystemExit("logic change: no direction for %s/%s (%s)" % (instance, pin, master))
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))

    def combinational(self, instance):
        master = self.instances[instance][0]
        cell = self.library[master]
        return bool(cell["functions"]) and not cell["state"] and master in self.library and \
            all(self.library[master]["pins"].get(base_pin(p)) for p in self.instances[instance][1])

    # Random values on every state output, port and black-box pin, then every gate in order
    def simulate(self, leaf_value):
        value = {"<0>": 0, "<1>": MASK}
        for net, (instance, pin) in self.driver.items():
            if instance == "<port>" or not self.combinational(instance):
                value[net] = leaf_value(("port", pin) if instance == "<port>" else (instance, pin), net)
        for net in self.loads:
            if net not in self.driver:
                value[net] = 0
        pending = {}
        ready = []
        for instance in self.instances:
            if not self.combinational(instance):
                continue
            inputs = [net for pin, net in self.instances[instance][1].items()
                      if self.library[self.instances[instance][0]]["pins"][base_pin(pin)] != "output"]
            missing = {net for net in inputs if net not in value}
            pending[instance] = missing
            if not missing:
                ready.append(instance)
        waiting = defaultdict(list)
        for instance, missing in pending.items():
            for net in missing:
                waiting[net].append(instance)
        while ready:
            instance = ready.pop()
            master, pins = self.instances[instance]
            cell = self.library[master]
            inputs = {base_pin(pin): value[net] for pin, net in pins.items() if cell["pins"][base_pin(pin)] != "output"}
            for pin, net in pins.items():
                if cell["pins"][base_pin(pin)] == "output":
                    value[net] = eval(FUNCTIONS[master][pin], {"MASK": MASK}, {"p": inputs}) & MASK
                    for later in waiting.pop(net, []):
                        pending[later].discard(net)
                        if not pending[later]:
                            ready.append(later)
        stuck = [instance for instance, missing in pending.items() if missing]
        if stuck:
            raise SystemExit("logic change: %d gates never evaluated (a loop or an undriven net), first %s"
                             % (len(stuck), stuck[0]))
        return value

    # Every input pin of a state element, black box or output port
    def endpoints(self):
        points = {}
        for instance, (master, pins) in self.instances.items():
            if self.combinational(instance):
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                if cell["pins"][base_pin(pin)] != "output":
                    points[(instance, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


FUNCTIONS = {}

# Read a written change back, apply it to the frozen netlist and compare every endpoint on fresh words
def check_change(path, frozen, patched, library, args):
    instances = {name: (master, dict(pins)) for name, (master, pins) in frozen.instances.items()}
    counts = {"eco_add_cell": 0, "eco_reconnect": 0, "eco_remove_cell": 0}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"eco_add_cell (\S+) (\S+) \{([^}]*)\}$", line)
        if match:
            words = match.group(3).split()
            instances[match.group(1)] = (match.group(2), dict(zip(words[0::2], words[1::2])))
            counts["eco_add_cell"] += 1
            continue
        match = re.match(r"eco_reconnect \{([^}]*)\} (\S+) (\S+)$", line)
        if match and match.group(1) in instances:
            instances[match.group(1)][1][match.group(2)] = match.group(3)
            counts["eco_reconnect"] += 1
            continue
        match = re.match(r"eco_remove_cell \{([^}]*)\}$", line)
        if match and match.group(1) in instances:
            del instances[match.group(1)]
            counts["eco_remove_cell"] += 1
            continue
        raise SystemExit("logic change: FAIL line %d of %s is no step of a change: %s" % (number, path, line))
    checked = Design(frozen.ports, instances, library)
    generator = random.Random(args.seed + 1)
    words = {}

    def leaf_value(key, net):
        if key[0] == "port" and key[1] in args.hold:
            return 0
        if key not in words:
            words[key] = generator.getrandbits(WIDTH)
        return words[key]

    frozen_values = frozen.simulate(leaf_value)
    checked_values = checked.simulate(leaf_value)
    patched_values = patched.simulate(leaf_value)
    ignored = set(args.ignore_pin)
    frozen_points = frozen.endpoints()
    checked_points = checked.endpoints()
    patched_points = patched.endpoints()
    compared = [key for key in patched_points if base_pin(key[1]) not in ignored]
    wrong = [key for key in compared if checked_values[checked_points[key]] != patched_values[patched_points[key]]]
    for key in wrong[:20]:
        print("logic change: FAIL endpoint %s/%s differs from the patched synthesis" % key)
    kept = [key for key in frozen_points if key not in patched_points and base_pin(key[1]) not in ignored]
    moved = [key for key in kept if checked_values[checked_points[key]] != frozen_values[frozen_points[key]]]
    for key in moved[:20]:
        print("logic change: FAIL endpoint %s/%s, which only the layout has, changed" % key)
    if wrong or moved:
        raise SystemExit("logic change: FAIL %s: %d endpoints differ from the patched synthesis, %d of the layout's own changed"
                         % (path, len(wrong), len(moved)))
    print("logic change: %s (%d cells added, %d pins reconnected, %d cells removed) equals the patched synthesis "
          "at all %d endpoints on fresh words, and keeps the %d endpoints that only the layout has"
          % (path, counts["eco_add_cell"], counts["eco_reconnect"], counts["eco_remove_cell"], len(compared), len(kept)))



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0 in both")
    parser.add_argument("--ignore-pin", action="append", default=[], help="endpoint pin left out (clock pins)")
    parser.add_argument("--tcl", help="change to write")
    parser.add_argument("--listing", help="cells added, removed and reconnected")
    parser.add_argument("--check", help="written change to check alone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="cell for the new loads of a frozen net over it")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    for master, cell in library.items():
        FUNCTIONS[master] = {pin: compile_function(function) for pin, function in cell["functions"].items()
                             if cell["pins"].get(pin) == "output"}
    print("logic change: read %d cells from %d Liberty files" % (len(library), len(args.lib)))

    frozen = Design(*read_netlist(args.frozen), library)
    patched = Design(*read_netlist(args.patched), library)
    print("logic change: frozen netlist %d instances, patched netlist %d instances"
          % (len(frozen.instances), len(patched.instances)))
    if args.check:
        check_change(args.check, frozen, patched, library, args)
        return
    if not args.tcl or not args.listing:
        raise SystemExit("logic change: --tcl and --listing name the files to write")

    # The same random word on a leaf of either netlist, found by its instance and pin or by its net's name
    generator = random.Random(args.seed)
    words = {}

    def leaf_value(key, net):
        if key[0] == "port" and key[1] in args.hold:
            return 0
        name = key
        if name not in words:
            words[name] = generator.getrandbits(WIDTH)
        return words[name]

    frozen_values = frozen.simulate(leaf_value)
    patched_values = patched.simulate(leaf_value)
    # Endpoints of both netlists, matched by instance and pin
    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    ignored = set(args.ignore_pin)
    changed = []
    compared = 0
    unmatched = []
    for key, net in sorted(patched_points.items()):
        if base_pin(key[1]) in ignored:
            continue
        if key not in frozen_points:
            unmatched.append(key)
            continue
        compared += 1
        if frozen_values[frozen_points[key]] != patched_values[net]:
            changed.append(key)
    if unmatched:
        for key in unmatched[:20]:
            print("logic change: FAIL patched endpoint %s/%s has no frozen twin" % key)
        raise SystemExit(1)
    print("logic change: %d endpoints compared, %d differ" % (compared, len(changed)))
    for key in changed:
        print("logic change: changed endpoint %s/%s" % key)

    # Target value of every frozen endpoint: the patched one's, or its own where the patched netlist has none
    target = {}
    for key, net in frozen_points.items():
        if base_pin(key[1]) in ignored:
            continue
        target[key] = patched_values[patched_points[key]] if key in patched_points else frozen_values[net]

    # Frozen nets by their values, for reuse as the patch's inputs; constant-looking words are never matched
    def frozen_nets_by_value(excluded):
        table = {0: "<0>", MASK: "<1>"}
        for net, word in frozen_values.items():
            if word in (0, MASK) or net in excluded or net not in frozen.driver:
                continue
            table.setdefault(word, net)
        return table

    # Copy the patched cone of each changed endpoint, down to the frozen nets that already hold its values
    table = frozen_nets_by_value(set())
    added = []
    made = {}

    def build(net):
        word = patched_values[net]
        if word in table and word not in (0, MASK):
            return table[word]
        if net in made:
            return made[net]
        instance, pin = patched.driver[net]
        if instance == "<port>" or not patched.combinational(instance):
            raise SystemExit("logic change: FAIL leaf %s of the patched netlist has no frozen twin" % net)
        master, pins = patched.instances[instance]
        cell = library[master]
        name = "eco_%d" % (len(added) + 1)
        connections = {}
        for cell_pin, cell_net in sorted(pins.items()):
            if cell["pins"][base_pin(cell_pin)] == "output":
                connections[cell_pin] = "eco_net_%d" % (len(added) + 1) if cell_net == net else None
        added.append((name, master, connections, instance))
        made[net] = connections[pin]
        for cell_pin, cell_net in sorted(pins.items()):
            if cell["pins"][base_pin(cell_pin)] != "output":
                connections[cell_pin] = build(cell_net)
        return made[net]

    reconnect = []
    for key in changed:
        reconnect.append((key, build(patched_points[key]), frozen_points[key]))

    # Frozen gates whose every load is gone, swept from the endpoints back
    load_count = {net: len(loads) for net, loads in frozen.loads.items()}
    for name, master, connections, source in added:
        for cell_pin, cell_net in connections.items():
            if library[master]["pins"][base_pin(cell_pin)] != "output" and cell_net in frozen.driver:
                load_count[cell_net] = load_count.get(cell_net, 0) + 1
    for key, driven, old in reconnect:
        load_count[old] -= 1
        if driven in frozen.driver:
            load_count[driven] = load_count.get(driven, 0) + 1
    removed = []
    queue = [old for key, driven, old in reconnect]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net not in frozen.driver:
            continue
        instance, pin = frozen.driver[net]
        if instance == "<port>" or not frozen.combinational(instance) or instance in removed:
            continue
        master, pins = frozen.instances[instance]
        cell = library[master]
        outputs = [cell_net for cell_pin, cell_net in pins.items() if cell["pins"][base_pin(cell_pin)] == "output"]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.append(instance)
        for cell_pin, cell_net in pins.items():
            if cell["pins"][base_pin(cell_pin)] != "output":
                load_count[cell_net] -= 1
                queue.append(cell_net)

    # Buffer the new loads of a frozen net that would drive more pins than the library allows
    # The cones reuse frozen nets wherever their values match, which can put a register's output over its
    # fanout limit (the selector's oldest context, in a first layout). Only the new loads move behind the
    # buffers, so no frozen connection changes.
    for net in sorted(net for net, count in load_count.items() if count > args.max_fanout and net in frozen.driver):
        uses = [(index, pin) for index, (name, master, connections, source) in enumerate(added)
                for pin, cell_net in connections.items()
                if cell_net == net and library[master]["pins"][base_pin(pin)] != "output"]
        ends = [index for index, (key, driven, old) in enumerate(reconnect) if driven == net]
        moved = len(uses) + len(ends)
        if not moved:
            continue
        groups = (moved + args.max_fanout - 1) // args.max_fanout
        loads = [("cell",) + use for use in uses] + [("end", index) for index in ends]
        if load_count[net] - moved + groups > args.max_fanout:
            # A net already at its limit keeps its loads; the new ones take a copy of its driver, whose input
            # nets must each have room for one more load
            instance, pin = frozen.driver[net]
            if instance == "<port>" or not frozen.combinational(instance) or groups > 1:
                raise SystemExit("logic change: FAIL %s drives %d pins, %d of them new, over the limit of %d"
                                 % (net, load_count[net], moved, args.max_fanout))
            master, pins = frozen.instances[instance]
            cell = library[master]
            inputs = {cell_pin: cell_net for cell_pin, cell_net in pins.items()
                      if cell["pins"][base_pin(cell_pin)] != "output"}
            full = [cell_net for cell_net in inputs.values() if load_count.get(cell_net, 0) + 1 > args.max_fanout]
            if full:
                raise SystemExit("logic change: FAIL %s drives %d pins, %d of them new, over the limit of %d, "
                                 "and its driver's input %s has no room for a copy"
                                 % (net, load_count[net], moved, args.max_fanout, full[0]))
            name = "eco_%d" % (len(added) + 1)
            output = "eco_net_%d" % (len(added) + 1)
            connections = dict(inputs)
            for cell_pin in pins:
                if cell["pins"][base_pin(cell_pin)] == "output":
                    connections[cell_pin] = output if cell_pin == pin else None
            added.append((name, master, connections, "copy of " + instance))
            for cell_net in inputs.values():
                load_count[cell_net] = load_count.get(cell_net, 0) + 1
            for load in loads:
                if load[0] == "cell":
                    added[load[1]][2][load[2]] = output
                else:
                    key, driven, old = reconnect[load[1]]
                    reconnect[load[1]] = (key, output, old)
            print("logic change: %s drives %d pins; its %d new loads take a copy of its driver %s"
                  % (net, load_count[net], moved, instance))
            load_count[net] -= moved
            continue
        for group in range(groups):
            name = "eco_%d" % (len(added) + 1)
            output = "eco_net_%d" % (len(added) + 1)
            added.append((name, args.buffer, {"A": net, "X": output}, "fanout of " + net))
            for load in loads[group::groups]:
                if load[0] == "cell":
                    added[load[1]][2][load[2]] = output
                else:
                    key, driven, old = reconnect[load[1]]
                    reconnect[load[1]] = (key, output, old)
        print("logic change: %s drives %d pins; its %d new loads move behind %d buffers"
              % (net, load_count[net], moved, groups))
        load_count[net] += groups - moved

    print("logic change: %d cells to add, %d frozen cells to remove, %d endpoints to reconnect"
          % (len(added), len(removed), len(reconnect)))

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/logic_change.py from %s and %s\n" % (args.frozen, args.patched))
        for name, master, connections, source in added:
            pins = " ".join("%s %s" % (pin, net) for pin, net in sorted(connections.items()))
            out.write("eco_add_cell %s %s {%s}\n" % (name, master, pins))
        for (instance, pin), net, old in reconnect:
            if instance == "port":
                raise SystemExit("logic change: FAIL an output port's net must be rerouted, which the ECO does not do")
            out.write("eco_reconnect {%s} %s %s\n" % (instance, pin, net))
        for instance in removed:
            out.write("eco_remove_cell {%s}\n" % instance)
    with open(args.listing, "w") as out:
        out.write("action\tcell\tmaster\tnote\n")
        for name, master, connections, source in added:
            out.write("added\t%s\t%s\tfrom %s\n" % (name, master, source))
        for instance in removed:
            out.write("removed\t%s\t%s\t\n" % (instance, frozen.instances[instance][0]))
        for (instance, pin), net, old in reconnect:
            out.write("reconnected\t%s/%s\t\tfrom %s to %s\n" % (instance, pin, old, net))
    print("logic change: wrote %s and %s" % (args.tcl, args.listing))
    check_change(args.tcl, frozen, patched, library, args)


if __name__ == "__main__":
    main()
