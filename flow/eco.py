#!/usr/bin/env python3
"""Functional patch of an ECO as an edit list for the routed database.

The changed RTL is synthesized with the project's own synthesis. Its netlist (new) is compared
with the base's synthesized netlist (base) net by net: a net's signature is its cell functions and
inputs back to registers, macros and ports, which keep their names across both syntheses. From
every register, macro and port input whose signature changed, the two netlists are walked back
together while their gates agree. Where they part, the new netlist's cone is copied into the
routed database (routed), reusing every routed net that carries an unchanged base signature.
Base gates that nothing reads any more are removed.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK", "clk"}
FUNCTION = re.compile(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$")


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate netlist: ports, instances and the nets between them."""

    def __init__(self, path, lef_pins):
        self.lef_pins = lef_pins
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
                bounds = None
                if width:
                    bounds = (int(width.group(1)), int(width.group(2)))
                    rest = width.group(3)
                for name in rest.split(","):
                    name = plain(name.strip())
                    if not name:
                        continue
                    if bounds:
                        self.widths[name] = bounds
                    if keyword != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = keyword
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.insts[f"assign:{left.strip()}"] = (
                    "assign", {"A": self.nets(right.strip())[0], "Y": self.nets(left.strip())[0]})
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    raise SystemExit(f"eco: cannot read the statement {statement[:80]!r}")
                master, name, connections = match.groups()
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                    nets = self.nets(value)
                    if len(nets) == 1 and not value.strip().startswith("{"):
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                self.insts[plain(name)] = (master, pins)

    @staticmethod
    def statements(body):
        # escaped names may hold semicolons only in theory; split on the rest
        statement = []
        for token in re.split(r"(\\\S+\s|;)", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            elif token:
                statement.append(token)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def nets(self, value):
        value = value.strip()
        if not value:
            return [None]
        if value.startswith("{"):
            found = []
            for item in re.findall(r"\\\S+|[^,\s{}]+", value):
                found.extend(self.nets(item))
            return found
        constant = re.match(r"(\d+)'b([01]+)$", value)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2)]
        if value.startswith("\\"):
            return [plain(value)]
        part = re.match(r"(\S+)\[(\d+):(\d+)\]$", value)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if value in self.widths:
            return self.bits(value)
        return [value]

    def direction(self, master, pin):
        if master == "assign":
            return "OUTPUT" if pin == "Y" else "INPUT"
        pins = self.lef_pins.get(master, {})
        return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin), "INPUT"))

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.insts[name][0]

    def is_sequential(self, name):
        master = self.master(name)
        return bool(SEQUENTIAL.match(master)) or not FUNCTION.match(master) and master != "assign"

    def is_buffer(self, name):
        return function_of(self.master(name)) in ("BUF", "HB1", "HB2", "HB3", "HB4") or self.master(name) == "assign"

    def is_inverter(self, name):
        return function_of(self.master(name)) in ("INV", "CKINV")

    def inputs(self, name):
        master, pins = self.insts[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT"}

    def through_buffers(self, net):
        while True:
            driver = self.driver.get(net)
            if not driver or driver[0] == "port" or not self.is_buffer(driver[0]):
                return net
            net = next(iter(self.inputs(driver[0]).values()))


def read_functions(paths):
    """Output functions of the library's cells, as Python expressions over their input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Signatures:
    """Simulation signatures: each net's values under the same random words at every register,
    macro output, clock gate output and input port of both netlists."""

    width = 1024
    mask = (1 << width) - 1

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf(self, *key):
        return random.Random("/".join(key)).getrandbits(self.width)

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = self.leaf("loop", net)
        self.memo[net] = self.compute(net)
        return self.memo[net]

    def compute(self, net):
        if net is None:
            return self.leaf("open")
        if net.startswith("1'b"):
            return self.mask if net[3] == "1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.leaf("undriven", net)
        name, pin = driver
        if name == "port":
            return self.leaf("port", pin)
        netlist = self.netlist
        master = netlist.master(name)
        if netlist.is_sequential(name):
            return self.leaf("register", name, pin)
        inputs = netlist.inputs(name)
        if netlist.is_buffer(name):
            return self.of(next(iter(inputs.values())))
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"eco: no function for {master}/{pin}")
        values = {key: self.of(value) for key, value in inputs.items()}
        values["ZERO"] = 0
        values["ONE"] = self.mask
        return eval(function, {}, values) & self.mask


class Patch:
    def __init__(self, base, new, routed, base_sigs, new_sigs, routed_sigs):
        self.routed_sigs = routed_sigs
        self.base = base
        self.new = new
        self.routed = routed
        self.base_sigs = base_sigs
        self.new_sigs = new_sigs
        self.base_by_sig = {}
        for net in list(base.driver):
            self.base_by_sig.setdefault(base_sigs.of(net), net)
        self.detach = set()

    def endpoints(self, netlist):
        found = []
        for name, (master, pins) in netlist.insts.items():
            if not netlist.is_sequential(name):
                continue
            for pin, net in netlist.inputs(name).items():
                if pin not in CLOCK_PINS:
                    found.append(((name, pin), net))
        for bit, direction in netlist.ports.items():
            if direction == "output":
                found.append((("port", bit), bit))
        return found

    # parallel walk from the changed endpoints
    def walk(self):
        self.pairs = {}
        self.replace = {}
        self.also = defaultdict(list)
        self.conflicts = set()
        self.changed = []
        self.added_registers = []
        base_endpoints = dict(self.endpoints(self.base))
        for endpoint, net in self.endpoints(self.new):
            name = endpoint[0]
            if name != "port" and name not in self.base.insts:
                if name not in self.added_registers:
                    self.added_registers.append(name)
                continue
            base_net = base_endpoints.get(endpoint)
            if base_net is None:
                raise SystemExit(f"eco: {endpoint} has no counterpart in the base netlist")
            if self.new_sigs.of(net) != self.base_sigs.of(base_net):
                self.changed.append((endpoint, net, base_net))
                self.visit(net, base_net)
        self.removed_registers = [name for name in self.base.insts
                                  if self.base.is_sequential(name) and name not in self.new.insts
                                  and self.base.master(name) != "assign"]

    def visit(self, net, base_net):
        net = self.new.through_buffers(net)
        base_net = self.base.through_buffers(base_net)
        if self.new_sigs.of(net) == self.base_sigs.of(base_net):
            return
        for table in (self.pairs, self.replace):
            if net in table:
                if table[net] != base_net and base_net not in self.also[net]:
                    # a copied net may stand for several base nets; each gives up its loads
                    if net in self.detach:
                        self.also[net].append(base_net)
                    else:
                        self.conflicts.add(net)
                return
        driver = self.new.driver.get(net)
        base_driver = self.base.driver.get(base_net)
        same = (net not in self.detach and driver and base_driver and "port" not in (driver[0], base_driver[0])
                and not self.new.is_sequential(driver[0]) and not self.base.is_sequential(base_driver[0])
                and function_of(self.new.master(driver[0])) == function_of(self.base.master(base_driver[0]))
                and driver[1] == base_driver[1]
                and set(self.new.inputs(driver[0])) == set(self.base.inputs(base_driver[0])))
        if not same:
            self.replace[net] = base_net
            return
        self.pairs[net] = base_net
        new_inputs = self.new.inputs(driver[0])
        base_inputs = self.base.inputs(base_driver[0])
        for pin in new_inputs:
            self.visit(new_inputs[pin], base_inputs[pin])

    def base_loads(self, net):
        """Loads of a base net, through buffers."""
        found = []
        for load in self.base.loads.get(net, []):
            if load[0] != "port" and self.base.is_buffer(load[0]):
                master, pins = self.base.insts[load[0]]
                for pin, out in pins.items():
                    if self.base.direction(master, pin) == "OUTPUT":
                        found.extend(self.base_loads(out))
            else:
                found.append(load)
        return found

    def covered_loads(self, base_net):
        """Base loads of a changed base net that the walk accounts for, with the new net they read."""
        covered = {}
        retained = {self.base.driver[self.base.through_buffers(b)][0]: n for n, b in self.pairs.items()}
        for load in self.base_loads(base_net):
            name, pin = load
            if name == "port":
                continue
            if name in retained:
                new_driver = self.new.driver[retained[name]][0]
                new_net = self.new.through_buffers(self.new.inputs(new_driver)[pin])
                covered[load] = new_net
        for endpoint, net, base_endpoint_net in self.changed:
            if self.base.through_buffers(base_endpoint_net) == base_net:
                covered[endpoint] = self.new.through_buffers(net)
        return covered

    def settle(self):
        """Walks until every changed base net is read only where the walk expects the change."""
        for _ in range(50):
            self.walk()
            if self.conflicts:
                self.detach |= self.conflicts
                continue
            grown = False
            for net, base_net in list(self.pairs.items()) + list(self.replace.items()):
                if net in self.detach:
                    continue
                loads = self.base_loads(base_net)
                if len(self.covered_loads(base_net)) < len(loads):
                    self.detach.add(net)
                    grown = True
            if not grown:
                return
        raise SystemExit("eco: the walk did not settle")


class Edits:
    """The edit list, applied as well to a model of the routed netlist for the dead-gate sweep."""

    def __init__(self, patch, scan_master):
        self.patch = patch
        self.routed = patch.routed
        self.scan_master = scan_master
        self.lines = []
        self.added = []
        self.removed = []
        self.built = {}
        self.nets_made = set()
        self.pins = {name: dict(pins) for name, (master, pins) in self.routed.insts.items()}
        self.masters = {name: master for name, (master, pins) in self.routed.insts.items()}
        self.touched_nets = set()
        self.by_signature = None
        self.redriven = set()

    @staticmethod
    def local(name):
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    def new_net(self, hint):
        name = self.local(hint)
        base = name
        count = 1
        while name in self.nets_made or name in self.routed.driver or name in self.routed.loads:
            count += 1
            name = f"{base}_{count}"
        self.nets_made.add(name)
        self.lines.append(f"net {name}")
        return name

    def connect(self, inst, pin, net):
        self.lines.append(f"connect {inst} {pin} {net}")
        self.pins[inst][pin] = net
        self.touched_nets.add(net)

    def disconnect(self, inst, pin):
        old = self.pins[inst].pop(pin, None)
        self.lines.append(f"disconnect {inst} {pin}")
        if old:
            self.touched_nets.add(old)
        return old

    def routed_nets(self, signature):
        """Routed nets with a function, each taken at its source ahead of any buffers."""
        if self.by_signature is None:
            self.by_signature = defaultdict(list)
            routed = self.routed
            for net in routed.driver:
                if self.routed_source(net) == net:
                    self.by_signature[self.patch.routed_sigs.of(net)].append(net)
        return self.by_signature.get(signature, [])

    def routed_net(self, base_net):
        """The routed net that carries a base net's function."""
        nets = self.routed_nets(self.patch.base_sigs.of(base_net))
        if not nets:
            raise SystemExit(f"eco: no routed net carries the function of base net {base_net}")
        return nets[0]

    def behind_port_buffer(self, net):
        """An input port's net as its port buffer gives it, so that the buffer keeps every load."""
        driver = self.routed.driver.get(net)
        loads = self.routed.loads.get(net, [])
        if driver and driver[0] == "port" and len(loads) == 1 and loads[0][0] != "port" \
                and self.routed.is_buffer(loads[0][0]):
            master, pins = self.routed.insts[loads[0][0]]
            for pin, out in pins.items():
                if self.routed.direction(master, pin) == "OUTPUT":
                    return out
        return net

    def routed_source(self, net):
        while True:
            driver = self.routed.driver.get(net)
            if not driver or driver[0] == "port" or not self.routed.is_buffer(driver[0]):
                return net
            net = next(iter(self.routed.inputs(driver[0]).values()))

    def build(self, net):
        """The routed net that carries a new net's function, copying gates where none does."""
        patch = self.patch
        new = patch.new
        net = new.through_buffers(net)
        if net in self.built:
            return self.built[net]
        if net.startswith("1'b"):
            raise SystemExit(f"eco: a constant ({net}) reaches the patch")
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco: new net {net} has no driver")
        name, pin = driver
        if name == "port":
            self.built[net] = pin
            return pin
        if new.is_sequential(name):
            if name in patch.added_registers:
                self.add_register(name)
                return self.built[net]
            if name not in self.pins:
                raise SystemExit(f"eco: register {name} is not in the routed database")
            self.built[net] = self.pins[name][pin]
            return self.built[net]
        reuse = [item for item in self.routed_nets(patch.new_sigs.of(net)) if item not in self.redriven]
        if reuse:
            self.built[net] = self.behind_port_buffer(reuse[0])
            return self.built[net]
        return self.copy_gate(name, net)

    def copy_gate(self, name, net, output_net=None):
        new = self.patch.new
        master, pins = new.insts[name]
        inst = self.local(name)
        self.lines.append(f"add {inst} {master}")
        self.added.append(inst)
        self.masters[inst] = master
        self.pins[inst] = {}
        for pin, value in pins.items():
            if new.direction(master, pin) == "OUTPUT":
                if value == net:
                    target = output_net or self.new_net(name + "_" + pin)
                    self.built[net] = target
                    self.connect(inst, pin, target)
        for pin, value in new.inputs(name).items():
            self.connect(inst, pin, self.build(value))
        return self.built[net]

    def add_register(self, name):
        new = self.patch.new
        master, pins = new.insts[name]
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(S?L)$", master)
        scan = bool(match) and self.scan_master
        routed_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if scan else master
        self.lines.append(f"add {name} {routed_master}")
        self.added.append(name)
        self.masters[name] = routed_master
        self.pins[name] = {}
        for pin, value in pins.items():
            if new.direction(master, pin) == "OUTPUT" and value:
                target = self.new_net(name + "_" + pin)
                self.built[new.through_buffers(value)] = target
                self.built[value] = target
                self.connect(name, pin, target)
        clock = self.clock_gate(pins["CLK"])
        self.lines.append(f"clock {name} {clock}")
        if scan:
            self.lines.append(f"scan {name}")
        self.register_inputs.append(name)

    def clock_gate(self, net):
        new = self.patch.new
        while True:
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco: clock net {net} has no driver")
            name, pin = driver
            if name == "port":
                return pin
            function = function_of(new.master(name))
            if function == "ICG":
                return name
            if not (new.is_buffer(name) or function in ("INV", "CKINV")):
                raise SystemExit(f"eco: clock net {net} comes from {name}, not a gate or a port")
            net = next(iter(new.inputs(name).values()))

    def apply(self):
        patch = self.patch
        self.register_inputs = []

        # a point of change is driven in place unless its cone still reads the old function, or
        # other loads of the old net keep it
        in_place = {}
        detach = set(patch.detach)
        for net, base_net in patch.replace.items():
            driver = patch.new.driver.get(net)
            if (net not in patch.detach and driver and driver[0] != "port"
                    and not patch.new.is_sequential(driver[0])
                    and patch.base_sigs.of(base_net) not in self.cone_signatures(net)):
                in_place[net] = base_net
            else:
                detach.add(net)
        changed = [base_net for net, base_net in patch.pairs.items() if net not in detach]
        for base_net in changed + list(in_place.values()):
            nets = self.routed_nets(patch.base_sigs.of(base_net))
            if len(nets) != 1:
                raise SystemExit(f"eco: base net {base_net} is carried by {len(nets)} routed nets")
            self.redriven.add(nets[0])

        for net, base_net in in_place.items():
            routed = self.routed_net(base_net)
            old = self.routed.driver.get(routed)
            if old and old[0] != "port":
                self.disconnect(old[0], old[1])
            self.copy_gate(patch.new.driver[net][0], net, output_net=routed)
        for net in sorted(detach):
            first = patch.pairs.get(net) or patch.replace.get(net)
            if first is None:
                continue
            target = self.build(net)
            for base_net in [first] + patch.also[net]:
                source = self.routed_net(base_net)
                for (name, pin), reads in patch.covered_loads(base_net).items():
                    if reads != patch.new.through_buffers(net):
                        continue
                    if name == "port":
                        raise SystemExit(f"eco: output port {pin} would need a new driver")
                    pin = self.routed_pin(name, pin, source)
                    self.disconnect(name, pin)
                    self.connect(name, pin, target)

        # new registers and their inputs
        for name in patch.added_registers:
            if name not in self.pins:
                self.add_register(name)
        done = set()
        while len(done) < len(self.register_inputs):
            for name in list(self.register_inputs):
                if name in done:
                    continue
                done.add(name)
                for pin, value in patch.new.inputs(name).items():
                    if pin not in CLOCK_PINS:
                        self.connect(name, pin, self.build(value))

        self.sweep()

    def cone_signatures(self, net):
        """Signatures of the nets below a new net, down to what the base already has."""
        found = set()
        new = self.patch.new
        stack = [net]
        seen = set()
        while stack:
            item = new.through_buffers(stack.pop())
            if item in seen:
                continue
            seen.add(item)
            signature = self.patch.new_sigs.of(item)
            if item != net:
                found.add(signature)
            driver = new.driver.get(item)
            if not driver or driver[0] == "port" or new.is_sequential(driver[0]):
                continue
            if item != net and signature in self.patch.base_by_sig:
                continue
            stack.extend(new.inputs(driver[0]).values())
        return found

    def routed_pin(self, name, pin, source):
        """The routed pin of an instance that reads a source net, allowing for swapped pins."""
        pins = self.pins.get(name)
        if pins is None:
            raise SystemExit(f"eco: {name} is not in the routed database")
        if pin in pins and self.routed_source(pins[pin]) == source:
            return pin
        for other, net in pins.items():
            if self.routed.direction(self.masters[name], other) != "OUTPUT" and self.routed_source(net) == source:
                return other
        return pin

    def sweep(self):
        loads = defaultdict(int)
        ports = {bit for bit, direction in self.routed.ports.items() if direction == "output"}
        for name, pins in self.pins.items():
            master = self.masters[name]
            for pin, net in pins.items():
                if net and self.routed.direction(master, pin) != "OUTPUT":
                    loads[net] += 1
        drivers = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net and self.routed.direction(self.masters[name], pin) == "OUTPUT":
                    drivers[net].append(name)
        queue = [name for net in self.touched_nets for name in drivers.get(net, [])]
        queue += [self.routed.driver[net][0] for net in self.touched_nets
                  if net in self.routed.driver and self.routed.driver[net][0] != "port"]
        removed = set()
        while queue:
            name = queue.pop()
            if name in removed or name not in self.pins or name in self.added:
                continue
            master = self.masters[name]
            if master == "assign" or SEQUENTIAL.match(master) or not FUNCTION.match(master):
                continue
            outputs = [net for pin, net in self.pins[name].items()
                       if self.routed.direction(master, pin) == "OUTPUT"]
            if any(net and (loads[net] or net in ports) for net in outputs):
                continue
            removed.add(name)
            self.removed.append(name)
            self.lines.append(f"remove {name}")
            for pin, net in self.pins[name].items():
                if net and self.routed.direction(master, pin) != "OUTPUT":
                    loads[net] -= 1
                    queue.extend(drivers.get(net, []))
            del self.pins[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--routed", required=True, help="the netlist of the base's routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    base = Netlist(args.base, lef_pins)
    new = Netlist(args.new, lef_pins)
    routed = Netlist(args.routed, lef_pins)

    functions = read_functions(args.liberty)
    patch = Patch(base, new, routed, Signatures(base, functions), Signatures(new, functions),
                  Signatures(routed, functions))
    patch.settle()
    if patch.removed_registers:
        raise SystemExit(f"eco: registers removed by the change: {', '.join(patch.removed_registers[:10])}")

    edits = Edits(patch, scan_master=True)
    edits.apply()
    for endpoint, net, base_net in patch.changed:
        if endpoint[0] != "port" and endpoint[0] in routed.insts:
            edits.lines.append(f"changed {endpoint[0]}")

    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits.lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write("changed endpoints\n")
        for endpoint, net, base_net in patch.changed:
            handle.write(f"  {endpoint[0]}/{endpoint[1]}\n")
        handle.write("added registers\n")
        for name in patch.added_registers:
            handle.write(f"  {name}\n")
        handle.write(f"gates walked in step: {len(patch.pairs)}, points of change: {len(patch.replace)}, "
                     f"copies for shared nets: {len(patch.detach)}\n")
        handle.write(f"cells added: {len(edits.added)}\ncells removed: {len(edits.removed)}\n")
        for name in edits.added:
            handle.write(f"  add {name} {edits.masters[name]}\n")
        for name in edits.removed:
            handle.write(f"  remove {name} {routed.master(name)}\n")
    print(f"eco patch: {len(patch.changed)} changed endpoints, {len(patch.added_registers)} new registers, "
          f"{len(edits.added)} cells added, {len(edits.removed)} removed")


def cut(argv):
    """A copy of a routed netlist with the ECO's cones cut: each changed register's D pin and each
    changed output bit reads a new input port, and the registers the ECO adds are left out. The
    base and the ECO copies then compare register by register outside the change."""
    parser = argparse.ArgumentParser(prog="eco.py cut")
    parser.add_argument("--edits", required=True, help="the ECO's edit list")
    parser.add_argument("--report", required=True, help="the ECO's patch report (changed output bits)")
    parser.add_argument("--drop-added", action="store_true", help="leave out the ECO's new registers")
    parser.add_argument("--uncut", type=int, default=0, help="leave the first N changed registers whole, a bad copy")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args(argv)

    changed, added = [], []
    with open(args.edits) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["changed"]:
                changed.append(words[1])
            elif words[:1] == ["add"] and not words[1].startswith("eco_"):
                added.append(words[1])
    outputs = []
    with open(args.report) as handle:
        for line in handle:
            match = re.match(r"\s+port/(\S+)/\S+$", line) or re.match(r"\s+port/(\S+\])$", line)
            if match:
                outputs.append(match.group(1))

    with open(args.netlist) as handle:
        text = handle.read()
    header = text.index(";") + 1
    ports = []
    wires = []

    def escaped(name):
        return re.escape("\\" + name) + r"\s"

    for index, name in enumerate(changed):
        if index < args.uncut:
            continue
        match = re.search(escaped(name) + r"[^;]*?\.D\(([^()]*)\)", text)
        if not match:
            raise SystemExit(f"eco cut: no D pin of {name}")
        port = f"eco_cut_{index}"
        ports.append(port)
        text = text[:match.start(1)] + port + text[match.end(1):]
    for index, bit in enumerate(outputs):
        pattern = re.compile(r"\(" + re.escape(bit) + r"\)")
        found = pattern.findall(text[header:])
        if len(found) != 1:
            raise SystemExit(f"eco cut: output {bit} has {len(found)} connections")
        port = f"eco_cut_out_{index}"
        ports.append(port)
        text = text[:header] + pattern.sub(f"(eco_cut_out_wire_{index})", text[header:], count=1)
        wires.append(f"eco_cut_out_wire_{index}")
        text = text.replace("endmodule", f" assign {bit} = {port};\nendmodule", 1)

    # a new register's outputs read new inputs, because the base's scan inputs after it still
    # read them (held off by scan_en)
    for index, name in enumerate(added):
        port = f"eco_cut_new_{index}"
        ports.append(port)
        if not args.drop_added:
            continue
        match = re.search(r"\n\s*\S+\s+" + escaped(name) + r"[^;]*;", text)
        if not match:
            raise SystemExit(f"eco cut: no new register {name}")
        outputs_read = re.findall(r"\.QN?\(([^()]*)\)", match.group(0))
        if len(outputs_read) != 1:
            raise SystemExit(f"eco cut: {name} has {len(outputs_read)} outputs")
        text = text[:match.start()] + text[match.end():]
        text = text.replace("endmodule", f" assign {outputs_read[0].strip()} = {port};\nendmodule", 1)

    declarations = "".join(f" input {port};\n" for port in ports) + "".join(f" wire {wire};\n" for wire in wires)
    module = text.index("(") + 1
    text = text[:module] + "".join(f"{port},\n    " for port in ports) + text[module:]
    header = text.index(";") + 1
    text = text[:header] + "\n" + declarations + text[header:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"eco cut: {len(changed) - min(args.uncut, len(changed))} registers and {len(outputs)} outputs cut, "
          f"{len(added) if args.drop_added else 0} new registers left out")


if __name__ == "__main__":
    if sys.argv[1:2] == ["cut"]:
        cut(sys.argv[2:])
    else:
        main()
