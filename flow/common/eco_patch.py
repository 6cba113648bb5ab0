#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch between a routed base and new RTL
# ==============================================================================

"""Finds what a functional change alters and writes the logic to build.

Both netlists are simulated from the same random register, port and macro
values. Registers are paired by name, so a register whose next state differs
is a changed register. Each changed register's fan-in cone is taken from the
new netlist back to nets whose signature some base net also carries, and the
cone is written as a small RTL module whose inputs are those base nets.

usage: eco_patch.py BASE.v NEW.v LIBERTY OUT_DIR [LATE_NETS]
       eco_patch.py --plan MAPPED.v OUT_DIR   (the cone mapped onto spare kinds,
                                               written as a Tcl plan for binding)
"""

import json

import numpy
import os
import random
import re
import sys
from collections import defaultdict

HELD_LOW = ("scan_en", "test_mode")


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": [], "sequential": False})
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            elif match.group(1) == "output":
                cell["outputs"].setdefault(pin, None)
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin:
            cell["outputs"][pin] = match.group(1)
    return cells


COMPILED = {}


def evaluate(function, pins):
    if function not in COMPILED:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
        COMPILED[function] = compile(text, function, "eval")
    return eval(COMPILED[function], {}, {"pins": pins}) & MASK


def verilog_expression(function, names):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[match.group(1)], text)


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?", text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    return read_netlist_text(re.sub(r"//[^\n]*", "", open(path).read()))


