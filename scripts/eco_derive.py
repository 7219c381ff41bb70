#!/usr/bin/env python3
"""Derive a functional ECO of one module from its old and new synthesized netlists.

Both netlists come from the same synthesis script, so registers keep their names while gates and
nets do not. Every net of both is simulated on the same patterns, with registers and inputs matched
by name. A register whose next state, or an output whose value, differs is a target. Each round
picks the net of the old netlist whose replacement mends the most targets at the lowest cost, and
replaces it with a net of either netlist that fits the values it must take. The cells that the new
net needs come from the new netlist, the gates that lose every load are removed, and the netlist is
simulated again until no target differs. The plan names old cells and nets by their names in the
old netlist.
"""

import argparse
import collections
import gzip
import json
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}


# LIBERTY FUNCTIONS
def read_liberty(paths):
    functions = {}
    inputs = {}
    flops = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    inputs.setdefault(cell, [])
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    flops.add(cell)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    functions[(cell, pin)] = match.group(1)
    return functions, inputs, flops


# Liberty's precedence: ! binds tightest, then ^, then * (or a space), then +.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|1|0", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*",) or (peek() is not None and peek() not in ("+", ")", "^", "*")):
            if peek() == "*":
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() == "+":
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def compile_function(tree):
    """A Python function of (pin values, full mask) for a parsed Liberty function."""
    def text(node):
        kind = node[0]
        if kind == "var":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "f" if node[1] else "0"
        if kind == "not":
            return f"(f & ~{text(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(node[1])} {operator} {text(node[2])})"
    return eval(f"lambda v, f: {text(tree)}")


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~evaluate(tree[1], values, full)
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST
def bit_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


class Netlist:
    def __init__(self, path, module, library):
        functions, pins, flops = library
        text = open(path).read()
        match = re.search(r"module\s+\\?" + re.escape(module) + r"(\S*)\s*\((.*?)\);(.*?)\nendmodule", text, re.S)
        if not match:
            raise SystemExit(f"eco_derive: no module {module} in {path}")
        body = match.group(3)
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = bit_name(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.cells = {}
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
            self.aliases[bit_name(left)] = bit_name(right)
        for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "assign", "reg"):
                continue
            pins_of = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                pins_of[pin] = self.resolve(bit_name(net))
            name = bit_name(name)
            self.cells[name] = {"master": master, "pins": pins_of, "flop": master in flops}
        self.functions = functions
        self.lib_inputs = pins
        self.index()

        # Outputs of submodules (synchronizers) count as inputs, by their net names.
        used = {net for cell in self.cells.values() for net in cell["pins"].values()}
        known = set(self.driver) | set(self.inputs) | {"1'h0", "1'h1"}
        self.inputs.extend(sorted(net for net in used if net not in known))

    def drop_buffers(self, present):
        """Takes out the buffers that the flow removed, so that each net is named by a cell that exists."""
        for name in sorted(self.cells):
            if name in present:
                continue
            cell = self.cells[name]
            if not cell["master"].startswith("BUF"):
                raise SystemExit(f"eco_derive: {name} ({cell['master']}) is not in the start database")
            source = cell["pins"]["A"]
            output = cell["pins"]["Y"]
            del self.cells[name]
            for other in self.cells.values():
                for pin, net in other["pins"].items():
                    if net == output:
                        other["pins"][pin] = source
            if output in self.outputs:
                self.aliases[output] = source
        self.index()

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def output_pin(self, name):
        cell = self.cells[name]
        outputs = [pin for pin in cell["pins"] if pin in OUTPUT_PINS]
        if len(outputs) != 1:
            raise SystemExit(f"eco_derive: cell {name} ({cell['master']}) has outputs {outputs}")
        return outputs[0]

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            out = self.output_pin(name)
            for pin, net in cell["pins"].items():
                if pin == out:
                    if net in self.driver:
                        raise SystemExit(f"eco_derive: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif not (cell["flop"] and pin != "D"):
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_name(name): name for name, cell in self.cells.items() if cell["flop"]}

    def order(self):
        """Combinational cells in topological order."""
        done = set(self.inputs) | {"1'h0", "1'h1"}
        for name, cell in self.cells.items():
            if cell["flop"]:
                done.add(cell["pins"][self.output_pin(name)])
        pending = [name for name, cell in self.cells.items() if not cell["flop"]]
        order = []
        waiting = {}
        count = {}
        ready = []
        for name in pending:
            cell = self.cells[name]
            out = self.output_pin(name)
            need = [net for pin, net in cell["pins"].items() if pin != out and net not in done]
            count[name] = len(need)
            for net in need:
                waiting.setdefault(net, []).append(name)
            if not need:
                ready.append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            net = self.cells[name]["pins"][self.output_pin(name)]
            for other in waiting.get(net, []):
                count[other] -= 1
                if count[other] == 0:
                    ready.append(other)
        if len(order) != len(pending):
            stuck = sorted(set(pending) - set(order))[:5]
            details = [(name, self.cells[name]["pins"]) for name in stuck]
            raise SystemExit(f"eco_derive: {len(pending) - len(order)} cells in a loop or undriven: {details}")
        return order

    def evaluate_cell(self, name, values, full):
        cell = self.cells[name]
        out = self.output_pin(name)
        function = self.trees[cell["master"]]
        pin_values = {pin: values[net] for pin, net in cell["pins"].items() if pin != out}
        return function(pin_values, full)

    def prepare(self):
        self.trees = {}
        for name, cell in self.cells.items():
            if cell["flop"]:
                continue
            master = cell["master"]
            if master not in self.trees:
                out = self.output_pin(name)
                if (master, out) not in self.functions:
                    raise SystemExit(f"eco_derive: no Liberty function for {master}/{out}")
                self.trees[master] = compile_function(parse_function(self.functions[(master, out)]))

    def simulate(self, leaves, full):
        """Every net's value; leaves holds inputs and registers by name."""
        self.prepare()
        values = {"1'h0": 0, "1'h1": full}
        for net in self.inputs:
            values[net] = leaves[net]
        for register, name in self.registers.items():
            cell = self.cells[name]
            out = self.output_pin(name)
            value = leaves[register]
            values[cell["pins"][out]] = (full & ~value) if out == "QN" else value
        for name in self.order():
            values[self.cells[name]["pins"][self.output_pin(name)]] = self.evaluate_cell(name, values, full)
        return values


