# Patch mapping onto spare cells

import argparse
import bisect
import collections
import math
import os
import random
import re
import sys

# Pins that a cone search enters a register by, and pins that make a cell sequential or a clock gate
DATA_PINS = {"D", "DE"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")

# Spare cells that can stand in for a master of another function. Each entry maps the patch cell's pins onto the
# stand-in's; a stand-in pin left out keeps its tie to the group's low net, and a pin listed twice joins two inputs.
# A stand-in pulls up or down through more transistors in series, so it counts as farther than a spare of the cell's
# own function by a fixed distance. A spare of the same function and another drive stands in with its own pins.
STAND_INS = {
    "nand2": [("o21ai", {"A": ["A1", "A2"], "B": ["B1"], "Y": ["Y"]}),
              ("a21oi", {"A": ["A1"], "B": ["A2"], "Y": ["Y"]}),
              ("nand3", {"A": ["A", "C"], "B": ["B"], "Y": ["Y"]}),
              ("nand4", {"A": ["A", "C"], "B": ["B", "D"], "Y": ["Y"]})],
    "nand3": [("nand4", {"A": ["A", "D"], "B": ["B"], "C": ["C"], "Y": ["Y"]})],
    "nor2": [("a21oi", {"A": ["A1", "A2"], "B": ["B1"], "Y": ["Y"]}),
             ("nor3", {"A": ["A", "C"], "B": ["B"], "Y": ["Y"]})],
    "inv": [("nand2", {"A": ["A", "B"], "Y": ["Y"]}),
            ("nor2", {"A": ["A", "B"], "Y": ["Y"]})],
}
STAND_IN_PENALTY = 25.0
DRIVE_PENALTY = 2.0

# Rough delays at the slow corner for the patch's own timing estimate, which orders and weighs the mapping
GATE_DELAY_NS = 0.3
WIRE_DELAY_NS_PER_UM = 0.005
CLOCK_TO_OUTPUT_NS = 1.0
SETUP_NS = 0.5
TIGHT_SLACK_NS = 2.0

# Drive check at the slow corner: a driver carries the load at which its output transition, from a 0.5 ns input,
# reaches 0.75 ns of the 1.0 ns limit on a net of the patch, and 0.95 ns on a layout net that the patch taps, whose
# own load was signed within the limit; a tapped net that the estimate already puts past its driver may take 20 um
# more. The wire is 0.21 fF per routed um (run n12's signal nets, maximum-RC extraction), and a route runs about
# 1.2 times its net's half perimeter. A load past the driver counts 20 times its length of wire in the cost.
SLEW_TARGET_NS = 0.75
TAP_SLEW_NS = 0.95
INPUT_SLEW_NS = 0.5
WIRE_FF_PER_UM = 0.21
ROUTE_FACTOR = 1.2
TAP_ALLOWANCE_UM = 20.0
LONG_NET_WEIGHT = 20.0
BUFFER_ROUNDS = 3

# Search effort
ASSIGN_ROUNDS = 8
CONSTRUCT_OPTIONS = 40
ANNEAL_STEPS_PER_CELL = 20000
ANNEAL_START_UM = 60.0
ANNEAL_END_UM = 0.5
CELL_PREFIX = "sky130_fd_sc_hd__"


class Miss(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def function(master):
    return short(master).rsplit("_", 1)[0]


# Slow library: input pin capacitance and the load that each output drives within the transition target
class Library:
    def __init__(self, path):
        if not path or not os.path.isfile(path):
            raise Miss(f"MISS no slow library to rate the spare drivers by ('{path}')")
        with open(path) as handle:
            self.text = handle.read()
        self.starts = {match.group(1): match.end() for match in
                       re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', self.text)}
        self.ends = sorted(self.starts.values())
        self.memo = {}

    def cell(self, master, target=SLEW_TARGET_NS):
        if (master, target) not in self.memo:
            self.memo[(master, target)] = self.parse(master, target)
        return self.memo[(master, target)]

    def parse(self, master, target):
        start = self.starts.get(master)
        if start is None:
            return None
        index = bisect.bisect_right(self.ends, start)
        body = self.text[start:self.ends[index] if index < len(self.ends) else len(self.text)]
        capacitance = {}
        drive = {}
        pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for number, match in enumerate(pins):
            text = body[match.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            direction = re.search(r'direction\s*:\s*"?(\w+)', text)
            if direction and direction.group(1) == "input":
                value = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', text)
                capacitance[match.group(1)] = float(value.group(1)) if value else 0.0
            elif direction and direction.group(1) == "output":
                loads = [self.load_at_target(table, target) for table in re.findall(
                    r'(?:rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}', text, re.S)]
                limit = re.search(r'max_capacitance\s*:\s*([0-9.eE+-]+)', text)
                if limit:
                    loads.append(float(limit.group(1)))
                if loads:
                    drive[match.group(1)] = min(loads)
        return capacitance, drive

    # Load, pF, at which one transition table reaches the target from the input slew nearest the chosen one
    @staticmethod
    def load_at_target(table, target):
        first = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]+)"', table).group(1).split(",")]
        second = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]+)"', table).group(1).split(",")]
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r'"([^"]+)"', re.search(r'values\s*\((.*?)\)\s*;', table, re.S).group(1))]
        row = rows[min(range(len(first)), key=lambda index: abs(first[index] - INPUT_SLEW_NS))]
        if row[0] >= target:
            return second[0]
        for index in range(1, len(second)):
            if row[index] >= target:
                share = (target - row[index - 1]) / (row[index] - row[index - 1])
                return second[index - 1] + share * (second[index] - second[index - 1])
        return second[-1]

    def pin_capacitance(self, master, pin):
        cell = self.cell(master)
        return cell[0].get(pin, 0.0) if cell else 0.0

    # Load, fF, that a master's output carries; a master the library lacks counts as unrated
    def drive_ff(self, master, target=SLEW_TARGET_NS):
        cell = self.cell(master, target)
        if not cell or not cell[1]:
            return None
        return 1000.0 * min(cell[1].values())


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Minimum-cost assignment of rows to distinct columns (rows no more than columns), by shortest augmenting paths
# with potentials; a cost of FORBIDDEN or more marks a pair that may not be taken
FORBIDDEN = 1e9