def read_netlist_text(text):
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        bits = None
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = range(min(high, low), max(high, low) + 1)
        for name in names.split(","):
            name = net_name(name)
            if bits is None:
                ports[name] = direction
            else:
                for bit in bits:
                    ports[f"{name}[{bit}]"] = direction
    instances = {}
    body = text.split(");", 1)[1]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (cell, pins)
    return ports, instances


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Each group of patterns holds its inputs at 1 with its own probability, so
# that wide compares and rare enables switch in some group. In the last
# groups every bus takes a small number, so that an address or a count meets
# the constants that the logic decodes.
GROUPS = (("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6), ("and", 1),
          ("small", 32), ("small", 8), ("small", 2))
GROUP_WIDTH = 8192
WIDTH = GROUP_WIDTH * len(GROUPS)
MASK = (1 << WIDTH) - 1
SMALL = {}


def small_bits(stem, index, limit):
    key = (stem, limit)
    if key not in SMALL:
        generator = numpy.random.default_rng(list((stem + str(limit)).encode()))
        SMALL[key] = generator.integers(0, limit, size=GROUP_WIDTH)
    bits = (SMALL[key] >> index) & 1 if index < 63 else numpy.zeros(GROUP_WIDTH, dtype=numpy.int64)
    return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def seeded(key):
    generator = random.Random(key)
    match = re.match(r"(.*)\[(\d+)\]$", key)
    stem, index = (match.group(1), int(match.group(2))) if match else (key, 0)
    value = 0
    for position, (operation, words) in enumerate(GROUPS):
        if operation == "small":
            group = small_bits(stem, index, words)
        else:
            group = generator.getrandbits(GROUP_WIDTH)
            for _ in range(words - 1):
                word = generator.getrandbits(GROUP_WIDTH)
                group = group & word if operation == "and" else group | word
        value |= group << (position * GROUP_WIDTH)
    return value


def register_key(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            if library is None and cell.startswith("RM_"):
                outputs = {pin: None for pin in pins if re.match(r"[AB]_DOUT", pin)}
                library = cells[cell] = {"outputs": outputs, "inputs": [pin for pin in pins if pin not in outputs],
                                         "sequential": True}
            if library is None:
                raise SystemExit(f"FAIL: cell {cell} of {name} has no Liberty view")
            for pin, net in pins.items():
                if pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.overrides = {}

    def sequential(self, name):
        library = self.cells[self.instances[name][0]]
        return library["sequential"] or all(function is None for function in library["outputs"].values())

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif current not in self.driver:
                base = current.split("[")[0]
                if self.ports.get(current) == "input" or self.ports.get(base) == "input":
                    self.values[current] = 0 if base in HELD_LOW else seeded("port:" + current)
                else:
                    self.values[current] = 0
            else:
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                if cell.startswith("RM_"):
                    self.values[current] = seeded("macro:" + name + "/" + pin)
                elif self.sequential(name):
                    value = seeded("state:" + register_key(name))
                    self.values[current] = ~value & MASK if pin.endswith("_N") else value
                else:
                    inputs = [input_pin for input_pin in self.cells[cell]["inputs"] if input_pin in pins]
                    missing = [pins[input_pin] for input_pin in inputs
                               if (name, input_pin) not in self.overrides and pins[input_pin] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {}
                    for input_pin in self.cells[cell]["inputs"]:
                        if (name, input_pin) in self.overrides:
                            values[input_pin] = self.overrides[(name, input_pin)]
                        else:
                            values[input_pin] = self.values[pins[input_pin]] if input_pin in pins else 0
                    self.values[current] = evaluate(self.cells[cell]["outputs"][pin], values)
            stack.pop()
        return self.values[net]

    def registers(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("RM_") or "D" not in pins and "Q" not in pins:
                continue
            if self.cells[cell]["sequential"] and "lgcp" not in cell and "dll" not in cell:
                found[register_key(name)] = name
        return found

    def enable(self, name):
        """Signature of the clock enable of a register: all ones if ungated."""
        net = self.instances[name][1].get("CLK")
        seen = 0
        while net in self.driver and seen < 64:
            driver, pin = self.driver[net]
            cell, pins = self.instances[driver]
            if "lgcp" in cell:
                return self.value(pins["GATE"]), driver
            if not re.search(r"_(buf|inv)_", cell):
                break
            net = pins["A"]
            seen += 1
        return MASK, None


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Rectification points
# ------------------------------------------------------------------------------

def base_cone(design, root, depth):
    """Nets of the combinational fan-in of root within depth gates, leaves first."""
    order = []
    seen = set()

    def visit(net, level):
        if net in seen:
            return
        seen.add(net)
        driver = design.driver.get(net)
        if driver and level < depth and not design.sequential(driver[0]) \
                and not design.instances[driver[0]][0].startswith("RM_"):
            cell, pins = design.instances[driver[0]]
            for pin in design.cells[cell]["inputs"]:
                if pin in pins:
                    visit(pins[pin], level + 1)
            order.append(net)

    visit(root, 0)
    return order


def forced_values(design, order, net, value):
    """Signatures of a cone's nets with one net of it forced to a value."""
    values = {net: value}
    for current in order:
        if current in values:
            continue
        name, pin = design.driver[current]
        cell, pins = design.instances[name]
        inputs = {}
        for input_pin in design.cells[cell]["inputs"]:
            source = pins.get(input_pin, "1'b0")
            inputs[input_pin] = values[source] if source in values else design.value(source)
        values[current] = evaluate(design.cells[cell]["outputs"][pin], inputs)
    return values


def forced_root(design, order, root, net, value):
    """The root's signature with one net of its cone forced to a value."""
    return forced_values(design, order, net, value).get(root, design.value(root))


def cone_loads(design, order, net):
    """Pins of gates within the cone that read net."""
    inside = set(design.driver[current][0] for current in order)
    return [(name, pin) for name, pin in design.loads.get(net, []) if name in inside]


def rectify(base, new, base_root, new_root, care, size_of, barred):
    """Best single base net whose loads in the root's cone, fed a new signal,
    make the root take its new function. Returns (net, signal, loads) or None."""
    order = base_cone(base, base_root, 10)
    target = new.value(new_root)
    candidates = {}
    for net in base_cone(new, new_root, 64) + [new_root]:
        candidates.setdefault(new.value(net), net)
    found = []
    for net in [base_root] + list(reversed(order)):
        # A mend inside the cone puts its gates on every path through the
        # net, so a late net is mended at the register instead. A mend that
        # the routed proof found wrong is barred the same way.
        if net in barred and net != base_root:
            continue
        if net == base_root:
            low, high = 0, MASK
        else:
            low = forced_root(base, order, base_root, net, 0)
            high = forced_root(base, order, base_root, net, MASK)
        works_low = ~(low ^ target) & MASK
        works_high = ~(high ^ target) & MASK
        if (works_low | works_high) & care != care:
            continue
        decided = (works_low ^ works_high) & care
        wanted = works_high & decided
        loads = cone_loads(base, order, net) if net != base_root else None
        depth = order.index(net) if net in order else len(order)
        for value, signal in candidates.items():
            if (value ^ wanted) & decided == 0:
                found.append((size_of(signal), depth, net, signal, loads, "same"))
                break

        # The old signal kept and widened, or narrowed, by a new one
        old = base.value(net)
        forms = []
        if (~wanted & old & decided) == 0:
            forms.append(("or", decided & ~old))
        if (wanted & ~old & decided) == 0:
            forms.append(("and", decided & old))
        for form, cared in forms:
            for value, signal in candidates.items():
                if (value ^ wanted) & cared == 0:
                    found.append((size_of(signal) + 1, depth, net, signal, loads, form))
                    break
    if not found:
        return None
    found.sort(key=lambda item: (item[0], -item[1]))
    size, _, net, signal, loads, form = found[0]
    return net, signal, loads, size, form


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def plan(mapped_path, out_dir):
    """Writes the mapped cone as Tcl lists: gates, inputs and outputs."""
    patch = json.load(open(os.path.join(out_dir, "patch.json")))
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", open(mapped_path).read()), flags=re.S)
    alias = {}
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        alias[net_name(target)] = net_name(source)
    ports, instances = read_netlist_text(text)

    def signal(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net in patch["inputs"]:
            return "in:" + net
        return "net:" + net

    gates = []
    for name, (cell, pins) in sorted(instances.items()):
        gates.append([name, cell] + [f"{pin}={signal(net)}" for pin, net in sorted(pins.items())])
    outputs = []
    for port, target in sorted(patch["outputs"].items()):
        outputs.append([target, signal(port)])
    inputs = []
    inverse = []
    for port, entry in sorted(patch["inputs"].items()):
        if entry["kind"] == "base":
            inputs.append([port, "base"] + entry["nets"][:64])
            if entry.get("inverse"):
                inverse.append([port] + entry["inverse"][:64])
        else:
            inputs.append([port, "new_register", entry["register"]])
    with open(os.path.join(out_dir, "plan.tcl"), "w") as out:
        out.write("# Generated by flow/common/eco_patch.py --plan from the mapped patch\n")
        out.write("set eco_gates {\n" + "\n".join("    " + tcl_list(gate) for gate in gates) + "\n}\n")
        out.write("set eco_inputs {\n" + "\n".join("    " + tcl_list(entry) for entry in inputs) + "\n}\n")
        out.write("set eco_outputs {\n" + "\n".join("    " + tcl_list(entry) for entry in outputs) + "\n}\n")
        out.write("set eco_inverse {\n" + "\n".join("    " + tcl_list(entry) for entry in inverse) + "\n}\n")
    kinds = defaultdict(int)
    for gate in gates:
        kinds[gate[1]] += 1
    print("eco plan: " + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())))


def main():
    if sys.argv[1] == "--plan":
        plan(sys.argv[2], sys.argv[3])
        return
    base_path, new_path, liberty, out_dir = sys.argv[1:5]
    late = set(open(sys.argv[5]).read().split()) if len(sys.argv) > 5 else set()
    os.makedirs(out_dir, exist_ok=True)
    cells = read_liberty(liberty)
    base = Design(base_path, cells)
    new = Design(new_path, cells)

    # Base nets by signature, late ones of logic aside
    usable = defaultdict(list)
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        driver = base.driver.get(net)
        if net in late:
            continue
        if driver:
            cell = base.instances[driver[0]][0]
            if "tie" in cell or "lgcp" in cell or cell.startswith("RM_") and False:
                continue
            if re.match(r"clk|clock_|clknet", driver[0]) or net.startswith("clknet"):
                continue
        usable[base.value(net)].append(net)

    # Changed registers
    base_registers = base.registers()
    new_registers = new.registers()
    changed = []
    added = []
    for key, name in sorted(new_registers.items()):
        pins = new.instances[name][1]
        enable, gate = new.enable(name)
        data = new.value(pins["D"])
        if key not in base_registers:
            added.append((key, name, enable, gate))
            continue
        base_name = base_registers[key]
        base_enable, base_gate = base.enable(base_name)
        base_data = base.value(base.instances[base_name][1]["D"])
        if enable != base_enable:
            raise SystemExit(f"FAIL: the clock enable of {key} changed (gate {gate} against {base_gate}); "
                             "a metal-only patch moves no register between gates")
        if (data ^ base_data) & enable:
            changed.append((key, name, base_name))
        reset = pins.get("RESET_B")
        if reset and new.value(reset) != base.value(base.instances[base_name][1].get("RESET_B", "1'b1")):
            raise SystemExit(f"FAIL: the reset of {key} changed")
    removed = sorted(key for key in set(base_registers) - set(new_registers) if not key.startswith("spare_"))

    # Output ports and macro inputs
    outputs = []
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        new_net = port
        base_net = port
        if new.value(new_net) != base.value(base_net):
            outputs.append(port)
    macro_pins = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if not cell.startswith("RM_"):
            continue
        base_pins = base.instances[name][1]
        for pin, net in pins.items():
            if pin in cells[cell]["outputs"] or re.match(r"[AB]_CLK", pin):
                continue
            if new.value(net) != base.value(base_pins.get(pin, "1'b0")):
                macro_pins.append(f"{name}/{pin}")

    # Cones back to base signatures
    leaves = {}
    gates = []
    seen = set()


    def leaf_of(net):
        value = new.value(net)
        if value == 0 or value == MASK:
            return ("const", "1" if value else "0")
        if value in usable:
            return ("base", value)
        complement = ~value & MASK
        if complement in usable:
            return ("base_inverted", complement)
        return None

    def walk(net, root=False):
        stack = [(net, root)]
        while stack:
            current, is_root = stack.pop()
            if current in seen:
                continue
            leaf = None if is_root else leaf_of(current)
            if leaf is not None:
                leaves[current] = leaf
                seen.add(current)
                continue
            driver = new.driver.get(current)
            if driver is None:
                raise SystemExit(f"FAIL: net {current} of the new netlist has no driver and no base twin")
            name, pin = driver
            if new.sequential(name):
                key = register_key(name)
                if key not in base_registers:
                    leaves[current] = ("new_register", key)
                    seen.add(current)
                    continue
                raise SystemExit(f"FAIL: register output {current} has no base twin")
            seen.add(current)
            gates.append(name)
            cell, pins = new.instances[name]
            for input_pin in cells[cell]["inputs"]:
                if input_pin in pins:
                    stack.append((pins[input_pin], False))

    def size_of(net):
        """Gates that a signal's cone needs, cut where base nets match."""
        count = 0
        visited = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if leaf_of(current) is not None:
                continue
            driver = new.driver.get(current)
            if driver is None or new.sequential(driver[0]):
                continue
            count += 1
            cell, pins = new.instances[driver[0]]
            stack.extend(pins[pin] for pin in cells[cell]["inputs"] if pin in pins)
        return count

    # Each changed register is mended at the base net of its cone that takes
    # the fewest new gates: the loads of that net within the cone are fed the
    # new signal, and the base gates between them and the register stay.
    # Registers whose mend the routed netlist's proof found wrong, though the
    # random values passed it, have their whole cone rebuilt.
    whole = set()
    disproved = defaultdict(set)
    settings = os.path.join("flow", os.environ.get("FLOW_BLOCK", "nde"), "patch.tcl")
    if os.path.exists(settings):
        text = open(settings).read()
        match = re.search(r"set eco_whole_registers \{([^}]*)\}", text)
        if match:
            whole = set(match.group(1).split())
        match = re.search(r"set eco_disproved_mends \{([^}]*)\}", text)
        if match:
            for item in match.group(1).split():
                register, net = item.split(":", 1)
                disproved[register].add(net)

    rectified = {}
    for key, name, base_name in changed:
        if key in whole:
            print(f"eco patch: {key} rebuilt whole, as the settings ask")
            continue
        base_root = base.instances[base_name][1]["D"]
        new_root = new.instances[name][1]["D"]
        care = new.enable(name)[0]
        found = rectify(base, new, base_root, new_root, care, size_of, late | disproved[key])
        if found and (found[2] is not None or found[4] != "same"):
            rectified[key] = found
    # A register that no net of its cone can mend keeps its base logic where
    # the new function is the old one widened (or narrowed) by a term that
    # holds only for one value of a signal of the cone (busy, say). The term
    # is the new cone with that signal fixed, so that the base path to the
    # register gains one gate and no more.
    cofactored = {}
    for key, name, base_name in changed:
        if key in rectified or key in whole:
            continue
        base_root = base.instances[base_name][1]["D"]
        new_root = new.instances[name][1]["D"]
        care = new.enable(name)[0]
        old = base.value(base_root)
        target = new.value(new_root)
        order = base_cone(new, new_root, 64)
        signals = []
        for net in order:
            cell, pins = new.instances[new.driver[net][0]]
            signals.extend(pins[pin] for pin in cells[cell]["inputs"] if pin in pins)
        # Named signals first (register outputs and ports, such as busy), whose
        # values split the function as the RTL does; a signal inside a
        # compare can pass on random values alone and be wrong.
        signals = [net for net in dict.fromkeys(signals) if leaf_of(net) and leaf_of(net)[0] == "base"]
        signals.sort(key=lambda net: (re.match(r"(_\d+_|net\d+)$", net) is not None, net))
        for signal in signals:
            choice = None
            for value in (0, 1):
                factor = forced_root(new, order, new_root, signal, MASK if value else 0)
                selected = new.value(signal) if value else ~new.value(signal) & MASK
                if ((old | (factor & selected)) ^ target) & care == 0:
                    choice = ("or", signal, value)
                elif ((old & (factor | ~selected & MASK)) ^ target) & care == 0:
                    choice = ("and", signal, value)
                if choice:
                    break
            if choice:
                cofactored[key] = choice
                break

    for attempt in range(len(rectified) + 1):
        base.overrides = {}
        for key, (net, signal, loads, size, form) in rectified.items():
            value = new.value(signal)
            if form == "or":
                value |= base.value(net)
            elif form == "and":
                value &= base.value(net)
            for load in loads or [(base_registers[key], "D")]:
                base.overrides[load] = value
        for key, (form, signal, level) in cofactored.items():
            name = new_registers[key]
            new_root = new.instances[name][1]["D"]
            order = base_cone(new, new_root, 64)
            factor = forced_root(new, order, new_root, signal, MASK if level else 0)
            selected = new.value(signal) if level else ~new.value(signal) & MASK
            old = base.value(base.instances[base_registers[key]][1]["D"])
            base.overrides[(base_registers[key], "D")] = \
                old | (factor & selected) if form == "or" else old & (factor | ~selected & MASK)
        base.values = {}
        wrong = []
        for key, name in sorted(new_registers.items()):
            if key not in base_registers:
                continue
            base_name = base_registers[key]
            enable = new.enable(name)[0]
            data = base.overrides.get((base_name, "D"))
            if data is None:
                data = base.value(base.instances[base_name][1]["D"])
            difference = new.value(new.instances[name][1]["D"]) ^ data
            if difference & enable and key not in [entry[0] for entry in changed
                                                  if entry[0] not in rectified and entry[0] not in cofactored]:
                wrong.append(key)
        if not wrong:
            break
        if not rectified:
            raise SystemExit(f"FAIL: the patch leaves {wrong[:5]} wrong")
        culprit = next((key for key in wrong if key in rectified), next(iter(rectified)))
        print(f"eco patch: mending {culprit} at a net of its cone upsets {wrong[:3]}; its whole cone is rebuilt")
        del rectified[culprit]
    base.overrides = {}
    base.values = {}

    roots = {}
    kept = {}
    for key, name, base_name in changed:
        if key in rectified:
            net, signal, loads, size, form = rectified[key]
            walk(signal)
            if form != "same":
                kept[net] = base.value(net)
                signal = (form, net, signal)
            for load_name, load_pin in loads or [(base_name, "D")]:
                roots[f"{load_name}/{load_pin}"] = signal
            print(f"eco patch: {key} mended at {net} ({len(loads or [1])} loads, {form}), {size} new gates")
            continue
        net = new.instances[name][1]["D"]
        walk(net, root=True)
        if key in cofactored:
            form, signal, level = cofactored[key]
            walk(signal)
            base_root = base.instances[base_name][1]["D"]
            kept[base_root] = base.value(base_root)
            roots[f"{base_name}/D"] = ("cofactor", form, base_root, net, signal, level)
            print(f"eco patch: {key} keeps its base logic, {form} a term for {signal} = {level}")
            continue
        roots[f"{base_name}/D"] = net
    for key, name, enable, gate in added:
        pins = new.instances[name][1]
        roots[f"new:{key}/D"] = pins["D"]
        walk(pins["D"], root=True)
        if gate is not None:
            gate_net = new.instances[gate][1]["GATE"]
            roots[f"new:{key}/enable"] = gate_net
            walk(gate_net)
        roots[f"new:{key}/RESET_B"] = pins.get("RESET_B", "1'b1")
        walk(roots[f"new:{key}/RESET_B"])
    for port in outputs:
        roots[f"port:{port}"] = port
        walk(port, root=True)
    for pin in macro_pins:
        name, pin_name = pin.split("/")
        roots[f"{pin}"] = new.instances[name][1][pin_name]
        walk(roots[pin], root=True)

    # A base pin fed only through buffers and inverters is mended ahead of
    # them, so that they keep driving their wires and the patch stays where
    # the logic is. Past an odd number of inverters the patch drives the
    # complement, and its kept base signal is the complement too.
    redriven = set()
    complemented = set()
    for target in sorted(roots):
        if target.startswith(("new:", "port:")) or not target.endswith("/D"):
            continue
        net = base.instances[target[:-2]][1]["D"]
        moved = target
        flips = 0
        while len(base.loads.get(net, [])) == 1 and net in base.driver:
            driver, _ = base.driver[net]
            cell, pins = base.instances[driver]
            if not re.search(r"_(buf|inv)_\d+$", cell) or driver.startswith("spare_"):
                break
            redriven.add(net)
            flips += "_inv_" in cell
            moved = f"{driver}/A"
            net = pins["A"]
        if moved == target:
            continue
        signal = roots.pop(target)
        if isinstance(signal, tuple):
            index = 2 if signal[0] == "cofactor" else 1
            kept.pop(signal[index])
            kept[net] = base.value(net)
            signal = signal[:index] + (net,) + signal[index + 1:]
        roots[moved] = signal
        if flips % 2:
            complemented.add(moved)
        print(f"eco patch: {target} mended ahead of its buffers and inverters, at {moved}"
              + (", complemented" if flips % 2 else ""))

    # Patch module
    identifier = {}

    def local(net):
        if net not in identifier:
            identifier[net] = f"n{len(identifier)}"
        return identifier[net]

    inputs = {}
    lines = []
    for net, leaf in sorted(leaves.items()):
        kind = leaf[0]
        if kind == "const":
            lines.append(f"    assign {local(net)} = 1'b{leaf[1]};")
        elif kind == "new_register":
            inputs[f"q_{len(inputs)}"] = {"kind": "new_register", "register": leaf[1]}
            lines.append(f"    assign {local(net)} = q_{len(inputs) - 1};")
        else:
            port = f"b_{len(inputs)}"
            inputs[port] = {"kind": "base", "nets": sorted(usable[leaf[1]])}
            inverted = "~" if kind == "base_inverted" else ""
            lines.append(f"    assign {local(net)} = {inverted}{port};")
    for name in gates:
        cell, pins = new.instances[name]
        names = {pin: local(pins[pin]) for pin in cells[cell]["inputs"] if pin in pins}
        for pin, function in cells[cell]["outputs"].items():
            if pin in pins and pins[pin] in seen:
                lines.append(f"    assign {local(pins[pin])} = {verilog_expression(function, names)};")
    outputs_of_patch = {}
    kept_port = {}
    term_ports = {}
    for net, value in sorted(kept.items()):
        port = f"b_{len(inputs)}"
        inputs[port] = {"kind": "base", "nets": sorted(set([net] + usable.get(value, [])))}
        kept_port[net] = port
    for index, (target, net) in enumerate(sorted(roots.items(), key=lambda item: item[0])):
        port = f"o_{index}"
        outputs_of_patch[port] = target
        if isinstance(net, tuple) and net[0] == "cofactor":
            _, form, base_net, root_net, signal, level = net
            suffix = f"_{index}"

            # The term is the cone with the signal fixed: a net that the fixed
            # value makes constant, or equal to a base net, ends the walk.
            forced = forced_values(new, base_cone(new, root_net, 64), signal, MASK if level else 0)

            def term_name(item):
                if item == signal:
                    return "1'b1" if level else "1'b0"
                value = forced.get(item, new.value(item))
                if value in (0, MASK):
                    return "1'b1" if value else "1'b0"
                if item in leaves:
                    return local(item)
                if value in usable:
                    if value not in term_ports:
                        term_ports[value] = f"b_{len(inputs)}"
                        inputs[term_ports[value]] = {"kind": "base", "nets": sorted(usable[value])}
                    return term_ports[value]
                return local(item) + suffix

            visited = set()
            stack = [root_net]
            while stack:
                current = stack.pop()
                if current in visited or current == signal or term_name(current) != local(current) + suffix:
                    continue
                visited.add(current)
                gate, out_pin = new.driver[current]
                cell, pins = new.instances[gate]
                names = {pin: term_name(pins[pin]) for pin in cells[cell]["inputs"] if pin in pins}
                lines.append(f"    logic {local(current)}{suffix};")
                lines.append(f"    assign {local(current)}{suffix} = "
                             f"{verilog_expression(cells[cell]['outputs'][out_pin], names)};")
                stack.extend(pins[pin] for pin in cells[cell]["inputs"] if pin in pins)
            selected = local(signal) if level else f"~{local(signal)}"
            kept_signal = f"~{kept_port[base_net]}" if target in complemented else kept_port[base_net]
            if form == "or":
                value = f"{kept_signal} | ({term_name(root_net)} & {selected})"
            else:
                value = f"{kept_signal} & ({term_name(root_net)} | ~{selected})"
            lines.append(f"    assign {port} = " + (f"~({value});" if target in complemented else f"{value};"))
            continue
        if isinstance(net, tuple):
            form, base_net, signal = net
            operator = "|" if form == "or" else "&"
            kept_signal = f"~{kept_port[base_net]}" if target in complemented else kept_port[base_net]
            value = f"{kept_signal} {operator} {local(signal)}"
            lines.append(f"    assign {port} = " + (f"~({value});" if target in complemented else f"{value};"))
            continue
        if target.endswith("/D") and target.startswith("new:"):
            key = target[4:-2]
            enable_target = f"new:{key}/enable"
            if enable_target in roots:
                register = [i for i, entry in inputs.items() if entry.get("register") == key]
                if not register:
                    inputs[f"q_{len(inputs)}"] = {"kind": "new_register", "register": key}
                    register = [f"q_{len(inputs) - 1}"]
                lines.append(f"    assign {port} = {local(roots[enable_target])} ? {local(net)} : {register[0]};")
                continue
        lines.append(f"    assign {port} = " + (f"~{local(net)};" if target in complemented else f"{local(net)};"))

    # Copies of each base input, in either polarity, less the nets that the
    # patch now drives
    for port, entry in inputs.items():
        if entry["kind"] != "base":
            continue
        value = base.value(entry["nets"][0])
        entry["nets"] = [net for net in entry["nets"] if net not in redriven]
        entry["inverse"] = [net for net in sorted(usable.get(~value & MASK, [])) if net not in redriven]
        if not entry["nets"]:
            raise SystemExit(f"FAIL: every base net of {port} is driven anew by the patch")

    driven = set(re.findall(r"assign\s+(\w+)\s*=", "\n".join(lines))) | set(inputs)
    read = set(re.findall(r"\b(n\d+(?:_\d+)?)\b", "\n".join(line.split("=", 1)[1] for line in lines if "=" in line)))
    if read - driven:
        raise SystemExit(f"FAIL: the patch reads {sorted(read - driven)[:5]} and drives them nowhere")
    with open(os.path.join(out_dir, "patch.sv"), "w") as out:
        out.write("// Generated by flow/common/eco_patch.py: logic of a functional patch\n")
        ports = [f"input logic {port}" for port in inputs] + [f"output logic {port}" for port in outputs_of_patch]
        out.write("module eco_patch (\n    " + ",\n    ".join(ports) + "\n);\n")
        for net in sorted(identifier, key=lambda item: int(identifier[item][1:])):
            out.write(f"    logic {identifier[net]};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    with open(os.path.join(out_dir, "patch_io.tcl"), "w") as out:
        out.write("# Generated by flow/common/eco_patch.py: the patch's inputs and outputs\n")
        out.write("set patch_inputs {\n")
        for port, entry in inputs.items():
            nets = entry.get("nets", [entry.get("register", "")])
            out.write("    " + tcl_list([port, entry["kind"]] + nets[:64]) + "\n")
        out.write("}\nset patch_outputs {\n")
        for port, target in outputs_of_patch.items():
            out.write("    " + tcl_list([port, target]) + "\n")
        out.write("}\n")
    with open(os.path.join(out_dir, "patch.json"), "w") as out:
        json.dump({"inputs": inputs, "outputs": outputs_of_patch,
                   "changed": [entry[0] for entry in changed], "added": [entry[0] for entry in added],
                   "removed": removed, "ports": outputs, "macro_pins": macro_pins,
                   "cone_gates": len(gates)}, out, indent=1)
    print(f"eco patch: {len(changed)} changed registers, {len(added)} new, {len(removed)} removed, "
          f"{len(outputs)} output ports, {len(macro_pins)} macro pins, {len(gates)} cone gates, "
          f"{len(inputs)} inputs")


if __name__ == "__main__":
    main()
