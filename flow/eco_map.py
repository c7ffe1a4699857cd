# Patch mapping onto spare cells

import argparse
import collections
import math
import re
import sys

# Pins that a cone search enters a register by, and pins that make a cell sequential or a clock gate
DATA_PINS = {"D", "DE"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")

# Spare cells that can stand in for a master, since a group holds two of each two-input gate and a patch wants
# mostly those. Each entry maps the patch cell's pins onto the stand-in's; a stand-in pin left out keeps its tie
# to the group's low net. A stand-in pulls up through two transistors in series, so it counts as farther than a
# spare of the cell's own master by a fixed distance.
STAND_INS = {
    "nand2_1": [("o21ai_1", {"A": ["A1", "A2"], "B": ["B1"], "Y": ["Y"]}),
                ("a21oi_1", {"A": ["A1"], "B": ["A2"], "Y": ["Y"]})],
    "nor2_1": [("a21oi_1", {"A": ["A1", "A2"], "B": ["B1"], "Y": ["Y"]})],
    "inv_1": [("nand2_1", {"A": ["A", "B"], "Y": ["Y"]})],
    "buf_2": [("buf_4", {"A": ["A"], "X": ["X"]})],
    "buf_4": [("buf_2", {"A": ["A"], "X": ["X"]})],
}
STAND_IN_PENALTY = 25.0

# Rough delays at the slow corner for the patch's own timing estimate, which orders and weighs the mapping
GATE_DELAY_NS = 0.3
WIRE_DELAY_NS_PER_UM = 0.005
CLOCK_TO_OUTPUT_NS = 1.0
SETUP_NS = 0.5
TIGHT_SLACK_NS = 2.0

# Longest net, by its bounding box, that a spare's output or a register's output drives within the slew limit at
# the slow corner with room to spare; a longer one counts as much longer in the mapping
LONGEST_NET_UM = 130.0
LONG_NET_WEIGHT = 20.0
CELL_PREFIX = "sky130_fd_sc_hd__"


class Miss(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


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
    def __init__(self, layout, patch, bindings, reach, prefix, constraints=(None, {"input": [], "output": []})):
        self.layout = layout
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

    # Place each patch cell at the mean of what it connects to, then take spares nearest first
    def assign(self):
        spares, ties = self.free_spares()
        self.ties = ties
        mix = {short(master) for inst, (master, _, _) in self.layout.cells.items() if inst.startswith("spare_g")}
        for name, (master, _) in sorted(self.patch.cells.items()):
            if short(master) not in mix:
                raise Miss(f"MISS patch cell {name}: {short(master)} is not in the spare mix ({', '.join(sorted(mix))})")
        fixed = collections.defaultdict(list)
        for port, net in self.input_net.items():
            fixed[self.patch.resolve(port)].append(self.input_place[port])
        for port, pins in self.replaced.items():
            fixed[self.patch.resolve(port)].extend(self.layout.place(inst) for inst, _ in pins)
        nets = collections.defaultdict(list)
        for name, (master, pins) in self.patch.cells.items():
            for net in set(pins.values()):
                if not net.startswith("1'b"):
                    nets[net].append(name)
        all_fixed = [place for places in fixed.values() for place in places]
        if not all_fixed:
            raise Miss("MISS the patch connects to nothing in the database")
        start = (sum(x for x, _ in all_fixed) / len(all_fixed), sum(y for _, y in all_fixed) / len(all_fixed))
        position = {name: start for name in self.patch.cells}
        chosen = {}

        def relax(rounds):
            for _ in range(rounds):
                for name, (master, pins) in self.patch.cells.items():
                    if name in chosen:
                        continue
                    points = []
                    for net in set(pins.values()):
                        points += fixed.get(net, [])
                        points += [position[other] for other in nets.get(net, []) if other != name]
                    if points:
                        position[name] = (sum(x for x, _ in points) / len(points),
                                          sum(y for _, y in points) / len(points))

        relax(200)
        around = collections.Counter(master for master, entries in spares.items() for _, _, x, y in entries
                                     if math.hypot(x - start[0], y - start[1]) <= self.reach)
        self.notes.append(f"free spares within {self.reach:.0f} um of the patch's centre ({start[0]:.0f}, "
                          f"{start[1]:.0f}): " + ", ".join(f"{count} {master}" for master, count in sorted(around.items())))
        used = set()
        estimate = self.slacks(position, fixed, nets)
        order = sorted(self.patch.cells, key=lambda name: (-sum(len(fixed.get(net, [])) for net in
                                                                  set(self.patch.cells[name][1].values())), name))
        self.table = []
        while order:
            # Take next a cell on a tight path, then the cell whose nearest spare is closest, so that crowded
            # masters go to their best cells. A stand-in counts as farther by a fixed amount, so that a spare of the
            # cell's own master is taken first where one is about as near.
            best = None
            for name in order:
                master, pins = self.patch.cells[name]
                master = short(master)
                anchor = position[name]
                output = next((net for pin, net in pins.items() if is_output_pin(master, pin)), None)
                loose = 0 if estimate.get(output, TIGHT_SLACK_NS) < TIGHT_SLACK_NS else 1
                for candidate_master, pin_map in [(master, None)] + STAND_INS.get(master, []):
                    options = [(math.hypot(x - anchor[0], y - anchor[1]), inst, group, x, y)
                               for inst, group, x, y in spares.get(candidate_master, []) if inst not in used]
                    options = [option for option in options if option[0] <= self.reach]
                    if options:
                        option = min(options)
                        key = (loose, option[0] + (STAND_IN_PENALTY if pin_map is not None else 0.0))
                        if best is None or key < best[0]:
                            best = (key, name, candidate_master, pin_map, option)
            if best is None:
                name = order[0]
                master = short(self.patch.cells[name][0])
                anchor = position[name]
                free = len([1 for inst, *_ in spares.get(master, []) if inst not in used])
                raise Miss(f"MISS patch cell {name} ({master}): no free spare of {master} or its stand-ins within "
                           f"{self.reach:.0f} um of ({anchor[0]:.1f}, {anchor[1]:.1f}); {free} free in the whole layout")
            _, name, candidate_master, pin_map, (distance, inst, group, x, y) = best
            used.add(inst)
            chosen[name] = (inst, group, candidate_master, pin_map, distance)
            position[name] = (x, y)
            order.remove(name)
            relax(50)
            estimate = self.slacks(position, fixed, nets)
        self.chosen = chosen
        self.improve(spares, fixed, nets, used)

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
    def improve(self, spares, fixed, nets, used):
        places = {inst: (x, y) for entries in spares.values() for inst, _, x, y in entries}
        groups = {inst: group for entries in spares.values() for inst, group, _, _ in entries}
        masters = {inst: master for master, entries in spares.items() for inst, *_ in entries}

        def fits(name, spare):
            master = short(self.patch.cells[name][0])
            if masters[spare] == master:
                return None, True
            for stand_in, pin_map in STAND_INS.get(master, []):
                if stand_in == masters[spare]:
                    return pin_map, True
            return None, False

        def net_length(net):
            points = list(fixed.get(net, [])) + [places[self.chosen[name][0]] for name in nets.get(net, [])]
            if len(points) < 2:
                return 0.0
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return max(xs) - min(xs) + max(ys) - min(ys)

        weights = {}

        def weigh():
            position = {name: places[self.chosen[name][0]] for name in self.patch.cells}
            for net, slack in self.slacks(position, fixed, nets).items():
                weights[net] = 1.0 + 10.0 * max(0.0, TIGHT_SLACK_NS - slack) / TIGHT_SLACK_NS

        def cost(names):
            touched = {net for name in names for net in self.patch.cells[name][1].values()}
            total = 0.0
            for net in touched:
                if not net.startswith("1'b"):
                    length = net_length(net)
                    total += weights.get(net, 1.0) * length + LONG_NET_WEIGHT * max(0.0, length - LONGEST_NET_UM)
            return total

        def place(name, spare):
            pin_map, _ = fits(name, spare)
            anchor = self.chosen[name][4]
            self.chosen[name] = (spare, groups[spare], masters[spare], pin_map, anchor)

        weigh()
        before = cost(self.patch.cells)
        for _ in range(20):
            weigh()
            gained = False
            names = sorted(self.patch.cells)
            for first in names:
                for second in names:
                    if first >= second:
                        continue
                    spare_first, spare_second = self.chosen[first][0], self.chosen[second][0]
                    if not (fits(first, spare_second)[1] and fits(second, spare_first)[1]):
                        continue
                    old = cost([first, second])
                    place(first, spare_second)
                    place(second, spare_first)
                    if cost([first, second]) < old - 0.01:
                        gained = True
                    else:
                        place(first, spare_first)
                        place(second, spare_second)
                for spare in places:
                    current = self.chosen[first][0]
                    if spare in used or not fits(first, spare)[1]:
                        continue
                    old = cost([first])
                    place(first, spare)
                    if cost([first]) < old - 0.01:
                        used.discard(current)
                        used.add(spare)
                        gained = True
                    else:
                        place(first, current)
            if not gained:
                break
        after = cost(self.patch.cells)
        self.notes.append(f"weighted wire estimate {before:.0f} um after the nearest-first pass, {after:.0f} um "
                          "after swaps")
        longest = max((net_length(net), net) for net in nets if not net.startswith("1'b"))
        self.notes.append(f"longest patch net {longest[1]}, {longest[0]:.0f} um by its bounding box")
        position = {name: places[self.chosen[name][0]] for name in self.patch.cells}
        estimate = self.slacks(position, fixed, nets)
        if estimate:
            net, slack = min(estimate.items(), key=lambda item: item[1])
            self.notes.append(f"rough timing of the patch: least slack {slack:.2f} ns, on {net}")
        for name, (spare, group, master, pin_map, _) in self.chosen.items():
            anchor = self.anchor_of(name, fixed, nets)
            self.chosen[name] = (spare, group, master, pin_map, math.hypot(places[spare][0] - anchor[0],
                                                                             places[spare][1] - anchor[1]))

    # Mean place of everything a cell connects to, once all cells are on their spares
    def anchor_of(self, name, fixed, nets):
        points = []
        for net in set(self.patch.cells[name][1].values()):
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
        mapper = Mapper(layout, patch, bindings, args.reach, args.prefix, read_constraints(args.sdc))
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
