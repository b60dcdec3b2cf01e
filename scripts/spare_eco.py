#!/usr/bin/env python3
"""Metal-only ECO of release 2.1: the burst cut-off flag built from the spare cells of release 2.0.

The nets that the flag needs are found among the released netlist's nets by random signatures and
proved equal to the probe's kept nets, cone by cone. The flag logic is then mapped onto the spare
flop and gates of one group, the patch is applied to a copy of the netlist and compared with the
probe in every register, output and macro input, and the changed cones are proved.
"""
import argparse
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as ep  # noqa: E402

# Nets that the flag connects to, by the probe's kept names
ROLES = [
    ("cut", "cut_off", "word that cuts off an open burst"),
    ("write", "u_config_regs.status_write", "STATUS write decode"),
    ("data", "word_value[3]", "write data bit 3"),
    ("reset", "reg:u_stream_in.centre_rst_n[0]", "unit reset of config_regs, active low"),
]
PROBE_FLAG = "u_config_regs.cut_off_flag"
PROBE_SELECT = "u_config_regs.status_select"
PROBE_READ = "read_data[3]"
STATUS = "u_config_regs.status$"

# The flop holds the complement of the flag, so that QN gives the flag itself:
#   D = !(reset_n & (cut | flag & !(write & data)))
# Two forms, by the polarity in which the cut-off and the reset are found; a role in the other
# polarity costs a spare inverter.
FORMS = {
    "cut and reset_n": ({"cut": 0, "write": 0, "data": 0, "reset": 0}, [
        ("keep", "NAND2", {"A": "write", "B": "data"}, "Y", "keep_n"),
        ("next_n", "AOI21", {"A1": "flag", "A2": "keep_n", "B": "cut"}, "Y", "next_n"),
        ("next", "INV", {"A": "next_n"}, "Y", "next"),
        ("load", "NAND2", {"A": "reset", "B": "next"}, "Y", "load_n"),
    ]),
    "cut_n and reset": ({"cut": 1, "write": 0, "data": 0, "reset": 1}, [
        ("keep", "NAND2", {"A": "write", "B": "data"}, "Y", "keep_n"),
        ("hold_n", "NAND2", {"A": "flag", "B": "keep_n"}, "Y", "hold_n"),
        ("load", "AOI21", {"A1": "cut", "A2": "hold_n", "B": "reset"}, "Y", "load"),
        ("load_n", "INV", {"A": "load"}, "Y", "load_n"),
    ]),
}
PURPOSES = {
    "keep": "cut-off flag: clear term, the STATUS write decode NAND write data bit 3",
    "hold_n": "cut-off flag: the flag held unless cleared",
    "next_n": "cut-off flag: next value, complemented",
    "next": "cut-off flag: next value",
    "load": "cut-off flag: next value, cut-off or held, out of reset",
    "load_n": "cut-off flag: the flop's data, the next value complemented",
    "select": "STATUS read select, the NOR of the decode terms that gate bit 0",
    "read_n": "read bit 3: the read-path net complemented",
    "read": "read bit 3: the flag and the STATUS select join the read path",
}
# The STATUS select is the pair of decode terms that gate bit 0 into the read data, joined by one gate
SELECT_GATES = {"NOR2": lambda x, y, mask: mask ^ (x | y), "NAND2": lambda x, y, mask: mask ^ (x & y)}
# The flag joins read bit 3 at a net of the read path: where it carries the bit, as an OR
# (read' = read | flag & select), and where it carries its complement, as an AND with the NAND.
READ_GATES = {
    "or": [("read_n", "AOI21", {"A1": "flag", "A2": "select", "B": "point"}, "Y", "point_n"),
           ("read", "INV", {"A": "point_n"}, "Y", "joined")],
    "and": [("read_n", "INV", {"A": "point"}, "Y", "point_n"),
            ("read", "AOI21", {"A1": "flag", "A2": "select", "B": "point_n"}, "Y", "joined")],
    # a point driven by an inverter: the AOI takes the inverter's input
    "and behind an inverter": [("read", "AOI21", {"A1": "flag", "A2": "select", "B": "point_n"}, "Y", "joined")],
}
KINDS = {"NAND2": "nand2x1", "NOR2": "nor2x1", "AOI21": "aoi21x1", "INV": "invx2", "BUF": "bufx4", "SDFH": "sdfhx1"}
MASTERS = {"nand2x1": "NAND2x1_ASAP7_75t_R", "nor2x1": "NOR2x1_ASAP7_75t_R", "aoi21x1": "AOI21x1_ASAP7_75t_R", "invx2": "INVx2_ASAP7_75t_R",
           "bufx4": "BUFx4_ASAP7_75t_R", "sdfhx1": "SDFHx1_ASAP7_75t_R"}