def min_cost_assignment(cost):
    rows = len(cost)
    columns = len(cost[0]) if rows else 0
    infinity = float("inf")
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        done = [False] * (columns + 1)
        while True:
            done[column] = True
            current_row = owner[column]
            delta = infinity
            next_column = 0
            line = cost[current_row - 1]
            base = row_potential[current_row]
            for candidate in range(1, columns + 1):
                if done[candidate]:
                    continue
                reduced = line[candidate - 1] - base - column_potential[candidate]
                if reduced < least[candidate]:
                    least[candidate] = reduced
                    way[candidate] = column
                if least[candidate] < delta:
                    delta = least[candidate]
                    next_column = candidate
            for candidate in range(columns + 1):
                if done[candidate]:
                    row_potential[owner[candidate]] += delta
                    column_potential[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


# Start database: ports, cells with their places, pins with their nets
class Layout:
    def __init__(self, path):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.directions = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.nets = set()
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell":
                    self.cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif fields[0] == "pin":
                    _, inst, pin, direction, net = fields
                    self.pins[inst][pin] = net
                    self.directions[(inst, pin)] = direction
                    if net != "-":
                        self.nets.add(net)
                        if direction == "OUTPUT":
                            self.drivers[net].append((inst, pin))
                        else:
                            self.loads[net].append((inst, pin))
                elif fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net != "-":
                        self.nets.add(net)
                        if direction == "INPUT":
                            self.drivers[net].append(("PORT", name))
                        else:
                            self.loads[net].append(("PORT", name))
        # Names in the database escape brackets; bindings name cells, registers and nets without the escapes
        self.cell_names = {plain(name): name for name in self.cells}
        self.net_names = {plain(name): name for name in self.nets}
        self.register_names = {}
        for name in self.cells:
            if self.is_sequential(name):
                self.register_names.setdefault(plain(name).split("$")[0], name)
        self.forward_memo = {}

    def master(self, inst):
        return self.cells[inst][0]

    def place(self, inst):
        return self.cells[inst][1:]

    def is_sequential(self, inst):
        if inst == "PORT":
            return True
        return bool(CLOCK_PINS & set(self.pins[inst])) or not self.master(inst).startswith(CELL_PREFIX)

    def is_buffer(self, inst):
        return bool(BUFFER_MASTER.search(self.master(inst)))

    def find_cell(self, name):
        if name in self.cell_names:
            return self.cell_names[name]
        return self.register_names.get(name)

    def find_net(self, name):
        return self.net_names.get(name)

    # Endpoints a cell reaches forward through logic: (register, pin) pairs and output ports
    def forward(self, inst):
        if inst in self.forward_memo:
            return self.forward_memo[inst]
        self.forward_memo[inst] = set()
        found = set()
        for pin, net in self.pins[inst].items():
            if self.directions[(inst, pin)] != "OUTPUT" or net == "-":
                continue
            for load, load_pin in self.loads[net]:
                if self.is_sequential(load):
                    found.add((load, load_pin))
                else:
                    found |= self.forward(load)
        self.forward_memo[inst] = found
        return found


# Patch netlist as synthesis writes it: one flat module of library cells
class Patch:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            raise Miss(f"MISS patch netlist {path}: no module")
        self.name = header.group(1)
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
            bits = []
            for name in [n.strip() for n in names.split(",")]:
                if width:
                    high, low = [int(v) for v in re.findall(r"\d+", width)]
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    bits.append(name)
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.alias = {}
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+?)\s*;", text):
            self.alias[left.strip()] = right.strip()
        self.cells = {}
        for master, name, body in re.findall(r"\b(sky130_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", text, re.S):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                pins[pin] = self.resolve(net)
            self.cells[name.lstrip("\\")] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        if re.fullmatch(r"1'[bh]0|1'd0|0", net):
            return "1'b0"
        if re.fullmatch(r"1'[bh]1|1'd1|1", net):
            return "1'b1"
        return net


def expand(text):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", text)
    if not match:
        return [text]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


# Bindings: one line each, "input PORT register NAME", "input PORT pin INST/PIN", "input PORT net NAME",
# "output PORT pin INST/PIN" or "output PORT loads INST/PIN cone REGISTERS"; a bus binds bit by bit
def read_bindings(path):
    bindings = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            where = f"{path}:{number}"
            if len(words) == 4 and words[0] == "input" and words[2] in ("register", "pin", "net"):
                ports = expand(words[1])
                targets = expand(words[3]) if words[2] != "pin" else expand_pin(words[3])
            elif len(words) == 4 and words[0] == "output" and words[2] == "pin":
                ports, targets = expand(words[1]), expand_pin(words[3])
            elif len(words) == 6 and words[0] == "output" and words[2] == "loads" and words[4] == "cone":
                ports, targets = expand(words[1]), [(words[3], words[5])] * len(expand(words[1]))
            else:
                raise Miss(f"MISS binding {where}: cannot read '{line}'")
            if len(targets) != len(ports):
                raise Miss(f"MISS binding {where}: {len(ports)} port bits against {len(targets)} targets")
            for port, target in zip(ports, targets):
                bindings.append((words[0], port, words[2], target, where))
    return bindings


def expand_pin(text):
    inst, _, pin = text.rpartition("/")
    return [f"{name}/{pin}" for name in expand(inst)]


# Patch constraints: the clock period and the port delays, as read_sdc would take them from a plain file
def read_constraints(path):
    period = None
    delays = {"input": [], "output": []}
    if not path:
        return period, delays
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            match = re.search(r"create_clock .*-period\s+([0-9.]+)", line)
            if match:
                period = float(match.group(1))
            match = re.match(r"set_(input|output)_delay\s+([0-9.]+)\s.*get_ports\s+\{?([^}\]]+)", line)
            if match:
                for pattern in match.group(3).split():
                    delays[match.group(1)].append((re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$"),
                                                   float(match.group(2))))
    return period, delays