# PATTERNS
def make_leaves(names, width, seed, biases):
    generator = random.Random(seed)
    leaves = {name: generator.getrandbits(width) for name in names}

    # Runs of ones from the low end of every 32-bit word of the wider register vectors, the same length
    # in every word of a pattern, so that whichever word an access selects sees carries through its
    # low bits and, at full length, saturation. Uniform patterns would almost never reach them.
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            groups.setdefault(match.group(1), {})[int(match.group(2))] = name
    wide = {group: bits for group, bits in groups.items() if len(bits) >= 32}
    ones = {group: {index: 0 for index in bits} for group, bits in wide.items()}
    for pattern in range(width):
        if generator.random() >= 0.5:
            continue
        length = generator.randint(1, 32)
        for group, bits in wide.items():
            for index in bits:
                if index % 32 < length:
                    ones[group][index] |= 1 << pattern
    for group, bits in wide.items():
        for index, name in bits.items():
            leaves[name] |= ones[group][index]

    for prefix, choices in biases.items():
        bits = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)), name) for name in names
                      if re.fullmatch(re.escape(prefix) + r"\[\d+\]", name))
        if not bits:
            raise SystemExit(f"eco_derive: no leaf {prefix}[*] to bias")
        values = [0] * len(bits)
        for pattern in range(width):
            value = generator.choice(choices) if generator.random() < 0.9 else generator.getrandbits(len(bits))
            for position, (index, name) in enumerate(bits):
                if (value >> index) & 1:
                    values[position] |= 1 << pattern
        for position, (index, name) in enumerate(bits):
            leaves[name] = values[position]
    return leaves


def parse_bias(text):
    prefix, ranges = text.split("=", 1)
    choices = []
    for part in ranges.split(","):
        low, _, high = part.partition("-")
        low = int(low, 0)
        high = int(high, 0) if high else low
        choices.extend(range(low, high + 1))
    return prefix, choices