class Fail(Exception):
    pass


def read_def(path):
    """Component places (um, lower-left) and the DEF's units."""
    places = {}
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise Fail(f"{path}: no placed components")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class SpareEco:
    def __init__(self, args, log):
        self.args = args
        self.log = log
        self.prefix = args.prefix
        self.held = {"scan_en": 0}

    # reading
    def read(self):
        args = self.args
        self.library = ep.read_liberty(args.lib)
        self.old_netlist = ep.read_netlist(args.old, self.library)
        self.probe_netlist = ep.read_netlist(args.probe, self.library)
        masters = {i.master for n in (self.old_netlist, self.probe_netlist) for i in n.instances.values()}
        masters |= set(MASTERS.values())
        self.models = ep.load_models(self.library, masters)
        self.old = ep.Design(self.old_netlist, self.models, "released netlist")
        self.probe = ep.Design(self.probe_netlist, self.models, "probe netlist")
        self.places = read_def(args.defin)
        self.floorplan = json.load(open(args.floorplan))
        self.log(f"released netlist: {len(self.old_netlist.instances)} instances, {len(self.old.registers)} registers")
        self.log(f"probe netlist: {len(self.probe_netlist.instances)} instances, {len(self.probe.registers)} registers")
        flags = [name for name in self.probe.registers if name.startswith(PROBE_FLAG + "$")]
        if len(flags) != 1:
            raise Fail(f"the probe has {len(flags)} registers named {PROBE_FLAG}")
        self.probe_flag = flags[0]

        # every register but the flag must pair by name, or the signatures mean nothing
        old_registers = {name for name in self.old.registers if not name.startswith("spare_")}
        extra = sorted(set(self.probe.registers) - old_registers - {self.probe_flag}, key=ep.natural_key)
        missing = sorted(old_registers - set(self.probe.registers), key=ep.natural_key)
        if extra or missing:
            raise Fail(f"registers do not pair: {len(extra)} only in the probe (such as {extra[:2]}), "
                       f"{len(missing)} only in the released netlist (such as {missing[:2]})")

    def place_of_net(self, design, net):
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            return None
        if source[0] not in self.places:
            raise Fail(f"driver {source[0]} of {net} is not placed in the DEF")
        return self.places[source[0]]

    # nets by signature and proof
    def find_nets(self):
        start = time.time()
        width = self.args.bits
        self.old_sim = ep.Simulation(self.old, self.args.seed, width, self.held)
        self.probe_sim = ep.Simulation(self.probe, self.args.seed, width, self.held)
        mask = self.old_sim.mask
        signatures = {}
        special = self.old.clock_nets | self.old.scan_nets | self.old.tie_nets
        for net, value in self.old_sim.values.items():
            if net in self.old.driver and net not in special:
                signatures.setdefault(value, []).append(net)
        self.log(f"signatures of both netlists from {width} random vectors in {time.time() - start:.1f} s")
        self.prover = ep.Prover(os.path.join(self.args.out, "proofs"), self.backend, self.args.proof_timeout)
        self.found = {}
        self.proofs = []
        for role, probe_net, _ in ROLES:
            # a register stands for its state, which one of its outputs gives
            offset = 0
            if probe_net.startswith("reg:"):
                stem = probe_net[4:] + "$"
                names = [name for name in self.probe.registers if name.startswith(stem)]
                if len(names) != 1:
                    raise Fail(f"the probe has {len(names)} registers named {probe_net[4:]}")
                model = self.probe.model(names[0])
                pin = next(pin for pin in model.outputs if self.probe.instance(names[0]).pins.get(pin))
                offset = ep.output_polarity(model, pin)
                probe_net = self.probe.instance(names[0]).pins[pin]
            if probe_net not in self.probe.driver:
                raise Fail(f"the probe has no net {probe_net}")
            value = self.probe_sim.values[probe_net]
            candidates = [(net, 0) for net in signatures.get(value, ())]
            candidates += [(net, 1) for net in signatures.get(mask ^ value, ())]
            proved = []
            for net, polarity in sorted(candidates, key=lambda item: (item[1], ep.natural_key(item[0]))):
                verdict, size, stem = self.prover.prove(self.probe, probe_net, self.old, net, polarity, self.held)
                self.proofs.append((role, probe_net, net, polarity, verdict, size, stem))
                if verdict == "equivalent":
                    proved.append((net, polarity ^ offset))
            if not proved:
                raise Fail(f"no net of the released netlist is proved equal to {probe_net} "
                           f"({len(candidates)} candidates by signature)")
            self.found[role] = proved
            self.log(f"{role}: {len(proved)} of {len(candidates)} candidates proved for {probe_net}")

    def find_select(self):
        """The STATUS read select as one gate over two decode terms at the cell that takes STATUS
        bit 0 into the read data."""
        mask = self.old_sim.mask
        target = self.probe_sim.values[PROBE_SELECT]
        status = [name for name in self.old.registers if name.startswith(STATUS)]
        if len(status) != 1:
            raise Fail(f"the released netlist has {len(status)} STATUS registers")
        instance = self.old_netlist.instances[status[0]]
        outputs = [instance.pins[pin] for pin in self.models[instance.master].outputs if pin in instance.pins]
        options = []
        for output in outputs:
            for name, pin in self.old.loads.get(output, ()):
                if name == "port" or self.old.kind.get(name) != "comb":
                    continue
                gate = self.old_netlist.instances[name]
                others = sorted({gate.pins[other] for other in self.models[gate.master].inputs
                                 if gate.pins[other] != output}, key=ep.natural_key)
                for first in range(len(others)):
                    for second in range(first + 1, len(others)):
                        x, y = others[first], others[second]
                        for kind, function in SELECT_GATES.items():
                            if function(self.old_sim.values[x], self.old_sim.values[y], mask) == target:
                                options.append((kind, x, y, name))
        if not options:
            raise Fail("no pair of decode terms at the STATUS read gate gives the STATUS select")
        self.select_options = sorted(set(options), key=lambda item: (item[0] != "NOR2", ep.natural_key(item[1])))
        self.select = self.select_options[0]
        self.log(f"select: {self.select[0]} of {self.select[1]} and {self.select[2]} (at {self.select[3]}), "
                 f"{len(self.select_options)} options by signature")

    def depth(self, design):
        levels = {}
        for name in design.order:
            instance = design.instance(name)
            model = design.model(name)
            level = 0
            for pin in model.inputs:
                source = design.driver.get(instance.pins[pin])
                if source and source[0] != "port" and source[0] in levels:
                    level = max(level, levels[source[0]] + 1)
            levels[name] = level
        return levels

    def find_read_point(self):
        """The net of release 2.0's read path at which the flag joins read bit 3: every register of
        the probe that reads read bit 3 must then load what the probe loads."""
        mask = self.old_sim.mask
        targets = set()
        pending = [PROBE_READ]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for name, pin in self.probe.loads.get(net, ()):
                if name == "port":
                    raise Fail(f"{PROBE_READ} reaches an output of the probe")
                if self.probe.kind[name] == "flop":
                    targets.add(name)
                    continue
                for output in self.probe.model(name).outputs:
                    out = self.probe.instance(name).pins.get(output)
                    if out and out not in seen:
                        seen.add(out)
                        pending.append(out)
        if len(targets) != 1:
            raise Fail(f"read bit 3 reaches {len(targets)} registers of the probe")
        target = targets.pop()
        if target not in self.old_netlist.instances:
            raise Fail(f"register {target} is not in the released netlist")
        self.read_register = target
        flag = self.probe_sim.state[self.probe_flag]
        term = flag & self.probe_sim.values[PROBE_SELECT]
        wanted = self.probe_sim.register_next(target)

        # the cone of the register's data and enables, in evaluation order
        instance = self.old_netlist.instances[target]
        enables, _, _ = self.old.clock_enables(target)
        roots = [instance.pins[pin] for pin in self.models[instance.master].inputs] + list(enables)
        cone = set()
        pending = list(roots)
        nets = set(pending)
        while pending:
            net = pending.pop()
            source = self.old.driver.get(net)
            if source is None or source[0] == "port" or self.old.kind[source[0]] != "comb":
                continue
            cone.add(source[0])
            for pin in self.old.model(source[0]).inputs:
                input_net = self.old.instance(source[0]).pins[pin]
                if input_net not in nets:
                    nets.add(input_net)
                    pending.append(input_net)
        order = [name for name in self.old.order if name in cone]
        levels = self.depth(self.old)
        special = self.old.clock_nets | self.old.scan_nets | self.old.tie_nets
        points = []
        for net in sorted(nets, key=ep.natural_key):
            if net in special or net not in self.old.driver or net in ("1'b0", "1'b1"):
                continue
            loads = self.old.loads.get(net, ())
            if any(name == "port" or name not in cone for name, _ in loads):
                continue
            for mode in ("or", "and"):
                values = dict(self.old_sim.values)
                values[net] = (values[net] | term) if mode == "or" else (values[net] & (mask ^ term))
                for name in order:
                    gate = self.old.instance(name)
                    model = self.old.model(name)
                    if gate.pins[model.outputs[0]] == net:
                        continue
                    results = model.function(*[values[gate.pins[pin]] for pin in model.inputs], mask)
                    for pin, value in zip(model.outputs, results):
                        out = gate.pins.get(pin)
                        if out is not None:
                            values[out] = value
                saved = self.old_sim.values
                self.old_sim.values = values
                try:
                    loaded = self.old_sim.register_next(target)
                finally:
                    self.old_sim.values = saved
                if loaded == wanted:
                    source = self.old.driver[net]
                    level = levels.get(source[0], 0) if source[0] != "port" else 0
                    if mode == "and" and source[0] != "port" and self.old.model(source[0]).single == "inverter":
                        mode = "and behind an inverter"
                    points.append((len(READ_GATES[mode]), level, mode, net))
        if not points:
            raise Fail(f"no net of the read path of {target} takes the flag")
        # fewest cells first, then the shallowest point, whose data arrive earliest
        points.sort(key=lambda item: (item[0], item[1], item[2], ep.natural_key(item[3])))
        self.read_points = points
        self.read_point = points[0]
        self.log(f"read: {len(points)} nets of the read path of {target} take the flag; chosen "
                 f"{points[0][3]} ({points[0][2]}, level {points[0][1]})")

    # spare group, cells and scan link
    def spares_of(self, group):
        cells = {}
        stem = group + "_"
        for name, instance in self.old_netlist.instances.items():
            if name.startswith(stem):
                kind = name[len(stem):].rsplit("_", 1)[0]
                cells.setdefault(kind, []).append(name)
        for kind in cells:
            cells[kind].sort(key=ep.natural_key)
        return cells

    def unused(self, name):
        instance = self.old_netlist.instances[name]
        model = self.models[instance.master]
        outputs = [instance.pins.get(pin) for pin in model.outputs]
        return all(net is None or not self.old.loads.get(net) for net in outputs)

    def choose_group(self):
        groups = self.floorplan["spare_groups"]
        status = [name for name in self.old.registers if name.startswith("u_config_regs.status$")]
        if len(status) != 1:
            raise Fail(f"the released netlist has {len(status)} STATUS registers")
        anchor = self.places[status[0]]
        self.anchor = anchor
        ranked = sorted(groups, key=lambda group: distance((group["x_um"], group["y_um"]), anchor))
        self.group_ranking = [(group["name"], distance((group["x_um"], group["y_um"]), anchor)) for group in ranked]
        self.group = ranked[0]["name"]
        self.neighbours = [group["name"] for group in ranked[1:3]]
        self.group_place = (ranked[0]["x_um"], ranked[0]["y_um"])
        self.log(f"group nearest config_regs (STATUS register at {anchor[0]:.1f}, {anchor[1]:.1f} um): "
                 f"{self.group} at {self.group_place[0]:.1f}, {self.group_place[1]:.1f} um")

    def pick_nets(self):
        """The form with the fewest cells, and for each role the proved net nearest the group in the
        polarity that the form takes."""
        best = None
        for form, (wanted, gates) in FORMS.items():
            chosen = {}
            cost = len(gates)
            for role, _, _ in ROLES:
                options = []
                for net, polarity in self.found[role]:
                    place = self.place_of_net(self.old, net)
                    reach = math.inf if place is None else distance(place, self.group_place)
                    options.append((polarity != wanted[role], reach, ep.natural_key(net), net, polarity))
                options.sort()
                mismatch, reach, _, net, polarity = options[0]
                cost += mismatch
                chosen[role] = (net, polarity ^ wanted[role], reach)
            if best is None or cost < best[0]:
                best = (cost, form, chosen)
        _, self.form, self.chosen = best
        self.log(f"flag logic: the form for {self.form}")

    def pick_cells(self):
        pools = {}
        for group in [self.group] + self.neighbours:
            for kind, names in self.spares_of(group).items():
                pools.setdefault(kind, []).extend(name for name in names if self.unused(name))
        self.used = []

        def take(kind, purpose):
            pool = pools.get(kind, [])
            if not pool:
                raise Fail(f"no unused spare {kind} in {self.group} or its neighbours")
            name = pool.pop(0)
            self.used.append((name, purpose))
            return name

        return take

    def scan_link(self, flop):
        """A chain link between two flops on the spare flop's own clock leaf, the shortest detour first."""
        leaf = self.old_netlist.instances[flop].pins.get("CLK")
        here = self.places[flop]
        links = []
        for name in self.old.loads.get(leaf, ()):
            if name[0] == "port" or name[0] == flop:
                continue
            instance = self.old_netlist.instances[name[0]]
            if "SI" not in instance.pins or name[1] != "CLK":
                continue
            scan_net = instance.pins["SI"]
            source = self.old.driver.get(scan_net)
            if source is None or source[0] == "port":
                continue
            previous = source[0]
            if self.old.kind.get(previous) != "flop":
                continue
            if self.old_netlist.instances[previous].pins.get("CLK") != leaf:
                continue
            detour = distance(here, self.places[name[0]]) + distance(here, self.places[previous])
            links.append((detour, ep.natural_key(name[0]), previous, name[0], scan_net))
        links.sort()
        return leaf, links

    def build(self):
        take = self.pick_cells()
        cells = self.spares_of(self.group)
        flop_pool = [name for name in cells.get("sdfhx1", []) if self.unused(name)]
        best = None
        for flop in flop_pool:
            leaf, links = self.scan_link(flop)
            if links and (best is None or links[0][0] < best[2][0][0]):
                best = (flop, leaf, links)
        if best is None:
            flop = flop_pool[0]
            leaf, links = self.scan_link(flop)
        else:
            flop, leaf, links = best
        self.used.append((flop, "cut-off flag (STATUS bit 3), holding its complement"))
        self.flop = flop
        self.leaf = leaf
        self.links = links

        nets = {"flag": self.prefix + "flag"}
        self.connects = []
        self.new_nets = [nets["flag"]]
        self.connects.append((flop, "QN", nets["flag"]))
        inverters = {}
        for role, (net, polarity, _) in self.chosen.items():
            nets[role] = net
            if polarity:
                name = take("invx2", f"cut-off flag: {role} net {net} complemented")
                out = self.prefix + role
                self.new_nets.append(out)
                self.connects.append((name, "A", net))
                self.connects.append((name, "Y", out))
                inverters[role] = name
                nets[role] = out
        self.gate_names = {}
        for label, kind, inputs, output, net in FORMS[self.form][1]:
            name = take(KINDS[kind], PURPOSES[label])
            self.gate_names[label] = name
            nets.setdefault(net, self.prefix + net)
            if nets[net] not in self.new_nets:
                self.new_nets.append(nets[net])
            for pin, role in inputs.items():
                nets.setdefault(role, self.prefix + role)
                self.connects.append((name, pin, nets[role]))
            self.connects.append((name, output, nets[net]))
        self.connects.append((flop, "D", nets["load_n"]))

        # the STATUS select
        kind, first, second, _ = self.select
        name = take(KINDS[kind], PURPOSES["select"])
        self.gate_names["select"] = name
        nets["select"] = self.prefix + "select"
        self.new_nets.append(nets["select"])
        self.connects += [(name, "A", first), (name, "B", second), (name, "Y", nets["select"])]

        # the flag joins read bit 3, and the loads of the point move behind it
        _, _, mode, point = self.read_point
        nets["point"] = point
        if mode == "and behind an inverter":
            driver = self.old.driver[point][0]
            nets["point_n"] = self.old.instance(driver).pins[self.old.model(driver).inputs[0]]
        point_loads = list(self.old.loads.get(point, ()))
        for label, kind, inputs, output, net in READ_GATES[mode]:
            name = take(KINDS[kind], PURPOSES[label])
            self.gate_names[label] = name
            nets[net] = self.prefix + net
            self.new_nets.append(nets[net])
            for pin, role in inputs.items():
                self.connects.append((name, pin, nets[role]))
            self.connects.append((name, output, nets[net]))
        self.moves = []
        for name, pin in point_loads:
            self.moves.append((name, pin, nets["joined"]))

        # scan: SI from the chain, SE from the enable, the flop's QN to the link's far end
        self.scan = None
        if links and not self.args.off_chain:
            _, _, previous, following, scan_net = links[0]
            enable = self.scan_enable_net(flop)
            self.connects.append((flop, "SI", scan_net))
            self.connects.append((flop, "SE", enable))
            self.moves.append((following, "SI", nets["flag"]))
            self.scan = (previous, following, scan_net, enable)
        self.nets = nets

    def scan_enable_net(self, flop):
        """The scan enable net of the flops on the same leaf, which must be one net."""
        found = set()
        for name, pin in self.old.loads.get(self.leaf, ()):
            if name == "port" or name == flop:
                continue
            instance = self.old_netlist.instances[name]
            if "SE" in instance.pins:
                found.add(instance.pins["SE"])
        found = {net for net in found if net in self.old.scan_nets}
        if not found:
            raise Fail(f"no scan enable net on leaf {self.leaf}")
        return sorted(found, key=lambda net: (distance(self.place_of_net(self.old, net) or self.places[flop],
                                                       self.places[flop]), ep.natural_key(net)))[0]

    # the patch on a copy, compared with the probe
    def patched_netlist(self):
        netlist = ep.read_netlist(self.args.old, self.library)
        for name, pin, net in self.connects + self.moves:
            instance = netlist.instances[name]
            instance.pins[pin] = net
            if pin not in instance.order:
                instance.order.append(pin)
        for net in self.new_nets:
            netlist.wires.append(net)
        return netlist

    def check_view(self, netlist):
        """The patched netlist with the flag flop named as the probe's register and holding the flag
        itself: an inverter ahead of D and one behind QN, so that both netlists share its state."""
        instance = netlist.instances.pop(self.flop)
        instance.name = self.probe_flag
        netlist.instances[self.probe_flag] = instance
        data = instance.pins["D"]
        flag = instance.pins["QN"]
        instance.pins["D"] = self.prefix + "check_d"
        instance.pins["QN"] = self.prefix + "check_qn"
        for name, pin, net in (("check_in", "A", data), ("check_in", "Y", self.prefix + "check_d"),
                               ("check_out", "A", self.prefix + "check_qn"), ("check_out", "Y", flag)):
            full = self.prefix + name
            if full not in netlist.instances:
                netlist.instances[full] = ep.Instance(full, "INVx2_ASAP7_75t_R")
            netlist.instances[full].pins[pin] = net
            netlist.instances[full].order.append(pin)
        # spare flops outside the probe keep their tied inputs and have no counterpart
        for name in [name for name in netlist.instances if name.startswith("spare_")]:
            if self.models.get(netlist.instances[name].master) and \
                    self.models[netlist.instances[name].master].kind == "flop":
                del netlist.instances[name]
        return netlist

    def check(self):
        patched = self.patched_netlist()
        path = os.path.join(self.args.out, "patched.v")
        ep.write_netlist(patched, path, self.library)
        view = self.check_view(ep.read_netlist(path, self.library))
        view_path = os.path.join(self.args.out, "check_view.v")
        ep.write_netlist(view, view_path, self.library)
        checked = ep.Design(ep.read_netlist(view_path, self.library), self.models, "check view")
        probe_registers = set(self.probe.registers)
        problems, registers, outputs = ep.compare_designs(checked, self.probe, self.args.check_rounds,
                                                          self.args.bits, self.args.seed, self.held, self.log)
        self.compare = (problems, registers, outputs)

        # proofs of the changed cones: the flag's next state and every register that reads bit 3
        engine_like = ep.Engine.__new__(ep.Engine)
        engine_like.new = self.probe
        reached = set()
        pending = [self.nets["joined"]]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for name, pin in checked.loads.get(net, ()):
                if name == "port":
                    continue
                if checked.kind[name] == "flop":
                    reached.add(name)
                    continue
                model = checked.model(name)
                for output in model.outputs:
                    out = checked.instance(name).pins.get(output)
                    if out and out not in seen:
                        seen.add(out)
                        pending.append(out)
        self.cone_checks = []
        verdict, size, stem = self.prover.prove(self.probe, PROBE_SELECT, checked, self.nets["select"], 0, self.held)
        self.cone_checks.append(("STATUS select " + self.nets["select"], verdict, size, stem))
        if verdict != "equivalent":
            problems.append(f"the STATUS select is {verdict} against the probe ({stem})")
        for name in sorted(reached | {self.probe_flag}, key=ep.natural_key):
            if name not in probe_registers:
                problems.append(f"register {name} is not in the probe")
                continue
            net_checked = checked.instance(name).pins["D"]
            net_probe = self.probe.instance(name).pins["D"]
            verdict, size, stem = self.prover.prove(self.probe, net_probe, checked, net_checked, 0, self.held)
            self.cone_checks.append((name, verdict, size, stem))
            if verdict != "equivalent":
                problems.append(f"the D cone of {name} is {verdict} against the probe ({stem})")
        return problems

    def write(self, problems):
        out = self.args.out
        with open(os.path.join(out, "spare_eco.patch"), "w") as handle:
            handle.write("# Metal-only ECO of release 2.1, written by scripts/spare_eco.py\n")
            for net in self.new_nets:
                handle.write(f"net {net}\n")
            for name, pin, net in self.connects:
                handle.write(f"connect {name} {pin} {net}\n")
            for name, pin, net in self.moves:
                handle.write(f"move {name} {pin} {net}\n")
        with open(os.path.join(out, "used_spares.txt"), "w") as handle:
            handle.write("# Spare cells that release 2.1 uses, written by scripts/spare_eco.py\n")
            for name, purpose in self.used:
                handle.write(f"{name} {purpose}\n")
        lines = ["Metal-only ECO: burst cut-off flag from spare cells", ""]
        lines.append(f"Released netlist: {self.args.old}")
        lines.append(f"Probe netlist: {self.args.probe}")
        lines.append(f"Signatures: {self.args.bits} random vectors, seed {self.args.seed}, scan_en held at 0")
        lines.append("")
        lines.append("Nets found by proof")
        for role, probe_net, meaning in ROLES:
            net, polarity, reach = self.chosen[role]
            count = len(self.found[role])
            lines.append(f"  {role:7s} {probe_net} ({meaning}): {net}{' (through a spare inverter)' if polarity else ''}, "
                         f"driver {reach:.1f} um from the group; {count} proved equal")
        kind, first, second, at = self.select
        lines.append(f"  select  {PROBE_SELECT} (STATUS read select): {kind} of {first} and {second}, the decode "
                     f"terms that gate STATUS bit 0 at {at}")
        _, level, mode, point = self.read_point
        lines.append(f"  read    {PROBE_READ} (read bit 3 into {self.read_register}): the flag joins at {point} "
                     f"({mode}, logic level {level}); {len(self.read_points)} nets of the read path can take it")
        lines.append("")
        lines.append(f"Flag logic: the form for {self.form}")
        lines.append(f"Group: {self.group} (nearest the STATUS register); ranking "
                     + ", ".join(f"{name} {reach:.1f} um" for name, reach in self.group_ranking[:4]))
        lines.append("Spares used")
        for name, purpose in self.used:
            lines.append(f"  {name}: {purpose}")
        lines.append("")
        if self.scan:
            previous, following, scan_net, enable = self.scan
            lines.append(f"Scan: {self.flop} joins the chain between {previous} and {following} "
                         f"(leaf {self.leaf}, SE from {enable}); {len(self.links)} links on the leaf")
        else:
            lines.append(f"Scan: {self.flop} stays off the chains ({len(self.links)} links on leaf {self.leaf})")
        lines.append("")
        lines.append("Proofs of the nets")
        for role, probe_net, net, polarity, verdict, size, stem in self.proofs:
            lines.append(f"  {role:7s} {net}{' (complement)' if polarity else ''}: {verdict} ({size}, {stem})")
        lines.append("Proofs of the changed cones against the probe")
        for name, verdict, size, stem in self.cone_checks:
            lines.append(f"  {name}: {verdict} ({size}, {stem})")
        problems_compare, registers, outputs = self.compare
        lines.append(f"Simulation: {registers} registers and {outputs} outputs over {self.args.check_rounds} x "
                     f"{self.args.bits} vectors")
        lines.append("")
        lines.append("Result: " + ("FAIL" if problems else "PASS"))
        lines += [f"  {problem}" for problem in problems]
        with open(os.path.join(out, "spare_eco_report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="final netlist of the released layout")
    parser.add_argument("--probe", required=True, help="synthesis of the changed RTL with the kept nets")
    parser.add_argument("--defin", required=True, help="final DEF of the released layout")
    parser.add_argument("--floorplan", required=True, help="floorplan record with the spare groups")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prover", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="cutoff_")
    parser.add_argument("--bits", type=int, default=8192)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--proof-timeout", type=int, default=120)
    parser.add_argument("--check-rounds", type=int, default=32)
    parser.add_argument("--off-chain", action="store_true", help="leave the flag flop off the scan chains")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    clock = time.time()
    messages = []

    def log(text):
        line = f"[{time.time() - clock:7.1f} s] {text}"
        messages.append(line)
        print(line, flush=True)

    status = 1
    try:
        eco = SpareEco(args, log)
        eco.backend = ep.load_prover(args.prover)
        eco.read()
        eco.find_nets()
        eco.choose_group()
        eco.find_select()
        eco.find_read_point()
        eco.pick_nets()
        eco.build()
        problems = eco.check()
        eco.write(problems)
        for problem in problems:
            log(f"CHECK FAILED: {problem}")
        status = 1 if problems else 0
        if not problems:
            log("check: the patched netlist equals the probe in every register, output and macro input")
    except (Fail, ep.EcoError) as error:
        log(f"ERROR: {error}")
    with open(os.path.join(args.out, "run.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