class Mapper:
    def __init__(self, layout, patch, bindings, reach, prefix, library,
                 constraints=(None, {"input": [], "output": []})):
        self.layout = layout
        self.library = library
        self.patch = patch
        self.reach = reach
        self.prefix = prefix
        self.bindings = bindings
        self.input_net = {}
        self.input_place = {}
        self.replaced = {}
        self.notes = []
        self.period, self.delays = constraints

    def pin_cell(self, text, where):
        inst_name, _, pin = text.rpartition("/")
        inst = self.layout.find_cell(inst_name)
        if inst is None:
            raise Miss(f"MISS {where}: no cell or register {inst_name} in the database")
        if pin not in self.layout.pins[inst]:
            raise Miss(f"MISS {where}: cell {inst} ({short(self.layout.master(inst))}) has no pin {pin}")
        return inst, pin

    # Resolve every binding against the database
    def bind(self):
        ports = set(self.patch.inputs) | set(self.patch.outputs)
        bound = set()
        for kind, port, how, target, where in self.bindings:
            if port not in ports:
                raise Miss(f"MISS {where}: the patch has no port {port}")
            if port in bound:
                raise Miss(f"MISS {where}: port {port} is bound twice")
            bound.add(port)
            if kind == "input" and port not in self.patch.inputs:
                raise Miss(f"MISS {where}: {port} is not an input of the patch")
            if kind == "output" and port not in self.patch.outputs:
                raise Miss(f"MISS {where}: {port} is not an output of the patch")
            if how == "register":
                inst = self.layout.find_cell(target)
                if inst is None or not self.layout.is_sequential(inst):
                    raise Miss(f"MISS {where}: no register {target} in the database")
                net = self.layout.pins[inst].get("Q", "-")
                if net == "-":
                    raise Miss(f"MISS {where}: register {target} has no Q net")
                self.input_net[port] = net
                self.input_place[port] = self.layout.place(inst)
            elif how == "net":
                net = self.layout.find_net(target)
                if net is None:
                    raise Miss(f"MISS {where}: no net {target} in the database")
                self.input_net[port] = net
                driver = self.layout.drivers[net]
                self.input_place[port] = self.layout.place(driver[0][0]) if driver and driver[0][0] != "PORT" \
                    else self.centroid(self.layout.loads[net])
            elif how == "pin" and kind == "input":
                inst, pin = self.pin_cell(target, where)
                net = self.layout.pins[inst][pin]
                if net == "-":
                    raise Miss(f"MISS {where}: pin {inst}/{pin} is open")
                self.input_net[port] = net
                self.input_place[port] = self.layout.place(inst)
            elif how == "pin":
                inst, pin = self.pin_cell(target, where)
                if self.layout.directions[(inst, pin)] == "OUTPUT":
                    raise Miss(f"MISS {where}: {inst}/{pin} is an output; a patch output replaces input pins")
                self.replaced[port] = [(inst, pin)]
            else:
                self.replaced[port] = self.cone_loads(target[0], target[1], where)
        for port in self.patch.inputs + self.patch.outputs:
            if port not in bound:
                raise Miss(f"MISS patch port {port} has no binding")
        taken = {}
        for port, pins in self.replaced.items():
            for pin in pins:
                if pin in taken:
                    raise Miss(f"MISS pin {pin[0]}/{pin[1]} is driven twice, by patch outputs {taken[pin]} and {port}")
                taken[pin] = port

    def centroid(self, pins):
        places = [self.layout.place(inst) for inst, _ in pins if inst != "PORT"]
        if not places:
            return (0.0, 0.0)
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Loads of the net on a driver pin, followed through buffers, that lie in the fan-in cones of some registers
    def cone_loads(self, driver_text, pattern, where):
        inst, pin = self.pin_cell(driver_text, where)
        if self.layout.directions[(inst, pin)] != "OUTPUT":
            raise Miss(f"MISS {where}: {inst}/{pin} drives no net")
        regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        targets = {name for short_name, name in self.layout.register_names.items() if regex.match(short_name)}
        if not targets:
            raise Miss(f"MISS {where}: no register matches {pattern}")

        def is_target(endpoint):
            return endpoint[0] in targets and endpoint[1] in DATA_PINS

        found = []

        def visit(net, depth):
            for load, load_pin in self.layout.loads[net]:
                if load == "PORT":
                    continue
                if self.layout.is_sequential(load):
                    if is_target((load, load_pin)):
                        found.append((load, load_pin))
                    continue
                reached = self.layout.forward(load)
                inside = {endpoint for endpoint in reached if is_target(endpoint)}
                if not inside:
                    continue
                if inside == reached:
                    found.append((load, load_pin))
                elif self.layout.is_buffer(load) and depth < 16:
                    visit(self.layout.pins[load][next(p for p in self.layout.pins[load]
                                                      if self.layout.directions[(load, p)] == "OUTPUT")], depth + 1)
                else:
                    outside = sorted(endpoint[0] + "/" + endpoint[1] for endpoint in reached - inside)
                    raise Miss(f"MISS {where}: load {load}/{load_pin} of net {net} also reaches {outside[0]}, "
                               f"outside {pattern}")

        visit(self.layout.pins[inst][pin], 0)
        if not found:
            raise Miss(f"MISS {where}: the net on {inst}/{pin} has no load in the cones of {pattern}")
        reached = {load for load, _ in found}
        self.notes.append(f"cone: {len(found)} loads of the net on {inst}/{pin} lie in the cones of "
                          f"{len(targets)} registers {pattern} ({len(reached)} cells)")
        return found

    # Spare cells: free while every input is on its group's tie net and every output is open
    def free_spares(self):
        spares = collections.defaultdict(list)
        ties = {}
        for inst, (master, x, y) in self.layout.cells.items():
            match = re.match(r"(spare_g\d+)_", inst)
            if not match:
                continue
            group = match.group(1)
            pins = self.layout.pins[inst]
            if short(master) == "conb_1":
                ties[group] = (inst, pins.get("LO", "-"), pins.get("HI", "-"))
                continue
            inputs = [net for pin, net in pins.items() if self.layout.directions[(inst, pin)] != "OUTPUT"]
            outputs = [net for pin, net in pins.items() if self.layout.directions[(inst, pin)] == "OUTPUT"]
            if all(net == f"{group}_tie_low" for net in inputs) and all(net == "-" for net in outputs):
                spares[short(master)].append((inst, group, x, y))
        return spares, ties

    def check_patch(self):
        drivers = collections.defaultdict(list)
        loads = collections.Counter()
        for name, (master, pins) in self.patch.cells.items():
            for pin, net in pins.items():
                if is_output_pin(master, pin):
                    drivers[net].append(name)
                else:
                    loads[net] += 1
        for net, names in drivers.items():
            if len(names) > 1:
                raise Miss(f"MISS patch net {net} is driven twice, by {' and '.join(names)}")
            if net in self.patch.inputs:
                raise Miss(f"MISS patch input {net} is driven by {names[0]}")
        for port in self.patch.outputs:
            net = self.patch.resolve(port)
            if net not in drivers and net not in self.patch.inputs and not net.startswith("1'b"):
                raise Miss(f"MISS patch output {port} is driven by no cell")
        outputs = {self.patch.resolve(port) for port in self.patch.outputs}
        for net, names in drivers.items():
            if loads[net] == 0 and net not in outputs:
                raise Miss(f"MISS patch cell {names[0]} drives {net}, which nothing reads")
        self.patch_drivers = drivers

    # Spare masters a patch cell can take: its own, another drive of its function, and the stand-ins
    def options(self, master, masters):
        found = []
        for candidate in masters:
            if function(candidate) == function(master):
                found.append((candidate, None, 0.0 if candidate == master else DRIVE_PENALTY))
        for stand_in, pin_map in STAND_INS.get(function(master), []):
            for candidate in masters:
                if function(candidate) == stand_in:
                    found.append((candidate, pin_map, STAND_IN_PENALTY))
        return found

    # Nets of the patch: fixed places on each, the patch cells on it, its driver, and the layout net it taps
    def model(self):
        self.fixed = collections.defaultdict(list)
        self.tapped = {}
        for port, net in self.input_net.items():
            self.tapped[self.patch.resolve(port)] = net
            self.fixed[self.patch.resolve(port)].append(self.input_place[port])
        for port, pins in self.replaced.items():
            self.fixed[self.patch.resolve(port)].extend(self.layout.place(inst) for inst, _ in pins)
        self.nets = collections.defaultdict(list)
        self.driver = {}
        self.timing_pins = set()
        for name, (master, pins) in self.patch.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if name not in self.nets[net]:
                    self.nets[net].append(name)
                if is_output_pin(master, pin):
                    self.driver[net] = name
                elif pin in CLOCK_PINS | {"RESET_B", "SET_B"}:
                    self.timing_pins.add(net)

    # Places of every pin of a tapped layout net, and the load it carries before the patch, fF
    def tap(self, net):
        if net not in self.tap_memo:
            layout_net = self.tapped[net]
            pins = self.layout.drivers[layout_net] + self.layout.loads[layout_net]
            places = [self.layout.place(inst) for inst, _ in pins if inst != "PORT"]
            load = WIRE_FF_PER_UM * ROUTE_FACTOR * hpwl(places) + 1000.0 * sum(
                self.library.pin_capacitance(self.layout.master(inst), pin)
                for inst, pin in self.layout.loads[layout_net] if inst != "PORT")
            self.tap_memo[net] = (places, load)
        return self.tap_memo[net]

    def nearest_tap(self, net, place):
        key = (net, place)
        if key not in self.nearest_memo:
            places = self.tap(net)[0]
            self.nearest_memo[key] = min((abs(x - place[0]) + abs(y - place[1]) for x, y in places), default=0.0)
        return self.nearest_memo[key]

    # Pin load of a net of the patch, fF: the patch cells' inputs and the layout pins it takes over
    def pin_load(self, net):
        load = 0.0
        for name in self.nets.get(net, []):
            master, pins = self.patch.cells[name]
            load += sum(self.library.pin_capacitance(master, pin) for pin, other in pins.items()
                        if other == net and not is_output_pin(master, pin))
        for port, pins in self.replaced.items():
            if self.patch.resolve(port) == net:
                load += sum(self.library.pin_capacitance(self.layout.master(inst), pin) for inst, pin in pins)
        return 1000.0 * load

    # Load over what the driver carries, as um of wire
    def excess(self, load, master):
        capacity = self.library.drive_ff(CELL_PREFIX + master)
        if capacity is None:
            return 0.0
        return max(0.0, load - capacity) / (WIRE_FF_PER_UM * ROUTE_FACTOR)

    # Weighted wire of one net with the cells at some places, and the drive penalty of its driver
    def net_cost(self, net, position, masters):
        weight = self.weights.get(net, 1.0)
        if net in self.tapped:
            return weight * sum(self.nearest_tap(net, position[name]) for name in self.nets[net])
        length = hpwl(self.fixed.get(net, []) + [position[name] for name in self.nets[net]])
        cost = weight * length
        driver = self.driver.get(net)
        if driver is not None and net not in self.timing_pins:
            load = WIRE_FF_PER_UM * ROUTE_FACTOR * length + self.pin_loads[net]
            cost += LONG_NET_WEIGHT * self.excess(load, masters[driver])
        return cost

    # Cost of a whole mapping: every net's weighted wire and drive penalty, and the stand-ins' penalties
    def total_cost(self, chosen):
        position = {name: self.spare_xy[entry[0]] for name, entry in chosen.items()}
        masters = {name: entry[2] for name, entry in chosen.items()}
        total = sum(entry[5] for entry in chosen.values())
        return total + sum(self.net_cost(net, position, masters) for net in self.nets)

    # Place each patch cell at the mean of what it connects to, with the fixed points as anchors
    def relax(self):
        position = {name: self.start for name in self.patch.cells}
        for _ in range(200):
            for name, (_, pins) in self.patch.cells.items():
                points = []
                for net in sorted(set(pins.values())):
                    points += self.fixed.get(net, [])
                    points += [position[other] for other in self.nets.get(net, []) if other != name]
                if points:
                    position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return position

    # Weigh each net by how little slack the rough timing gives it
    def weigh(self, position):
        self.weights = {}
        for net, slack in self.slacks(position, self.fixed, self.nets).items():
            self.weights[net] = 1.0 + 10.0 * max(0.0, TIGHT_SLACK_NS - slack) / TIGHT_SLACK_NS

    # One minimum-cost assignment of the whole patch, each cell priced at each spare within reach of its anchor
    # with the other cells where the last round put them
    def solve(self, anchors, position, masters):
        names = sorted(self.patch.cells)
        rows = []
        for name in names:
            master, pins = self.patch.cells[name]
            cell_nets = [net for net in sorted(set(pins.values())) if not net.startswith("1'b")]
            held_place, held_master = position[name], masters[name]
            priced = []
            for spare_master, pin_map, penalty in self.options(short(master), self.spares):
                for inst, group, x, y in self.spares[spare_master]:
                    if math.hypot(x - anchors[name][0], y - anchors[name][1]) > self.reach:
                        continue
                    position[name] = (x, y)
                    masters[name] = spare_master
                    cost = penalty + sum(self.net_cost(net, position, masters) for net in cell_nets)
                    priced.append((cost, inst, spare_master, pin_map, penalty))
            position[name] = held_place
            masters[name] = held_master
            if not priced:
                free = sum(len(self.spares[spare_master]) for spare_master, _, _ in
                           self.options(short(master), self.spares))
                raise Miss(f"MISS patch cell {name} ({short(master)}): no free spare of {short(master)} or its "
                           f"stand-ins within {self.reach:.0f} um of ({anchors[name][0]:.1f}, "
                           f"{anchors[name][1]:.1f}); {free} free in the whole layout")
            # A cell with as many candidates as the patch has cells can always be matched, so the rest are dropped
            priced.sort()
            rows.append(priced[:len(names) + 8])
        columns = sorted({entry[1] for row in rows for entry in row})
        index = {inst: number for number, inst in enumerate(columns)}
        matrix = []
        for row in rows:
            line = [FORBIDDEN] * len(columns)
            for cost, inst, *_ in row:
                line[index[inst]] = cost
            matrix.append(line)
        picked = min_cost_assignment(matrix)
        chosen = {}
        for name, row, column in zip(names, rows, picked):
            entry = next((entry for entry in row if column is not None and entry[1] == columns[column]), None)
            if entry is None:
                master = short(self.patch.cells[name][0])
                within = len({entry[1] for entry in row})
                raise Miss(f"MISS patch cell {name} ({master}): no free spare of {master} or its stand-ins is left "
                           f"within {self.reach:.0f} um of ({anchors[name][0]:.1f}, {anchors[name][1]:.1f}); "
                           f"{within} lie there and other cells of the patch take them")
            cost, inst, spare_master, pin_map, penalty = entry
            chosen[name] = (inst, self.spare_group[inst], spare_master, pin_map, 0.0, penalty)
        return chosen

    # Assign the whole patch, round by round, until the assignment stops changing
    def place_patch(self):
        self.model()
        self.pin_loads = {net: self.pin_load(net) for net in self.nets}
        anchors = self.relax()
        self.weigh(anchors)
        position = dict(anchors)
        masters = {name: short(master) for name, (master, _) in self.patch.cells.items()}
        best = None
        previous = None
        for _ in range(ASSIGN_ROUNDS):
            chosen = self.solve(anchors, position, masters)
            position = {name: self.spare_xy[entry[0]] for name, entry in chosen.items()}
            masters = {name: entry[2] for name, entry in chosen.items()}
            cost = self.total_cost(chosen)
            if best is None or cost < best[0] - 0.01:
                best = (cost, chosen)
            picked = {name: entry[0] for name, entry in chosen.items()}
            if picked == previous:
                break
            previous = picked

        # Take the cheaper of the assignment and a greedy build after descent, then anneal it
        first = best[0]
        results = []
        for start in (best[1], self.construct(anchors)):
            if start:
                chosen = self.descend(dict(start), anchors)
                results.append((self.total_cost(chosen), len(results), chosen))
        chosen = self.descend(self.anneal(min(results)[2], anchors), anchors)
        return chosen, anchors, first

    # Build the patch one cell at a time: re-centre the cells left, then place the cell that would lose most by
    # waiting on its cheapest spare, provided the cells left can still each find a spare
    def construct(self, anchors):
        found = self.candidates(anchors)
        for name in found:
            found[name].sort(key=lambda entry: math.hypot(self.spare_xy[entry[0]][0] - anchors[name][0],
                                                          self.spare_xy[entry[0]][1] - anchors[name][1]))
        position = dict(anchors)
        masters = {name: short(master) for name, (master, _) in self.patch.cells.items()}
        cell_nets = {name: [net for net in sorted(set(pins.values())) if net in self.nets]
                     for name, (_, pins) in self.patch.cells.items()}
        chosen = {}
        taken = set()
        left = sorted(self.patch.cells)
        while left:
            for _ in range(30):
                for name in left:
                    points = []
                    for net in cell_nets[name]:
                        points += self.fixed.get(net, [])
                        points += [position[other] for other in self.nets[net] if other != name]
                    if points:
                        position[name] = (sum(x for x, _ in points) / len(points),
                                          sum(y for _, y in points) / len(points))
            ranked = []
            for name in left:
                held = (position[name], masters[name])
                priced = []
                for inst, spare_master, pin_map, penalty in found[name]:
                    if inst in taken:
                        continue
                    position[name] = self.spare_xy[inst]
                    masters[name] = spare_master
                    priced.append((penalty + sum(self.net_cost(net, position, masters) for net in cell_nets[name]),
                                   inst, spare_master, pin_map, penalty))
                    if len(priced) == CONSTRUCT_OPTIONS:
                        break
                position[name], masters[name] = held
                priced.sort()
                regret = priced[1][0] - priced[0][0] if len(priced) > 1 else float("inf")
                ranked.append((-regret, name, priced))
            ranked.sort(key=lambda entry: entry[:2])
            _, name, priced = ranked[0]
            rest = [other for other in left if other != name]
            for cost, inst, spare_master, pin_map, penalty in priced:
                if self.matchable(rest, found, taken | {inst}):
                    break
            else:
                return {}
            chosen[name] = (inst, self.spare_group[inst], spare_master, pin_map, 0.0, penalty)
            taken.add(inst)
            position[name] = self.spare_xy[inst]
            masters[name] = spare_master
            left = rest
        return chosen

    # Whether each of some cells can still take a distinct free spare, by augmenting paths
    @staticmethod
    def matchable(names, found, taken):
        owner = {}

        def seat(name, seen):
            for inst, *_ in found[name]:
                if inst in taken or inst in seen:
                    continue
                seen.add(inst)
                if inst not in owner or seat(owner[inst], seen):
                    owner[inst] = name
                    return True
            return False

        return all(seat(name, set()) for name in names)

    # Spares each patch cell may take: compatible and within reach of its anchor
    def candidates(self, anchors):
        found = {}
        for name, (master, _) in self.patch.cells.items():
            found[name] = []
            for spare_master, pin_map, penalty in self.options(short(master), self.spares):
                for inst, group, x, y in self.spares[spare_master]:
                    if math.hypot(x - anchors[name][0], y - anchors[name][1]) <= self.reach:
                        found[name].append((inst, spare_master, pin_map, penalty))
        return found

    # Refine by annealing: move a cell to another free spare, or swap two cells, taking every change that lowers
    # the cost and, early on, some that raise it, so that the patch can leave a local minimum. The seed is fixed,
    # so that a mapping is repeatable.
    def anneal(self, chosen, anchors):
        found = self.candidates(anchors)
        option = {name: {inst: (spare_master, pin_map, penalty) for inst, spare_master, pin_map, penalty in entries}
                  for name, entries in found.items()}
        position = {name: self.spare_xy[entry[0]] for name, entry in chosen.items()}
        masters = {name: entry[2] for name, entry in chosen.items()}
        owner = {entry[0]: name for name, entry in chosen.items()}
        cell_nets = {name: [net for net in sorted(set(pins.values())) if net in self.nets]
                     for name, (_, pins) in self.patch.cells.items()}

        def local(names):
            nets = {net for name in names for net in cell_nets[name]}
            return sum(chosen[name][5] for name in names) + \
                sum(self.net_cost(net, position, masters) for net in nets)

        def put(name, inst):
            spare_master, pin_map, penalty = option[name][inst]
            chosen[name] = (inst, self.spare_group[inst], spare_master, pin_map, 0.0, penalty)
            position[name] = self.spare_xy[inst]
            masters[name] = spare_master
            owner[inst] = name

        names = sorted(self.patch.cells)
        generator = random.Random(1)
        steps = ANNEAL_STEPS_PER_CELL * len(names)
        for step in range(steps):
            temperature = ANNEAL_START_UM * (ANNEAL_END_UM / ANNEAL_START_UM) ** (step / steps)
            name = generator.choice(names)
            inst = generator.choice(found[name])[0]
            current = chosen[name][0]
            if inst == current:
                continue
            other = owner.get(inst)
            if other is not None and current not in option[other]:
                continue
            moved = [name] if other is None else [name, other]
            before = local(moved)
            del owner[current]
            put(name, inst)
            if other is not None:
                put(other, current)
            delta = local(moved) - before
            if delta <= 0 or generator.random() < math.exp(-delta / temperature):
                continue
            if other is not None:
                put(other, inst)
            else:
                del owner[inst]
            put(name, current)
        return chosen

    # Finish with plain descent: every swap of two cells and every move to a free spare that lowers the cost
    def descend(self, chosen, anchors):
        found = self.candidates(anchors)
        option = {name: {inst: (spare_master, pin_map, penalty) for inst, spare_master, pin_map, penalty in entries}
                  for name, entries in found.items()}
        position = {name: self.spare_xy[entry[0]] for name, entry in chosen.items()}
        masters = {name: entry[2] for name, entry in chosen.items()}
        owner = {entry[0]: name for name, entry in chosen.items()}
        cell_nets = {name: [net for net in sorted(set(pins.values())) if net in self.nets]
                     for name, (_, pins) in self.patch.cells.items()}

        def local(names):
            nets = {net for name in names for net in cell_nets[name]}
            return sum(chosen[name][5] for name in names) + \
                sum(self.net_cost(net, position, masters) for net in nets)

        def put(name, inst):
            spare_master, pin_map, penalty = option[name][inst]
            chosen[name] = (inst, self.spare_group[inst], spare_master, pin_map, 0.0, penalty)
            position[name] = self.spare_xy[inst]
            masters[name] = spare_master
            owner[inst] = name

        names = sorted(self.patch.cells)
        for _ in range(20):
            gained = False
            for name in names:
                for inst in option[name]:
                    current = chosen[name][0]
                    other = owner.get(inst)
                    if inst == current or (other is not None and current not in option[other]):
                        continue
                    moved = [name] if other is None else [name, other]
                    before = local(moved)
                    del owner[current]
                    put(name, inst)
                    if other is not None:
                        put(other, current)
                    if local(moved) < before - 0.01:
                        gained = True
                        continue
                    if other is not None:
                        put(other, inst)
                    else:
                        del owner[inst]
                    put(name, current)
            if not gained:
                break
        return chosen

    # Nets whose load passes what their driver carries: a patch cell's output, or a layout net that the patch taps
    def overloaded(self, chosen):
        position = {name: self.spare_xy[entry[0]] for name, entry in chosen.items()}
        found = []
        for net, names in self.nets.items():
            # A net whose patch loads are all buffers put in by an earlier round is not buffered again
            loads = [name for name in names if name != self.driver.get(net)]
            if net in self.timing_pins or all(name in self.drive_cells for name in loads):
                continue
            if net in self.tapped:
                drivers = self.layout.drivers[self.tapped[net]]
                if not drivers or drivers[0][0] == "PORT":
                    continue
                master = short(self.layout.master(drivers[0][0]))
                places, before = self.tap(net)
                added = sum(self.nearest_tap(net, position[name]) for name in names)
                load = before + WIRE_FF_PER_UM * ROUTE_FACTOR * added + self.pin_loads[net]
                capacity = self.library.drive_ff(CELL_PREFIX + master, TAP_SLEW_NS)
                if capacity is not None and \
                        load > max(capacity, before + WIRE_FF_PER_UM * ROUTE_FACTOR * TAP_ALLOWANCE_UM):
                    found.append((net, "tapped", master, load, capacity))
            elif net in self.driver:
                master = chosen[self.driver[net]][2]
                length = hpwl(self.fixed.get(net, []) + [position[name] for name in names])
                load = WIRE_FF_PER_UM * ROUTE_FACTOR * length + self.pin_loads[net]
                capacity = self.library.drive_ff(CELL_PREFIX + master)
                if capacity is not None and load > capacity:
                    found.append((net, "driven", master, load, capacity))
        return found

    # Put a spare buffer ahead of the patch's loads on an overloaded net: the smallest that carries the load
    def insert_buffer(self, net, kind, load):
        buffers = sorted((self.library.drive_ff(CELL_PREFIX + master), master) for master in self.spares
                         if function(master) == "buf" and self.spares[master])
        if not buffers:
            return None
        master = next((master for capacity, master in buffers if capacity >= load), buffers[-1][1])
        label = re.sub(r"[^A-Za-z0-9_]+", "_", net).strip("_")
        name = f"drive_{label}"
        inner = f"{net}_drive"
        while name in self.patch.cells or inner in self.nets:
            name += "_"
            inner += "_"
        if kind == "driven":
            driver_master, pins = self.patch.cells[self.driver[net]]
            for pin in pins:
                if pins[pin] == net and is_output_pin(driver_master, pin):
                    pins[pin] = inner
            self.patch.cells[name] = (CELL_PREFIX + master, {"A": inner, "X": net})
        else:
            for cell_master, pins in self.patch.cells.values():
                for pin in pins:
                    if pins[pin] == net and not is_output_pin(cell_master, pin):
                        pins[pin] = inner
            self.patch.cells[name] = (CELL_PREFIX + master, {"A": net, "X": inner})
        self.drive_cells.add(name)
        return name, master

    # Map the whole patch; then buffer each net that its driver can't carry and map again
    def assign(self):
        spares, ties = self.free_spares()
        self.ties = ties
        self.spares = spares
        self.spare_xy = {inst: (x, y) for entries in spares.values() for inst, _, x, y in entries}
        self.spare_group = {inst: group for entries in spares.values() for inst, group, _, _ in entries}
        self.tap_memo = {}
        self.nearest_memo = {}
        self.drive_cells = set()
        mix = {short(master) for inst, (master, _, _) in self.layout.cells.items() if inst.startswith("spare_g")}
        for name, (master, _) in sorted(self.patch.cells.items()):
            if short(master) not in mix:
                raise Miss(f"MISS patch cell {name}: {short(master)} is not in the spare mix ({', '.join(sorted(mix))})")
        self.model()
        all_fixed = [place for places in self.fixed.values() for place in places]
        if not all_fixed:
            raise Miss("MISS the patch connects to nothing in the database")
        self.start = (sum(x for x, _ in all_fixed) / len(all_fixed), sum(y for _, y in all_fixed) / len(all_fixed))
        around = collections.Counter(master for master, entries in spares.items() for _, _, x, y in entries
                                     if math.hypot(x - self.start[0], y - self.start[1]) <= self.reach)
        self.notes.append(f"free spares within {self.reach:.0f} um of the patch's centre ({self.start[0]:.0f}, "
                          f"{self.start[1]:.0f}): " + ", ".join(f"{count} {master}" for master, count in
                                                                 sorted(around.items())))

        chosen, anchors, first = self.place_patch()
        self.notes.append(f"{len(self.patch.cells)} cells assigned at once: cost {first:.0f} um after the "
                          f"assignment rounds, {self.total_cost(chosen):.0f} um after annealing")
        for _ in range(BUFFER_ROUNDS):
            over = sorted(self.overloaded(chosen), key=lambda entry: entry[4] - entry[3])
            if not over:
                break

            # Buffer the worst nets first; where the patch no longer maps with every buffer, try half as many
            saved = {name: (master, dict(pins)) for name, (master, pins) in self.patch.cells.items()}
            count = len(over)
            while count:
                inserted = []
                for net, kind, master, load, capacity in over[:count]:
                    added = self.insert_buffer(net, kind, load)
                    if added is not None:
                        inserted.append(f"{added[1]} on {net} ({kind}, {load:.0f} fF against {capacity:.0f} fF "
                                        f"of {master})")
                if not inserted:
                    break
                try:
                    chosen, anchors, first = self.place_patch()
                    break
                except Miss as miss:
                    self.patch.cells = {name: (master, dict(pins)) for name, (master, pins) in saved.items()}
                    self.model()
                    self.notes.append(f"{len(inserted)} buffers do not map with the patch, so {count // 2} are tried")
                    inserted = []
                    count //= 2
            if not inserted:
                self.notes.append("no spare buffer maps on the overloaded nets")
                break
            for line in inserted:
                self.notes.append(f"drive: spare {line}")
        for net, kind, master, load, capacity in self.overloaded(chosen):
            self.notes.append(f"drive: net {net} still carries {load:.0f} fF against the {capacity:.0f} fF of "
                              f"its driver {master}")
        self.chosen = {name: entry[:5] for name, entry in chosen.items()}
        self.finish(anchors)

    # Final figures: distance of each cell from the mean place of what it connects to, the longest net, timing
    def finish(self, anchors):
        position = {name: self.spare_xy[entry[0]] for name, entry in self.chosen.items()}
        longest = max((hpwl(self.fixed.get(net, []) + [position[name] for name in names]), net)
                      for net, names in self.nets.items() if net not in self.tapped)
        self.notes.append(f"longest patch net {longest[1]}, {longest[0]:.0f} um by its bounding box")
        estimate = self.slacks(position, self.fixed, self.nets)
        if estimate:
            net, slack = min(estimate.items(), key=lambda item: item[1])
            self.notes.append(f"rough timing of the patch: least slack {slack:.2f} ns, on {net}")
        for name, (spare, group, master, pin_map, _) in self.chosen.items():
            anchor = self.anchor_of(name, self.fixed, self.nets)
            self.chosen[name] = (spare, group, master, pin_map, math.hypot(position[name][0] - anchor[0],
                                                                           position[name][1] - anchor[1]))

    # Slack of each patch net by the rough delays, from the cells' places and the fixed points of each net
    def slacks(self, position, fixed, nets):
        if self.period is None:
            return {}

        def length(net):
            points = list(fixed.get(net, [])) + [position[name] for name in nets.get(net, [])]
            if len(points) < 2:
                return 0.0
            return max(x for x, _ in points) - min(x for x, _ in points) + \
                max(y for _, y in points) - min(y for _, y in points)

        def port_delay(kind, port, default):
            for pattern, value in self.delays[kind]:
                if pattern.match(port) or pattern.match(port.split("[")[0]):
                    return value
            return default

        drivers = {}
        for name, (master, pins) in self.patch.cells.items():
            for pin, net in pins.items():
                if is_output_pin(master, pin):
                    drivers[net] = name
        arrival = {}
        for port in self.patch.inputs:
            net = self.patch.resolve(port)
            arrival[net] = port_delay("input", port, 0.0) + WIRE_DELAY_NS_PER_UM * length(net)

        def arrive(net, depth=0):
            if net in arrival:
                return arrival[net]
            name = drivers.get(net)
            if name is None or depth > 200:
                return 0.0
            master, pins = self.patch.cells[name]
            if "CLK" in pins:
                start = CLOCK_TO_OUTPUT_NS
            else:
                start = max([arrive(other, depth + 1) for pin, other in pins.items()
                             if not is_output_pin(master, pin) and not other.startswith("1'b")] or [0.0])
            arrival[net] = start + GATE_DELAY_NS + WIRE_DELAY_NS_PER_UM * length(net)
            return arrival[net]

        required = {}
        for port in self.patch.outputs:
            net = self.patch.resolve(port)
            required[net] = min(required.get(net, self.period), self.period - port_delay("output", port, 0.0))
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in self.patch.cells.items():
                output = next((net for pin, net in pins.items() if is_output_pin(master, pin)), None)
                for pin, net in pins.items():
                    if is_output_pin(master, pin) or net.startswith("1'b") or pin in CLOCK_PINS | {"RESET_B"}:
                        continue
                    if "CLK" in pins:
                        value = self.period - SETUP_NS
                    elif output in required:
                        value = required[output] - GATE_DELAY_NS - WIRE_DELAY_NS_PER_UM * length(output)
                    else:
                        continue
                    if value < required.get(net, float("inf")) - 1e-9:
                        required[net] = value
                        changed = True
        return {net: required[net] - arrive(net) for net in required}

    # Swap cells between spares, or move one to a free spare, while that shortens the patch's wires, each net
    # weighed by how little slack the rough timing gives it
    # Mean place of everything a cell connects to, once all cells are on their spares
    def anchor_of(self, name, fixed, nets):
        points = []
        for net in sorted(set(self.patch.cells[name][1].values())):
            points += fixed.get(net, [])
            points += [self.spare_place(other) for other in nets.get(net, []) if other != name]
        if not points:
            return self.spare_place(name)
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def spare_place(self, name):
        return self.layout.place(self.chosen[name][0])

    def net_name(self, net):
        if net in self.input_net_by_patch:
            return self.input_net_by_patch[net]
        return self.prefix + "_" + re.sub(r"[^A-Za-z0-9_]+", "_", net).strip("_")

    # Edit list: new nets, then each spare's pins, then the replaced loads
    def write(self, edits_path, table_path):
        self.input_net_by_patch = {self.patch.resolve(port): net for port, net in self.input_net.items()}
        new_nets = set()
        for name, (master, pins) in self.patch.cells.items():
            for net in pins.values():
                if not net.startswith("1'b") and net not in self.input_net_by_patch:
                    new_nets.add(self.net_name(net))
        for port in self.replaced:
            net = self.patch.resolve(port)
            if net.startswith("1'b"):
                raise Miss(f"MISS patch output {port} is a constant")
        clashes = sorted(net for net in new_nets if self.layout.find_net(net) is not None)
        if clashes:
            raise Miss(f"MISS new net {clashes[0]} already exists in the database")
        lines = [f"net\t{net}" for net in sorted(new_nets)]
        high_ties = set()
        rows = []
        for name in sorted(self.patch.cells):
            master, pins = self.patch.cells[name]
            inst, group, spare_master, pin_map, distance = self.chosen[name]
            stand_in = pin_map is not None
            if pin_map is None:
                pin_map = {pin: [pin] for pin in pins}
            for pin, net in sorted(pins.items()):
                if net == "1'b0":
                    target = f"{group}_tie_low"
                elif net == "1'b1":
                    target = f"{group}_tie_high"
                    if group not in high_ties:
                        tie = self.ties.get(group)
                        if tie is None or tie[2] != "-":
                            raise Miss(f"MISS patch cell {name} needs a high tie, which group {group} can't give")
                        lines.append(f"net\t{target}")
                        lines.append(f"connect\t{tie[0]}\tHI\t{target}")
                        high_ties.add(group)
                else:
                    target = self.net_name(net)
                for spare_pin in pin_map[pin]:
                    if self.layout.directions[(inst, spare_pin)] != "OUTPUT":
                        lines.append(f"disconnect\t{inst}\t{spare_pin}")
                    lines.append(f"connect\t{inst}\t{spare_pin}\t{target}")
            x, y = self.layout.place(inst)
            rows.append((inst, short(self.layout.master(inst)), x, y, distance, name, short(master),
                         describe(master, pins, stand_in)))
        for port, loads in sorted(self.replaced.items()):
            net = self.net_name(self.patch.resolve(port))
            for inst, pin in loads:
                lines.append(f"disconnect\t{inst}\t{pin}")
                lines.append(f"connect\t{inst}\t{pin}\t{net}")
        with open(edits_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(table_path, "w") as handle:
            handle.write("spare\tmaster\tx_um\ty_um\tdistance_um\tpatch_cell\tpatch_master\tfunction\n")
            for row in sorted(rows, key=lambda row: row[0]):
                handle.write("%s\t%s\t%.2f\t%.2f\t%.1f\t%s\t%s\t%s\n" % row)
        self.rows = rows
        self.edit_count = sum(1 for line in lines if line.startswith(("connect", "disconnect")))
        self.new_net_count = len(new_nets) + len(high_ties)


def is_output_pin(master, pin):
    return pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")


def describe(master, pins, stand_in):
    output = next((net for pin, net in pins.items() if is_output_pin(master, pin)), "-")
    inputs = ", ".join(net for pin, net in sorted(pins.items()) if not is_output_pin(master, pin))
    text = f"{output} = {short(master).rsplit('_', 1)[0]}({inputs})"
    return text + " (stand-in)" if stand_in else text


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Map a synthesized patch onto the spare cells of a layout")
    parser.add_argument("dump", help="connectivity dump of the start database")
    parser.add_argument("patch", help="patch netlist synthesized onto the spare masters")
    parser.add_argument("bindings", help="bindings of the patch's ports")
    parser.add_argument("--reach", type=float, default=200.0, help="largest distance from a cell's anchor, um")
    parser.add_argument("--prefix", default="eco", help="prefix of new net names")
    parser.add_argument("--sdc", default="", help="the patch's constraints, for a rough timing of the mapping")
    parser.add_argument("--liberty", default=os.environ.get("LIB_SLOW", ""),
                        help="slow-corner library that rates the drivers (default: $LIB_SLOW)")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        print(f"eco map: reading {args.dump}")
        layout = Layout(args.dump)
        patch = Patch(args.patch)
        print(f"eco map: patch {patch.name}, {len(patch.cells)} cells, {len(patch.inputs)} input and "
              f"{len(patch.outputs)} output bits")
        bindings = read_bindings(args.bindings)
        library = Library(args.liberty)
        mapper = Mapper(layout, patch, bindings, args.reach, args.prefix, library, read_constraints(args.sdc))
        mapper.check_patch()
        mapper.bind()
        mapper.assign()
        for note in mapper.notes:
            print(f"eco map: {note}")
        mapper.write(args.edits, args.table)
    except Miss as miss:
        print(miss)
        print("eco map: FAIL")
        return 1

    # Summarise by master and group
    by_master = collections.Counter(row[1] for row in mapper.rows)
    groups = {row[0].split("_")[1] for row in mapper.rows}
    stand_ins = sum(1 for row in mapper.rows if row[7].endswith("(stand-in)"))
    print(f"eco map: {len(mapper.rows)} spares in {len(groups)} groups, "
          + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items()))
          + f"; {stand_ins} as stand-ins; farthest {max(row[4] for row in mapper.rows):.1f} um of {args.reach:.0f}")
    print(f"eco map: {mapper.edit_count} pin edits, {mapper.new_net_count} new nets; table {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