# DERIVATION
class Derivation:
    def __init__(self, old, new, leaves, full):
        self.old = old
        self.new = new
        self.leaves = leaves
        self.full = full
        self.new_values = new.simulate(leaves, full)
        self.added = []          # cells copied from the new netlist, by their new names
        self.rewired = []        # (old cell, pin, old net, new net)
        self.removed = []
        self.redriven = []
        self.exact_copies = {}
        self.serial = 0
        self.patch_nets = {}     # new-netlist net -> its net in the patched old netlist

    def targets(self):
        """Target name -> (net in the old netlist, value wanted); registers' D and outputs."""
        found = {}
        for register, name in self.new.registers.items():
            want = self.new_values[self.new.cells[name]["pins"]["D"]]
            if register in self.old.registers:
                net = self.old.cells[self.old.registers[register]]["pins"]["D"]
            else:
                net = None
            found["reg:" + register] = (net, want)
        for output in self.new.outputs:
            found["out:" + output] = (self.old.resolve(output), self.new_values[self.new.resolve(output)])
        return found

    def differing(self):
        values = self.old.simulate(self.leaves, self.full)
        self.old_values = values
        wrong = {}
        for target, (net, want) in self.targets().items():
            if net is None or values.get(net) != want:
                wrong[target] = (net, want)
        return wrong

    def fanout_cone(self, net, start=None):
        """Combinational cells reached from net, or from the given cells on it, in order, and the nets
        they reach."""
        order_position = self.positions
        cells = set()
        stack = [net]
        seen = {net}
        if start is not None:
            stack = []
            for name in start:
                cells.add(name)
                out_net = self.old.cells[name]["pins"][self.old.output_pin(name)]
                if out_net not in seen:
                    seen.add(out_net)
                    stack.append(out_net)
        while stack:
            current = stack.pop()
            for name, pin in self.old.loads.get(current, []):
                cell = self.old.cells[name]
                if cell["flop"]:
                    continue
                if name not in cells:
                    cells.add(name)
                    out_net = cell["pins"][self.old.output_pin(name)]
                    if out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
        return sorted(cells, key=lambda name: order_position[name]), seen

    def target_nets(self):
        nets = {}
        for target, (net, want) in self.targets().items():
            if net is not None:
                nets.setdefault(net, []).append((target, want))
        return nets

    def care(self, net, target_nets, limit, loads=None):
        """The values that net must take for every target it reaches to be right, or None. With loads,
        only those combinational cells on net see the new value."""
        start = None if loads is None else {name for name, pin in loads}
        cone, reached_nets = self.fanout_cone(net, start)
        if len(cone) > limit:
            return None
        if loads is not None:
            reached_nets = reached_nets - {net}
        reached = [(target, want, tnet) for tnet in reached_nets if tnet in target_nets
                   for target, want in target_nets[tnet]]
        if not reached:
            return None
        load_set = set(loads) if loads is not None else None
        results = []
        for forced in (0, self.full):
            values = collections.ChainMap({} if loads is not None else {net: forced}, self.old_values)
            for name in cone:
                cell = self.old.cells[name]
                out = self.old.output_pin(name)
                if load_set is not None and name in start:
                    pin_values = {pin: (forced if (name, pin) in load_set else values[source])
                                  for pin, source in cell["pins"].items() if pin != out}
                    values[cell["pins"][out]] = self.old.trees[cell["master"]](pin_values, self.full)
                else:
                    values[cell["pins"][out]] = self.old.evaluate_cell(name, values, self.full)
            results.append(values)
        good0 = self.full
        good1 = self.full
        for target, want, tnet in reached:
            good0 &= self.full & ~(results[0][tnet] ^ want)
            good1 &= self.full & ~(results[1][tnet] ^ want)
        if (good0 | good1) != self.full:
            return None
        return {"must1": good1 & ~good0, "must0": good0 & ~good1, "targets": [t for t, _, _ in reached],
                "cone": set(cone), "cone_nets": reached_nets, "loads": loads}

    def build_cost(self, new_net, forbidden, memo):
        """Cells needed to build new_net into the old netlist, or None if it needs a forbidden net."""
        if new_net in memo:
            return memo[new_net]
        value = self.new_values[new_net]
        if new_net in self.patch_nets and not self.depends_on(self.patch_nets[new_net], forbidden):
            memo[new_net] = 0
            return 0
        for old_net in self.old_by_value.get(value, []):
            if old_net not in forbidden:
                memo[new_net] = 0
                return 0
        driver = self.new.driver.get(new_net)
        if driver is None:
            memo[new_net] = None
            return None
        name, out = driver
        cell = self.new.cells[name]
        if cell["flop"]:
            memo[new_net] = 1
            return 1
        total = 0 if cell["master"].startswith("BUF") else 1
        memo[new_net] = None
        for pin, net in cell["pins"].items():
            if pin == out:
                continue
            cost = self.build_cost(net, forbidden, memo)
            if cost is None:
                return None
            total += cost
        memo[new_net] = total
        return total

    def depends_on(self, net, forbidden):
        """Whether net's combinational fan-in in the patched netlist holds a forbidden net."""
        if not forbidden:
            return False
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in forbidden:
                return True
            if current in seen:
                continue
            seen.add(current)
            driver = self.old.driver.get(current)
            if driver is None or self.old.cells[driver[0]]["flop"]:
                continue
            for pin, source in self.old.cells[driver[0]]["pins"].items():
                if pin != driver[1]:
                    stack.append(source)
        return False

    def build_exact(self, new_net, copies):
        """new_net copied cell by cell from the new netlist down to registers and inputs, with no net
        taken over on its simulated values alone."""
        if new_net in copies:
            return copies[new_net]
        if new_net in self.new.inputs or new_net in ("1'h0", "1'h1"):
            return self.old.resolve(new_net) if new_net in self.old.inputs else new_net
        name, out = self.new.driver[new_net]
        cell = self.new.cells[name]
        if cell["flop"]:
            register = register_name(name)
            if register in self.old.registers:
                old_name = self.old.registers[register]
                return self.old.cells[old_name]["pins"][self.old.output_pin(old_name)]
            return self.build(new_net, set())
        if cell["master"].startswith("BUF"):
            return self.build_exact(cell["pins"]["A"], copies)
        self.serial += 1
        copy = f"eco1_{self.serial}"
        net_name = f"eco1_net_{self.serial}"
        copies[new_net] = net_name
        pins = {out: net_name}
        for pin, net in cell["pins"].items():
            if pin != out:
                pins[pin] = self.build_exact(net, copies)
        self.old.cells[copy] = {"master": cell["master"], "pins": pins, "flop": False, "source": name}
        self.added.append(copy)
        self.old.index()
        return net_name

    def make_exact(self, target):
        """A register's next state or an output rebuilt exactly, for targets that the simulated
        patterns keep getting wrong."""
        kind, name = target.split(":", 1)
        if kind != "reg":
            raise SystemExit(f"eco_derive: {target} fails its proof and is no register")
        new_cell = self.new.cells[self.new.registers[name]]
        old_name = self.old.registers[name]
        built = self.build_exact(new_cell["pins"]["D"], self.exact_copies)
        self.replace(self.old.cells[old_name]["pins"]["D"], built, [(old_name, "D")])
        self.sweep(keep=set(self.added))
        print(f"  {target} rebuilt exactly", flush=True)

    def build(self, new_net, forbidden):
        """The old-netlist net that carries new_net, copying cells from the new netlist as needed."""
        if new_net in self.patch_nets and not self.depends_on(self.patch_nets[new_net], forbidden):
            return self.patch_nets[new_net]
        value = self.new_values[new_net]
        for old_net in self.old_by_value.get(value, []):
            if old_net not in forbidden and not self.depends_on(old_net, forbidden):
                return old_net
        name, out = self.new.driver[new_net]
        cell = self.new.cells[name]
        if cell["master"].startswith("BUF"):
            return self.build(cell["pins"]["A"], forbidden)
        self.serial += 1
        # A register keeps its name, so that equivalence matches it.
        copy = name if cell["flop"] else f"eco1_{self.serial}"
        net_name = f"eco1_net_{self.serial}"
        self.patch_nets[new_net] = net_name
        pins = {}
        for pin, net in cell["pins"].items():
            if pin == out:
                pins[pin] = net_name
            elif cell["flop"] and pin != "D":
                pins[pin] = self.old.resolve(net) if net in self.old.inputs else net
            else:
                pins[pin] = None
        self.old.cells[copy] = {"master": cell["master"], "pins": pins, "flop": cell["flop"],
                                "source": name}
        self.added.append(copy)
        for pin, net in cell["pins"].items():
            if pin == out or (cell["flop"] and pin != "D"):
                continue
            pins[pin] = self.build(net, set() if cell["flop"] else forbidden)
        self.old_by_value.setdefault(value, []).append(net_name)
        self.old.index()
        return net_name

    def candidate_cares(self, nets, target_nets, wrong_nets, limit):
        """Each net whole, and where only some of its loads lead to differing targets, those loads."""
        for net in nets:
            if net in ("1'h0", "1'h1"):
                continue
            care = self.care(net, target_nets, limit)
            if care is not None:
                yield net, care
            loads = [(name, pin) for name, pin in self.old.loads.get(net, []) if not self.old.cells[name]["flop"]]
            if len(loads) < 2 or len(loads) > 200:
                continue
            subset = []
            for name, pin in loads:
                cone, reached = self.fanout_cone(net, {name})
                if len(cone) > limit:
                    subset = []
                    break
                hits = reached & set(target_nets)
                if hits and hits <= wrong_nets:
                    subset.append((name, pin))
            if subset and len(subset) < len(self.old.loads.get(net, [])):
                care = self.care(net, target_nets, limit, subset)
                if care is not None:
                    yield net, care

    def redrive(self, old_net, new_net_in_old):
        """The new logic's last cell drives the old net itself, whose wires to its loads then stay,
        and the old driver is left without loads."""
        old_cell, old_pin = self.old.driver[old_net]
        new_cell, new_pin = self.old.driver[new_net_in_old]
        self.serial += 1
        self.old.cells[old_cell]["pins"][old_pin] = f"eco1_dead_{self.serial}"
        self.old.cells[new_cell]["pins"][new_pin] = old_net
        for key, value in self.patch_nets.items():
            if value == new_net_in_old:
                self.patch_nets[key] = old_net
        for nets in self.old_by_value.values():
            if new_net_in_old in nets:
                nets[nets.index(new_net_in_old)] = old_net
        self.redriven.append(old_net)
        self.old.index()

    def replace(self, old_net, new_net_in_old, loads=None):
        chosen = self.old.loads.get(old_net, []) if loads is None else loads
        for name, pin in list(chosen):
            self.old.cells[name]["pins"][pin] = new_net_in_old
            self.rewired.append((name, pin, old_net, new_net_in_old))
        self.old.index()

    def sweep(self, keep):
        """Removes cells of the old netlist whose outputs reach nothing."""
        outputs = {self.old.resolve(output) for output in self.old.outputs}
        changed = True
        while changed:
            changed = False
            for name in list(self.old.cells):
                cell = self.old.cells[name]
                if cell["flop"] or name in keep:
                    continue
                net = cell["pins"][self.old.output_pin(name)]
                if net in outputs or self.old.loads.get(net):
                    continue
                del self.old.cells[name]
                if name in self.added:
                    self.added.remove(name)
                else:
                    self.removed.append(name)
                changed = True
            self.old.index()

    def run(self, limit, rounds):
        for round_number in range(1, rounds + 1):
            wrong = self.differing()
            print(f"round {round_number}: {len(wrong)} targets differ", flush=True)
            if 0 < len(wrong) <= 100:
                print("  " + " ".join(sorted(wrong)), flush=True)
            if not wrong:
                return True
            self.positions = {name: i for i, name in enumerate(self.old.order())}
            self.old_by_value = {}
            for net, value in self.old_values.items():
                self.old_by_value.setdefault(value, []).append(net)
            new_by_value = {}
            for net, value in self.new_values.items():
                new_by_value.setdefault(value, []).append(net)

            # A register that only the new netlist has comes in whole, its input as a target.
            missing = [t for t, (net, _) in wrong.items() if net is None]
            if missing:
                for target in missing:
                    register = target[4:]
                    name = self.new.registers[register]
                    self.build(self.new.cells[name]["pins"][self.new.output_pin(name)], set())
                    print(f"  new register {register}", flush=True)
                continue

            # Candidate nets: those in the fan-in of a differing target.
            target_nets = self.target_nets()
            candidates = set()
            stack = [net for net, _ in wrong.values()]
            while stack:
                net = stack.pop()
                if net in candidates:
                    continue
                candidates.add(net)
                driver = self.old.driver.get(net)
                if driver and not self.old.cells[driver[0]]["flop"]:
                    for pin, source in self.old.cells[driver[0]]["pins"].items():
                        if pin != driver[1]:
                            stack.append(source)
            # Every candidate is judged on this round's values. Those whose fan-out cones and targets
            # do not overlap are taken together, best first.
            wrong_nets = {net for net, _ in wrong.values()}
            found = []
            for net, care in self.candidate_cares(sorted(candidates), target_nets, wrong_nets, limit):
                mended = len([t for t in care["targets"] if t in wrong])
                if mended == 0:
                    continue
                forbidden = care["cone_nets"]
                memo = {}
                options = []
                for value_net, value in self.new_values.items():
                    if value & care["must0"] or (self.full & ~value) & care["must1"]:
                        continue
                    cost = self.build_cost(value_net, forbidden, memo)
                    if cost is not None:
                        options.append((cost, value_net))
                if not options:
                    continue
                cost, choice = min(options)
                found.append(((cost / mended, -mended, net), mended, cost, net, choice, care))
            if not found:
                print("eco_derive: no net mends the remaining targets", file=sys.stderr)
                return False
            found.sort(key=lambda item: item[0])
            taken_cells = set()
            taken_nets = set()
            taken_targets = set()
            chosen = []
            # Only replacements that mend at least half as many targets as the best are taken in one
            # round, so that the nets they build can serve the smaller ones of the next round.
            threshold = max(1, max(item[1] for item in found) // 2)
            for key, mended, cost, net, choice, care in found:
                if mended < threshold:
                    continue
                if care["cone"] & taken_cells or care["cone_nets"] & taken_nets or \
                        set(care["targets"]) & taken_targets:
                    continue
                taken_cells |= care["cone"]
                taken_nets |= care["cone_nets"]
                taken_targets |= set(care["targets"])
                chosen.append((net, choice, care, mended, cost))
            for net, choice, care, mended, cost in chosen:
                where = "" if care["loads"] is None else f" at {len(care['loads'])} loads"
                print(f"  replace {net}{where} by {choice}: {mended} targets, {cost} cells", flush=True)
                existing = set(self.patch_nets.values())
                built = self.build(choice, care["cone_nets"])
                driver = self.old.driver.get(net)
                if care["loads"] is None and built not in existing and built.startswith("eco1_net_") and \
                        driver is not None and not self.old.cells[driver[0]]["flop"]:
                    self.redrive(net, built)
                else:
                    self.replace(net, built, care["loads"])
            self.sweep(keep=set(self.added))
        return not self.differing()


def verilog_name(net):
    return "\\" + net + " "


def write_cut(netlist, module, registers, path):
    """The module's logic with every register cut: its output an input q_NAME, its D an output
    d_NAME. Registers that the netlist lacks read 0."""
    lines = [f"module {module} ("]
    ports = []
    body = []
    for net in netlist.inputs:
        ports.append(f"  input {verilog_name(net)}")
    for register in registers:
        ports.append(f"  input {verilog_name('q_' + register)}")
        ports.append(f"  output {verilog_name('d_' + register)}")
    for output in netlist.outputs:
        ports.append(f"  output {verilog_name('o_' + output)}")
    lines.append(",\n".join(ports))
    lines.append(");")
    nets = set()
    for cell in netlist.cells.values():
        nets.update(net for net in cell["pins"].values() if net not in ("1'h0", "1'h1"))
    for net in sorted(nets - set(netlist.inputs)):
        body.append(f"  wire {verilog_name(net)};")
    for register in registers:
        name = netlist.registers.get(register)
        if name is None:
            body.append(f"  assign {verilog_name('d_' + register)} = 1'b0;")
            continue
        cell = netlist.cells[name]
        out = netlist.output_pin(name)
        q = verilog_name("q_" + register)
        body.append(f"  assign {verilog_name(cell['pins'][out])} = {'~' if out == 'QN' else ''}{q};")
        body.append(f"  assign {verilog_name('d_' + register)} = {verilog_name(cell['pins']['D'])};")
    for output in netlist.outputs:
        body.append(f"  assign {verilog_name('o_' + output)} = {verilog_name(netlist.resolve(output))};")
    for index, (name, cell) in enumerate(sorted(netlist.cells.items())):
        if cell["flop"]:
            continue
        pins = ", ".join(f".{pin}({verilog_name(net) if net not in ('1' + chr(39) + 'h0', '1' + chr(39) + 'h1') else net})"
                         for pin, net in sorted(cell["pins"].items()))
        body.append(f"  {cell['master']} cell_{index} ({pins});")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def drop_outputs(path, names):
    """Takes the given names off a BLIF model's output list."""
    text = open(path).read().replace("\\\n", " ")
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(".outputs"):
            kept = [name for name in line.split()[1:] if name not in names]
            lines[index] = " ".join([".outputs"] + kept)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def prove(old, new, liberty, folder, timeout):
    """Proves with ABC's equivalence checker that every register's next state and every output of
    the patched old netlist equals the new netlist's, for any inputs and register values. Each failing
    target comes back with its counterexample; it is then taken off the list and the check repeated,
    so that one call finds every failing target."""
    import os
    import subprocess
    registers = sorted(set(old.registers) | set(new.registers))
    inputs = sorted(set(old.inputs) | set(new.inputs))
    os.makedirs(folder, exist_ok=True)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in dict.fromkeys(liberty))
    for side, netlist in (("patched", old), ("wanted", new)):
        write_cut(netlist, side, registers, f"{folder}/{side}.v")
        result = subprocess.run(["yosys", "-q", "-l", f"{folder}/{side}_blif.log", "-p",
                                 f"{reads} read_verilog {folder}/{side}.v; hierarchy -top {side}; flatten; techmap; "
                                 f"opt_clean; write_blif {folder}/{side}.blif"], capture_output=True, text=True)
        if result.returncode != 0:
            return False, [f"yosys could not write {side}.blif: {result.stderr.strip()[-300:]}"], []
    failing = []
    points = []
    with open(f"{folder}/cec.log", "w") as log:
        for attempt in range(2000):
            result = subprocess.run(["yosys-abc", "-c", f"cec -T {timeout} {folder}/patched.blif {folder}/wanted.blif"],
                                    capture_output=True, text=True)
            text = result.stdout
            log.write(text)
            if "Networks are equivalent" in text:
                break
            match = re.search(r"Verification failed for at least \d+ outputs?:\s+(\S+)", text)
            pattern = re.search(r"Input pattern:\s*(.*)", text)
            if "NOT EQUIVALENT" not in text or not match or not pattern:
                return False, failing + ["ABC ended without a verdict: " + (text + result.stderr).strip()[-300:]], []
            output = match.group(1)
            values = dict((name, int(value)) for name, value in re.findall(r"(\S+)=([01])", pattern.group(1)))
            leaves = {net: values.get(net, 0) for net in inputs}
            leaves.update({register: values.get("q_" + register, 0) for register in registers})
            kind = "reg:" + output[2:] if output.startswith("d_") else "out:" + output[2:]
            failing.append(kind)
            points.append(leaves)
            for side in ("patched", "wanted"):
                drop_outputs(f"{folder}/{side}.blif", {output})
        else:
            return False, failing + ["over 2000 failing targets"], []
    return not failing, failing, points


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(plan, path):
    with open(path, "w") as file:
        file.write("# Written by scripts/eco_derive.py\n")
        file.write("set eco_added {\n")
        for cell in plan["added"]:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()))
            file.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {int(cell['flop'])} {{{pins}}}}}\n")
        file.write("}\nset eco_rewired {\n")
        for item in plan["rewired"]:
            file.write(f"  {{{tcl_word(item['cell'])} {item['pin']} {tcl_word(item['to'])}}}\n")
        file.write("}\nset eco_removed {\n")
        for name in plan["removed"]:
            file.write(f"  {tcl_word(name)}\n")
        file.write("}\nset eco_drivers {\n")
        for net, (cell, pin) in sorted(plan["old_drivers"].items()):
            if cell == "input":
                file.write(f"  {tcl_word(net)} {{load {tcl_word(pin[0])} {pin[1]}}}\n")
            else:
                file.write(f"  {tcl_word(net)} {{driver {tcl_word(cell)} {pin}}}\n")
        file.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bias", action="append", default=[])
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seeds", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--cone-limit", type=int, default=6000)
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--present", help="instance names of the start database, one a line")
    parser.add_argument("--prefix", default="", help="the module's instance path in the start database")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", help="the plan as Tcl lists")
    parser.add_argument("--proof", help="a folder for the equivalence proof of the patched netlist")
    parser.add_argument("--proof-timeout", type=int, default=1800)
    parser.add_argument("--proof-attempts", type=int, default=40)
    parser.add_argument("--neighbours", type=int, default=63)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old, args.module, library)
    if args.present:
        present = set()
        for line in open(args.present):
            line = line.strip()
            if line.startswith(args.prefix):
                present.add(line[len(args.prefix):].replace("\\", ""))
        old.drop_buffers(present)
    new = Netlist(args.new, args.module, library)
    old_cells = {name: dict(cell, pins=dict(cell["pins"])) for name, cell in old.cells.items()}
    biases = dict(parse_bias(text) for text in args.bias)
    full = (1 << args.width) - 1
    names = set(new.inputs) | set(new.registers) | set(old.registers)
    leaves = make_leaves(sorted(names), args.width, args.seed, biases)
    print(f"old {len(old.cells)} cells, new {len(new.cells)} cells, {args.width} patterns")

    # Each counterexample of the proof joins the patterns, and the rounds go on from the patched
    # netlist, until the proof holds.
    derivation = Derivation(old, new, leaves, full)
    width = args.width
    proved = False
    failed_before = {}
    for attempt in range(1, args.proof_attempts + 1):
        ok = derivation.run(args.cone_limit, args.rounds)
        if not ok or not args.proof:
            break
        proved, failing, points = prove(old, new, args.liberty, args.proof, args.proof_timeout)
        print(f"proof {attempt}: {'every register and output equal' if proved else 'FAILED ' + ' '.join(failing[:20])}",
              flush=True)
        if proved or not points:
            break
        for target in failing:
            failed_before[target] = failed_before.get(target, 0) + 1
            if failed_before[target] >= 3:
                derivation.make_exact(target)
        # Each counterexample comes with copies in which a few inputs and registers differ, so that the
        # rounds see the neighbourhood of the failing case and not one point of it.
        generator = random.Random(width)
        for point in points:
            for copy in range(args.neighbours + 1):
                for name in leaves:
                    bit = point.get(name, 0) & 1
                    if copy and generator.random() < 0.03:
                        bit ^= 1
                    leaves[name] |= bit << width
                width += 1
        full = (1 << width) - 1
        derivation.full = full
        derivation.new_values = new.simulate(leaves, full)
    ok = ok and (proved or not args.proof) and not derivation.differing()
    derivation.full = (1 << args.width) - 1
    for seed in args.check_seeds:
        check = make_leaves(sorted(names), args.width, seed, biases)
        derivation.leaves = check
        derivation.new_values = new.simulate(check, derivation.full)
        wrong = derivation.differing()
        print(f"check with seed {seed}: {len(wrong)} targets differ {sorted(wrong)[:10]}")
        ok = ok and not wrong

    # PLAN
    plan = {"module": args.module, "added": [], "rewired": [], "removed": sorted(derivation.removed)}
    for name in derivation.added:
        cell = old.cells[name]
        plan["added"].append({"name": name, "master": cell["master"], "flop": cell["flop"],
                              "source": cell["source"], "pins": cell["pins"]})
    final_pins = {}
    for name, pin, was, now in derivation.rewired:
        if name in old_cells:
            final_pins[(name, pin)] = (old_cells[name]["pins"][pin], old.cells[name]["pins"][pin]) \
                if name in old.cells else None
    for (name, pin), change in sorted(final_pins.items()):
        if change is not None and change[0] != change[1]:
            plan["rewired"].append({"cell": name, "pin": pin, "from": change[0], "to": change[1]})
    old_drivers = {}
    for name, cell in old_cells.items():
        outputs = [pin for pin in cell["pins"] if pin in OUTPUT_PINS]
        old_drivers[cell["pins"][outputs[0]]] = [name, outputs[0]]
    plan["old_drivers"] = {}
    referenced = {net for cell in plan["added"] for net in cell["pins"].values()} | \
                 {item["to"] for item in plan["rewired"]}
    for net in sorted(referenced):
        if net.startswith("eco1_net_") or net in ("1'h0", "1'h1"):
            continue
        if net in old_drivers:
            plan["old_drivers"][net] = old_drivers[net]
        elif net in old.inputs:
            loads = [[name, pin] for name, cell in old_cells.items() for pin, n in cell["pins"].items() if n == net]
            plan["old_drivers"][net] = ["input", loads[0] if loads else None]
        else:
            raise SystemExit(f"eco_derive: no driver for net {net}")
    # The nets that the plan's edits touch, by the old netlist's names: those of the added cells (a
    # constant input counts once for each tie cell that it takes), both nets of each rewired pin, and
    # those of the removed cells. The sign-off bound on rerouted nets follows from this count.
    touched = {net for cell in plan["added"] for net in cell["pins"].values() if net not in ("1'h0", "1'h1")}
    ties = sum(1 for cell in plan["added"] for net in cell["pins"].values() if net in ("1'h0", "1'h1"))
    touched |= {item["from"] for item in plan["rewired"]} | {item["to"] for item in plan["rewired"]}
    for name in plan["removed"]:
        if name not in old_cells:
            raise SystemExit(f"eco_derive: the removed cell {name} is not in the old netlist")
        touched |= set(old_cells[name]["pins"].values())
    plan["summary"] = {"cells_added": len(plan["added"]), "cells_removed": len(plan["removed"]),
                       "pins_rewired": len(plan["rewired"]), "nets_touched": len(touched) + ties,
                       "verified": ok}
    with open(args.plan, "w") as file:
        json.dump(plan, file, indent=1)
    if args.tcl:
        write_tcl(plan, args.tcl)
    print(json.dumps(plan["summary"]))
    if not ok:
        print("eco_derive: the patched netlist still differs", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
