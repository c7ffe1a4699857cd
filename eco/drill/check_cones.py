#!/usr/bin/env python3
# Drill cone check

import argparse
import collections
import re
import sys

import numpy as np

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}

# Counters of the drill: the register bus, the patch input that carries its event, and whether that input is
# the inverted event
COUNTERS = [
    ("detect", "u_cfg_regs.detect_count", "detect_event_n", True),
    ("abort", "u_cfg_regs.abort_count", "abort_event", False),
]
FLAG_REGISTER = "count_overflow"
FULL = 0xFFFF

# STATUS read-back: the bit's register, the address registers, the STATUS address, and the three registers whose
# values perform an access (request_sync & ~request_seen & register_running_sync)
READ_BIT = "u_cfg_regs.read_data[9]"
ADDRESS_REGISTERS = "u_cfg_port.access_address"
STATUS_ADDRESS = 0x02
PERFORM_TERMS = [("u_cfg_regs.u_sync_request.q", 1), ("u_cfg_regs.request_seen", 0),
                 ("u_cfg_regs.u_sync_register_running.q", 1)]
STATUS_DRAWS = 1 << 16


class Miss(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def register_name(inst):
    return plain(inst).split("$")[0]


def expand(text):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", text)
    if not match:
        return [text]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


# Liberty: each output pin's function as a Python expression, and the cells that hold state
class Library:
    def __init__(self, path):
        text = open(path).read()
        self.functions = {}
        self.sequential = set()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                self.sequential.add(name)
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', block)
                function = re.search(r'(?m)^\s*function\s*:\s*"([^"]*)"', block)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            self.functions[name] = outputs

    def evaluate(self, master, pin, values):
        expression = self.functions[master][pin].strip()
        if expression in ("0", "1"):
            raise Miss(f"MISS {master} is a tie cell, which no drill cone holds")
        expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
        return eval(expression, {"__builtins__": {}}, values)

    def output_pins(self, master):
        return self.functions.get(master, {})


# Layout netlist from the stage's dump of the start database
class Layout:
    def __init__(self, path):
        self.master = {}
        self.pins = collections.defaultdict(dict)
        self.direction = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                self.master[fields[1]] = fields[2]
            elif fields[0] == "pin":
                _, inst, pin, direction, net = fields
                self.pins[inst][pin] = net
                self.direction[(inst, pin)] = direction
                if net != "-":
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
            elif fields[0] == "port":
                _, name, direction, net = fields
                if net != "-" and direction == "INPUT":
                    self.driver[net] = ("PORT", name)
        self.cells = {plain(name): name for name in self.master}
        self.registers = {}
        for name in self.master:
            if CLOCK_PINS & set(self.pins[name]):
                self.registers.setdefault(register_name(name), name)

    def find(self, name):
        inst = self.cells.get(name) or self.registers.get(name)
        if inst is None:
            raise Miss(f"MISS no cell or register {name} in the layout")
        return inst

    def q_net(self, register):
        return self.pins[self.find(register)]["Q"]


# Patch netlist as synthesis writes it
class Patch:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
            for name in [name.strip() for name in names.split(",")]:
                bits = expand(name + width.replace(" ", "")) if width else [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.alias = {left.strip(): right.strip() for left, right in
                      re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+?)\s*;", text)}
        self.cells = {}
        self.driver = {}
        for master, name, body in re.findall(r"\b(sky130_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", text, re.S):
            pins = {pin: self.resolve(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
            self.cells[name.lstrip("\\")] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# Bindings: input nets by port, and the layout pins that each output takes over
def read_bindings(path, layout, cone_cells):
    inputs = {}
    replaced = {}
    bound_cells = set()
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        ports = expand(words[1])
        if words[0] == "input" and words[2] == "register":
            for port, register in zip(ports, expand(words[3])):
                inputs[port] = layout.q_net(register)
                bound_cells.add(register)
        elif words[0] == "input" and words[2] == "pin":
            inst_name, _, pin = words[3].rpartition("/")
            inputs[ports[0]] = layout.pins[layout.find(inst_name)][pin]
            bound_cells.add(inst_name)
        elif words[0] == "output" and words[2] == "pin":
            inst_name, _, pin = words[3].rpartition("/")
            replaced[(layout.find(inst_name), pin)] = ports[0]
            bound_cells.add(inst_name)
        elif words[0] == "output" and words[2] == "loads" and words[4] == "cone":
            inst_name, _, pin = words[3].rpartition("/")
            prefix = words[5].split("[")[0]
            inside = cone_cells[prefix]
            net = layout.pins[layout.find(inst_name)][pin]
            found = take_loads(layout, net, inside)
            if not found:
                raise Miss(f"MISS {where}: no load of {words[3]} lies in the cones of {words[5]}")
            for load in found:
                replaced[load] = ports[0]
            bound_cells.add(inst_name)
        else:
            raise Miss(f"MISS {where}: cannot read '{line}'")
    return inputs, replaced, bound_cells


def take_loads(layout, net, inside):
    found = []
    for inst, pin in layout.loads[net]:
        if inst in inside:
            found.append((inst, pin))
        elif BUFFER_MASTER.search(layout.master[inst]):
            found += take_loads(layout, layout.pins[inst]["X"], inside)
    return found


# Cells in the fan-in of some D pins, up to registers and ports
def fan_in(layout, library, nets):
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in layout.driver:
            continue
        seen.add(net)
        inst, _ = layout.driver[net]
        if inst == "PORT" or is_sequential(layout, library, inst):
            continue
        cells.add(inst)
        stack += [other for pin, other in layout.pins[inst].items() if layout.direction[(inst, pin)] != "OUTPUT"]
    return cells


def is_sequential(layout, library, inst):
    master = layout.master[inst]
    return master in library.sequential or master not in library.functions


# Evaluation of layout nets, with or without the patch, over vectors of leaf values
class Evaluator:
    def __init__(self, layout, library, patch, inputs, replaced, leaves, patched):
        self.layout, self.library, self.patch = layout, library, patch
        self.inputs, self.replaced, self.patched = inputs, replaced, patched
        self.values = dict(leaves)
        self.patch_values = {}
        self.patch_driver = {}
        for name, (master, pins) in patch.cells.items():
            for pin, net in pins.items():
                if pin in library.output_pins(master):
                    self.patch_driver[net] = name

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.layout.driver:
            raise Miss(f"MISS net {net} has no driver")
        inst, pin = self.layout.driver[net]
        if inst == "PORT" or is_sequential(self.layout, self.library, inst):
            raise Miss(f"MISS the cone reaches {plain(inst)}/{pin}, which the check gives no value")
        master = self.layout.master[inst]
        values = {}
        for input_pin, input_net in self.layout.pins[inst].items():
            if self.layout.direction[(inst, input_pin)] == "OUTPUT":
                continue
            if self.patched and (inst, input_pin) in self.replaced:
                values[input_pin] = self.patch_net(self.patch.resolve(self.replaced[(inst, input_pin)]))
            else:
                values[input_pin] = self.net(input_net)
        self.values[net] = self.library.evaluate(master, pin, values)
        return self.values[net]

    def patch_net(self, net):
        if net in self.patch_values:
            return self.patch_values[net]
        if net in self.inputs:
            value = self.net(self.inputs[net])
        elif net in ("1'b0", "1'b1"):
            value = np.full(self.size(), net == "1'b1")
        elif net in self.values:
            value = self.values[net]
        else:
            name = self.patch_driver.get(net)
            if name is None:
                raise Miss(f"MISS patch net {net} has no driver")
            master, pins = self.patch.cells[name]
            if master in self.library.sequential:
                raise Miss(f"MISS patch register {name} has no value")
            output = next(pin for pin, other in pins.items() if other == net)
            value = self.library.evaluate(master, output, {pin: self.patch_net(other) for pin, other in pins.items()
                                                            if pin not in self.library.output_pins(master)})
        self.patch_values[net] = value
        return value

    def size(self):
        return len(next(iter(self.values.values())))


def bits_of(values, width):
    return [((values >> bit) & 1).astype(bool) for bit in range(width)]


# Both counters' next values over every count and event, the other counter held at a few values
def check_counters(layout, library, patch, inputs, replaced, flag_d_net):
    failures = 0
    counts = np.arange(1 << 16, dtype=np.int64)
    for name, register, event_port, inverted in COUNTERS:
        d_nets = [layout.pins[layout.find(f"{register}[{bit}]")]["D"] for bit in range(16)]
        q_nets = [layout.q_net(f"{register}[{bit}]") for bit in range(16)]
        for patched in (False, True):
            wrong_wrapping = 0
            wrong_saturating = 0
            wrong_counts = set()
            for event in (0, 1):
                leaves = dict(zip(q_nets, bits_of(counts, 16)))
                leaves[inputs[event_port]] = np.full(len(counts), bool(event) != inverted)
                evaluator = Evaluator(layout, library, patch, inputs, replaced, leaves, patched)
                result = np.zeros(len(counts), dtype=np.int64)
                for bit, net in enumerate(d_nets):
                    result |= evaluator.net(net).astype(np.int64) << bit
                wrapping = (counts + event) & FULL
                saturating = np.where(counts == FULL, FULL, counts + event) if event else counts
                wrong_wrapping += sum(bin(int(value)).count("1") for value in result ^ wrapping)
                mismatch = result ^ saturating
                wrong_saturating += sum(bin(int(value)).count("1") for value in mismatch)
                wrong_counts |= {(int(count), event) for count in counts[mismatch != 0]}
            label = "patched" if patched else "unpatched"
            print(f"check cones: {name} counter {label}: {2 * len(counts)} cases, {wrong_saturating} wrong bits "
                  f"against the saturating count in {len(wrong_counts)} cases, {wrong_wrapping} against the "
                  f"wrapping count")
            if patched and wrong_saturating:
                print(f"check cones: FAIL {name} counter patched, first wrong case (count, event) "
                      f"{sorted(wrong_counts)[0]}")
                failures += 1
            if not patched and (wrong_saturating == 0 or wrong_wrapping != 0):
                print(f"check cones: FAIL {name} counter unpatched does not behave as the released incrementer")
                failures += 1
    failures += check_flag(layout, library, patch, inputs, replaced, flag_d_net)
    return failures


def check_flag(layout, library, patch, inputs, replaced, flag_d_net):
    failures = 0
    counts = np.arange(1 << 16, dtype=np.int64)
    for sweep in range(2):
        swept, held = COUNTERS[sweep], COUNTERS[1 - sweep]
        wrong = 0
        cases = 0
        for held_count in (0x0000, 0xFFFE, FULL):
            for held_event in (0, 1):
                for swept_event in (0, 1):
                    for flag in (0, 1):
                        leaves = dict(zip([layout.q_net(f"{swept[1]}[{bit}]") for bit in range(16)],
                                          bits_of(counts, 16)))
                        leaves.update({layout.q_net(f"{held[1]}[{bit}]"): np.full(len(counts), bool(held_count >> bit & 1))
                                       for bit in range(16)})
                        leaves[inputs[swept[2]]] = np.full(len(counts), bool(swept_event) != swept[3])
                        leaves[inputs[held[2]]] = np.full(len(counts), bool(held_event) != held[3])
                        leaves[FLAG_REGISTER] = np.full(len(counts), bool(flag))
                        evaluator = Evaluator(layout, library, patch, inputs, replaced, leaves, True)
                        result = evaluator.patch_net(flag_d_net)
                        expected = bool(flag) | ((counts == FULL) & bool(swept_event)) | \
                            ((held_count == FULL) & bool(held_event))
                        wrong += int(np.count_nonzero(result != expected))
                        cases += len(counts)
        print(f"check cones: flag register, {swept[0]} count swept: {cases} cases, {wrong} wrong")
        if wrong:
            print(f"check cones: FAIL the flag register's D is wrong in {wrong} cases")
            failures += 1
    return failures


# STATUS bit 9 on random register values, with the address and the access terms drawn often enough to hit
def check_status(layout, library, patch, inputs, replaced):
    read = layout.find(READ_BIT)
    d_net = layout.pins[read]["D"]
    cone = fan_in(layout, library, [d_net])
    leaf_nets = set()
    for inst in cone:
        for pin, net in layout.pins[inst].items():
            if layout.direction[(inst, pin)] != "OUTPUT" and net in layout.driver:
                driver = layout.driver[net][0]
                if driver == "PORT" or is_sequential(layout, library, driver):
                    leaf_nets.add(net)
    generator = np.random.default_rng(1)
    leaves = {net: generator.integers(0, 2, STATUS_DRAWS).astype(bool) for net in leaf_nets}
    address = np.where(generator.integers(0, 2, STATUS_DRAWS) == 1, STATUS_ADDRESS,
                       generator.integers(0, 256, STATUS_DRAWS))
    for bit, value in enumerate(bits_of(address, 8)):
        leaves[layout.q_net(f"{ADDRESS_REGISTERS}[{bit}]")] = value
    perform = np.ones(STATUS_DRAWS, dtype=bool)
    for register, active in PERFORM_TERMS:
        value = generator.integers(0, 4, STATUS_DRAWS) != 0
        leaves[layout.q_net(register)] = value if active else ~value
        perform &= value
    flag = generator.integers(0, 2, STATUS_DRAWS).astype(bool)
    leaves[FLAG_REGISTER] = flag
    before = Evaluator(layout, library, patch, inputs, replaced, leaves, False).net(d_net)
    after = Evaluator(layout, library, patch, inputs, replaced, leaves, True).net(d_net)
    expected = before | (perform & (address == STATUS_ADDRESS) & flag)
    wrong = int(np.count_nonzero(after != expected))
    hits = int(np.count_nonzero(perform & (address == STATUS_ADDRESS) & flag))
    missed = int(np.count_nonzero(before != expected))
    print(f"check cones: STATUS bit 9, {STATUS_DRAWS} draws over {len(leaf_nets)} register and port values, "
          f"{hits} reads of a set flag: {wrong} wrong patched, {missed} wrong unpatched")
    if wrong or not missed:
        print("check cones: FAIL STATUS bit 9")
        return 1
    return 0


# Every bound gate under the same name and function in the synthesized netlist
def check_names(synth_path, layout, library, bound_cells):
    text = open(synth_path).read()
    masters = {plain(name): master for master, name in re.findall(r"\b(sky130_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(", text)}
    registers = {register_name(name) for name in masters if "$" in name}
    failures = 0
    for name in sorted(bound_cells):
        if name in layout.registers and name in registers:
            continue
        layout_master = layout.master[layout.find(name)]
        synth_master = masters.get(name)
        if synth_master is None:
            print(f"check cones: FAIL bound cell {name} is not in {synth_path}")
            failures += 1
        elif same_function(library, layout_master, synth_master):
            print(f"check cones: bound cell {name}: {synth_master[len(CELL_PREFIX):]} in synthesis, "
                  f"{layout_master[len(CELL_PREFIX):]} in the layout")
        else:
            print(f"check cones: FAIL bound cell {name} is {synth_master} in synthesis and {layout_master} in the layout")
            failures += 1
    return failures


def same_function(library, first, second):
    if first == second:
        return True
    outputs = library.output_pins(first)
    if set(outputs) != set(library.output_pins(second)):
        return False
    pins = sorted(set(re.findall(r"[A-Z]\w*", " ".join(outputs.values()))))
    table = {pin: bits for pin, bits in zip(pins, bits_of(np.arange(1 << len(pins)), len(pins)))}
    return all(np.array_equal(library.evaluate(first, pin, table), library.evaluate(second, pin, table))
               for pin in outputs)


def main():
    parser = argparse.ArgumentParser(description="Exhaustive check of the drill's rewired counter cones")
    parser.add_argument("dump", help="connectivity dump of the start database")
    parser.add_argument("patch", help="patch netlist synthesized onto the spare masters")
    parser.add_argument("bindings", help="bindings of the patch's ports")
    parser.add_argument("liberty", help="cell library, for the cells' functions")
    parser.add_argument("--synth", help="synthesized netlist in which every bound gate must keep its name")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    try:
        print(f"check cones: reading {args.liberty}")
        library = Library(args.liberty)
        print(f"check cones: reading {args.dump}")
        layout = Layout(args.dump)
        patch = Patch(args.patch)
        cone_cells = {}
        for _, register, _, _ in COUNTERS:
            d_nets = [layout.pins[layout.find(f"{register}[{bit}]")]["D"] for bit in range(16)]
            cone_cells[register] = fan_in(layout, library, d_nets)
        inputs, replaced, bound_cells = read_bindings(args.bindings, layout, cone_cells)
        missing = [port for port in patch.inputs if port not in inputs]
        if missing:
            raise Miss(f"MISS patch input {missing[0]} has no binding")
        print(f"check cones: {len(inputs)} input bits bound, {len(replaced)} layout pins taken over")
        flag = next((name for name in patch.cells if name.startswith(FLAG_REGISTER)), None)
        if flag is None:
            raise Miss(f"MISS the patch has no register {FLAG_REGISTER}")
        flag_q = patch.cells[flag][1]["Q"]
        flag_d = patch.cells[flag][1]["D"]
        inputs_by_net = dict(inputs)
        inputs_by_net[flag_q] = FLAG_REGISTER

        failures = check_counters(layout, library, patch, inputs_by_net, replaced, flag_d)
        failures += check_status(layout, library, patch, inputs_by_net, replaced)
        if args.synth:
            failures += check_names(args.synth, layout, library, bound_cells)
    except Miss as miss:
        print(miss)
        print("check cones: FAIL")
        return 1
    print("check cones: FAIL" if failures else "check cones: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
