#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_cones import Library, Netlist  # noqa: E402

BUFFER = re.compile(r"__(clk)?buf_\d+$|__clkdlybuf\w+$|__dlygate\w+$|__dlymetal\w+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SPARE = re.compile(r"^spare_(\d+)_")
EXHAUSTIVE_LIMIT = 22
# um of wire that one more pin of a net that is routed again is worth
NET_PIN_COST = 2.0
# a claimed register's leaf keeps this much of the register clock slew at
# tt below sign-off's 150 ps, and this much room to the 0.55 ns skew aim
LEAF_SLEW_MARGIN_PS = 20.0
# a new net with a load farther than this from its driver gets a spare
# buffer beside the driver: the spare register's output is weak, and the
# gates' drive suits a few hundred um
REGISTER_MASTER = "sky130_fd_sc_hd__sdfrtp_1"
# taps on paths with less setup slack than this at ss, in the release, pull
# the gates that read them this many times harder than other pins
CRITICAL_TAP_SLACK_NS = 3.0
CRITICAL_TAP_WEIGHT = 10.0
# the gate before a register's input pulls the register this much harder
D_INPUT_WEIGHT = 10.0
REGISTER_REACH_UM = 150.0
GATE_REACH_UM = 300.0
# a tap farther than this from its gate is buffered beside the tap
TAP_REACH_UM = 150.0
# um of a new clock branch, against um of scan link or cone wire
CLOCK_BRANCH_WEIGHT = 3.0
BUFFER_MASTER = "sky130_fd_sc_hd__buf_4"
PAD_XOR = "sky130_fd_sc_hd__xor2_2"
PAD_MUX = "sky130_fd_sc_hd__mux2_2"
LEAF_ROOM_NS = 0.05


class ReleaseNetlist(Netlist):
    """A netlist whose revision field's tie cells count as sources, one per bit."""

    def leaf_of(self, net):
        if net in self.driver:
            inst, _ = self.driver[net]
            if ".u_revision." in inst and "conb" in self.cells[inst]:
                return ("source", inst, "tie")
        return super().leaf_of(net)


class Plan:
    def __init__(self, args):
        self.library = Library(args.lib)
        self.release = ReleaseNetlist(args.release, self.library)
        self.patched = ReleaseNetlist(args.patched, self.library)
        self.patterns = args.patterns
        self.mask = (1 << self.patterns) - 1
        self.vectors = {}

    # random patterns of a cone source, the same in both netlists; the
    # revision field's tie cells are sources, since the change file sets them
    def source_vector(self, leaf):
        kind = leaf[0]
        if kind == "constant":
            return self.mask if leaf[1] == "HI" else 0
        if kind == "undriven":
            return 0
        key = leaf
        if key not in self.vectors:
            self.vectors[key] = self.draw(key)
        return self.vectors[key]

    # uniform words, words where every source is mostly 0 or mostly 1, and
    # words where each source leans its own way, so that decoders and wide
    # gates see both values
    def draw(self, key):
        generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
        value = 0
        for word in range(self.patterns // 64):
            regime = word % 4
            if regime == 3:
                regime = generator.choice((0, 1, 2))
            bits = generator.getrandbits(64)
            if regime == 1:
                for _ in range(3):
                    bits &= generator.getrandbits(64)
            elif regime == 2:
                for _ in range(3):
                    bits |= generator.getrandbits(64)
            value |= bits << (64 * word)
        return value

    def changed_endpoints(self):
        release = self.release.endpoints()
        patched = self.patched.endpoints()
        compared = [key for key in patched if key in release and not key[1].startswith("CLK")
                    and key[1] != "GATE" and not key[1].startswith("scan_out")]
        compared = [key for key in compared if not (key[0] == "port" and key[1].startswith("scan_out"))]
        values_release = self.release.simulate([release[key] for key in compared], self.source_vector, self.mask)
        values_patched = self.patched.simulate([patched[key] for key in compared], self.source_vector, self.mask)
        changed = [key for key in compared if values_release[release[key]] != values_patched[patched[key]]]
        new = [key for key in patched if key not in release and not key[1].startswith("CLK")]
        return changed, new, patched

    def support(self, netlist, net):
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = netlist.leaf_of(current)
            if leaf is not None:
                if leaf[0] in ("source", "port"):
                    leaves.add(leaf)
                continue
            inst, _ = netlist.driver[current]
            for pin, bits in netlist.pins[inst].items():
                if not self.library.is_output(netlist.cells[inst], pin):
                    stack.extend(bits)
        return leaves

    # a tap stands if the two nets agree on every pattern of their support,
    # or, above EXHAUSTIVE_LIMIT sources, on the random patterns
    def prove_tap(self, patched_net, release_net, inverted):
        leaves = sorted(self.support(self.patched, patched_net) | self.support(self.release, release_net))
        if len(leaves) > EXHAUSTIVE_LIMIT:
            return f"random, {len(leaves)} sources, {self.patterns} patterns"
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        table = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            word = 0
            for start in range(0, size, 2 * block):
                word |= ((1 << block) - 1) << (start + block)
            table[leaf] = word

        def sources(leaf):
            if leaf[0] == "constant":
                return mask if leaf[1] == "HI" else 0
            if leaf[0] == "undriven":
                return 0
            return table[leaf]

        value_patched = self.patched.simulate([patched_net], sources, mask)[patched_net]
        value_release = self.release.simulate([release_net], sources, mask)[release_net]
        if inverted:
            value_release ^= mask
        if value_patched != value_release:
            return None
        return f"exhaustive, {len(leaves)} sources"

    def cones(self):
        changed, new, patched_endpoints = self.changed_endpoints()
        new_registers = sorted({key[0] for key in new})
        targets = [key for key in changed + new if key[1] not in ("RESET_B", "SET_B")]
        nets = sorted(self.release.driver) + sorted(self.release.inputs)
        release_values = self.release.simulate(nets, self.source_vector, self.mask)
        table = {}
        for net in nets:
            value = release_values[net]
            if value not in (0, self.mask):
                table.setdefault(value, []).append(net)
        patched_values = self.patched.simulate(list(self.patched.driver), self.source_vector, self.mask)
        taps = {}
        gates = []
        outputs = {}
        register_inputs = {}
        constants = {}
        for key in targets:
            net = patched_endpoints[key]
            outputs[f"{key[0]}/{key[1]}"] = net
            stack = [(net, True)]
            seen = set()
            while stack:
                current, at_endpoint = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                value = patched_values.get(current)
                leaf = self.patched.leaf_of(current)
                if leaf is not None and leaf[0] == "source" and leaf[1] in new_registers:
                    register_inputs[current] = leaf[1]
                    continue
                if not at_endpoint and value is not None:
                    for inverted, match in ((False, value), (True, value ^ self.mask)):
                        if match in table:
                            taps[current] = {"release": table[match], "inverted": inverted}
                            break
                    if current in taps:
                        continue
                if leaf is not None and leaf[0] == "constant":
                    constants[current] = 1 if leaf[1] == "HI" else 0
                    continue
                if leaf is not None:
                    raise SystemExit(f"plan: {current} ends at {leaf}, which the release lacks")
                inst, _ = self.patched.driver[current]
                if inst not in gates:
                    gates.append(inst)
                for pin, bits in self.patched.pins[inst].items():
                    if not self.library.is_output(self.patched.cells[inst], pin):
                        stack.extend((bit, False) for bit in bits)
        for net, tap in taps.items():
            proofs = []
            for release_net in tap["release"]:
                proof = self.prove_tap(net, release_net, tap["inverted"])
                if proof:
                    proofs.append((release_net, proof))
            if not proofs:
                raise SystemExit(f"plan: no release net equals {net} on every pattern")
            tap["release"] = [name for name, _ in proofs]
            tap["proof"] = proofs[0][1]
        return {"changed": [list(key) for key in changed], "new_registers": new_registers,
                "taps": taps, "gates": gates, "outputs": outputs, "register_inputs": register_inputs,
                "constants": constants}


def verilog_function(text, pins):
    expression = text.replace("+", "|").replace("*", "&").replace("!", "~")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], expression)
    return expression


def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def wire(name):
    return "w_" + re.sub(r"\W", "_", name)


def tap_port(name):
    return "t_" + re.sub(r"\W", "_", name)


def write_patch_rtl(path, plan, patched, functions):
    """The patched synthesis' gates between the taps and the endpoints, as one module."""
    inputs = [tap_port(net) for net in sorted(plan["taps"])] + [wire(net) for net in sorted(plan["register_inputs"])]
    outputs = sorted(plan["outputs"])
    lines = ["module eco2_patch ("]
    ports = [f"  input  {name}" for name in inputs] + [f"  output o_{index}" for index in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    declared = set(inputs)
    for net, tap in sorted(plan["taps"].items()):
        lines.append(f"  wire {wire(net)} = {'~' if tap['inverted'] else ''}{tap_port(net)};")
        declared.add(wire(net))
    for net, value in sorted(plan["constants"].items()):
        lines.append(f"  wire {wire(net)} = 1'b{value};")
        declared.add(wire(net))
    for inst in plan["gates"]:
        cell = patched.cells[inst]
        for pin, bits in patched.pins[inst].items():
            if pin in functions.get(cell, {}):
                if wire(bits[0]) not in declared:
                    lines.append(f"  wire {wire(bits[0])};")
                    declared.add(wire(bits[0]))
    for inst in plan["gates"]:
        cell = patched.cells[inst]
        pins = {pin: wire(bits[0]) for pin, bits in patched.pins[inst].items()}
        for pin, function in functions[cell].items():
            if pin in pins:
                lines.append(f"  assign {pins[pin]} = {verilog_function(function, pins)};")
    for index, name in enumerate(outputs):
        lines.append(f"  assign o_{index} = {wire(plan['outputs'][name])};")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return {"inputs": inputs, "outputs": {f"o_{index}": name for index, name in enumerate(outputs)}}


def cones_main(args):
    plan = Plan(args)
    result = plan.cones()
    functions = liberty_functions(args.lib[:1])
    result["module"] = write_patch_rtl(args.patch_rtl, result, plan.patched, functions)
    result["patched_cells"] = {inst: plan.patched.cells[inst] for inst in result["gates"]}
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    tap_nets = sorted({net for tap in result["taps"].values() for net in tap["release"]})
    pathlib.Path(args.out).with_name("tap_nets.txt").write_text("\n".join(tap_nets) + "\n")
    print(f"plan: {len(result['changed'])} changed endpoints, {len(result['new_registers'])} new registers, "
          f"{len(result['gates'])} gates of the patched synthesis, {len(result['taps'])} taps")
    for net, tap in sorted(result["taps"].items()):
        print(f"plan: tap {net} = {'not ' if tap['inverted'] else ''}{' or '.join(tap['release'])} ({tap['proof']})")


def read_components(path):
    """instance -> (master, x, y) in database units, from a DEF"""
    components = {}
    units = 1000
    inside = False
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
        statement = ""
    return components, units


class Layout:
    def __init__(self, netlist, components, units):
        self.netlist = netlist
        self.components = components
        self.units = units

    def place(self, inst):
        if inst not in self.components:
            raise SystemExit(f"plan: {inst} is not in the layout")
        _, x, y = self.components[inst]
        return x / self.units, y / self.units

    def net_pins(self, net):
        pins = []
        if net in self.netlist.driver:
            pins.append(self.netlist.driver[net])
        pins.extend(self.netlist.loads.get(net, []))
        return [pin for pin in pins if pin[0] in self.components]

    # up the chain of buffers and inverters to the net's root
    def root(self, net, through_gates=False):
        path = [net]
        while net in self.netlist.driver:
            inst, _ = self.netlist.driver[net]
            cell = self.netlist.cells[inst]
            if BUFFER.search(cell) or INVERTER.search(cell):
                net = self.netlist.pins[inst]["A"][0]
            elif through_gates and CLOCK_GATE.search(cell):
                net = self.netlist.pins[inst]["CLK"][0]
            else:
                break
            path.append(net)
        return net, path

    def tree(self, root):
        """{net: inversions from the root} of the buffer and inverter tree below a root net."""
        nets = {root: 0}
        queue = [root]
        for net in queue:
            for inst, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cells[inst]
                if (BUFFER.search(cell) or INVERTER.search(cell)) and pin == "A":
                    for bits in [self.netlist.pins[inst].get("X"), self.netlist.pins[inst].get("Y")]:
                        if bits and bits[0] not in nets:
                            nets[bits[0]] = nets[net] + (1 if INVERTER.search(cell) else 0)
                            queue.append(bits[0])
        return nets

    def same_polarity(self, net):
        """The nets of the tree of a net's root that carry the same value as the net."""
        root, _ = self.root(net)
        nets = self.tree(root)
        return [other for other, parity in nets.items() if parity % 2 == nets[net] % 2]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def spare_is_free(netlist, library, inst):
    for pin, bits in netlist.pins[inst].items():
        net = bits[0]
        if library.is_output(netlist.cells[inst], pin):
            if net and net in netlist.loads:
                return False
        elif not re.fullmatch(r"spare_\d+_lo", net):
            return False
    return True


def claim_main(args):
    library = Library(args.lib)
    release = ReleaseNetlist(args.release, library)
    components, units = read_components(args.def_file)
    layout = Layout(release, components, units)
    cones = json.loads(pathlib.Path(args.cones).read_text())
    mapped = Netlist(args.mapped, library)
    mapped.aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", pathlib.Path(args.mapped).read_text()))
    outputs = cones["module"]["outputs"]
    taps = cones["taps"]
    leaves_allowed = None
    if args.leaves:
        import csv
        leaves_allowed = {row["net"]: row for row in csv.DictReader(open(args.leaves))}

    # free spares by master
    free = {}
    for inst, cell in release.cells.items():
        if SPARE.match(inst) and not inst.endswith("_tie") and spare_is_free(release, library, inst):
            free.setdefault(cell, []).append(inst)

    # patch wires: module port -> release net or new register
    def port_net(port):
        for net, tap in taps.items():
            if tap_port(net) == port:
                return ("tap", net)
        for net, register in cones["register_inputs"].items():
            if wire(net) == port:
                return ("register", register)
        raise SystemExit(f"plan: module port {port} has no net")

    # the cones: each endpoint with the mapped gates in front of it, and the
    # new registers that it feeds
    endpoint_of = {}
    for port, endpoint in outputs.items():
        endpoint_of[port] = endpoint
    gates_of = {}
    for port in outputs:
        stack = [mapped.aliases.get(port, port)]
        seen = set()
        gates = []
        while stack:
            net = stack.pop()
            if net in seen or net not in mapped.driver:
                continue
            seen.add(net)
            inst, _ = mapped.driver[net]
            gates.append(inst)
            for pin, bits in mapped.pins[inst].items():
                if not library.is_output(mapped.cells[inst], pin):
                    stack.extend(bits)
        gates_of[port] = gates

    # each cone stands at the centre of the taps that it reads, and a
    # register with no gates of its own beside the taps of the cones that
    # read it; the long wires are then the patch's own, between cones
    def tap_points(port):
        points = []
        for gate in gates_of[port]:
            for gate_pin, bits in mapped.pins[gate].items():
                if not library.is_output(mapped.cells[gate], gate_pin) and bits[0] in mapped.inputs:
                    kind, name = port_net(bits[0])
                    if kind == "tap":
                        pins = layout.net_pins(taps[name]["release"][0])
                        if pins:
                            points.append(layout.place(pins[0][0]))
        return points

    cone_centre = {}
    for port, endpoint in outputs.items():
        register = endpoint.split("/")[0]
        points = tap_points(port)
        if not gates_of[port]:
            for other in outputs:
                reads = any(bits[0] in mapped.inputs and port_net(bits[0]) == ("register", register)
                            for gate in gates_of[other] for gate_pin, bits in mapped.pins[gate].items()
                            if not library.is_output(mapped.cells[gate], gate_pin))
                if other != port and reads:
                    points += tap_points(other)
        if register not in cones["new_registers"]:
            points.append(layout.place(register))
        if points:
            cone_centre[port] = centre(points)

    # a cone with no tap of its own stands between the cones that it reads
    # and those that read it
    def neighbours(port):
        register = outputs[port].split("/")[0]
        found = []
        for other in outputs:
            if other == port:
                continue
            other_register = outputs[other].split("/")[0]
            for gate in gates_of[port]:
                for gate_pin, bits in mapped.pins[gate].items():
                    if not library.is_output(mapped.cells[gate], gate_pin) and bits[0] in mapped.inputs \
                            and port_net(bits[0]) == ("register", other_register):
                        found.append(other)
            for gate in gates_of[other]:
                for gate_pin, bits in mapped.pins[gate].items():
                    if not library.is_output(mapped.cells[gate], gate_pin) and bits[0] in mapped.inputs \
                            and port_net(bits[0]) == ("register", register):
                        found.append(other)
            alias = mapped.aliases.get(port)
            if alias in mapped.inputs and port_net(alias) == ("register", other_register):
                found.append(other)
        return found

    for _ in range(len(outputs)):
        for port in outputs:
            if port not in cone_centre:
                known = [cone_centre[other] for other in neighbours(port) if other in cone_centre]
                if known:
                    cone_centre[port] = centre(known)
    for port, endpoint in outputs.items():
        if port not in cone_centre:
            raise SystemExit(f"plan: cone of {endpoint} has no fixed pin")
    nodes = {}
    for port, endpoint in outputs.items():
        for gate in gates_of[port]:
            nodes.setdefault(gate, cone_centre[port])
        register = endpoint.split("/")[0]
        if register in cones["new_registers"]:
            nodes[register] = cone_centre[port]
    # a tap on a path with little slack pulls its gate hardest
    slack = {}
    if args.tap_slack:
        import csv
        for row in csv.DictReader(open(args.tap_slack)):
            if row["check"] == "setup" and row["slack_ns"] not in ("", "unconstrained", "missing"):
                slack[row["net"]] = min(slack.get(row["net"], math.inf), float(row["slack_ns"]))

    def tap_weight(port):
        net = taps[port_net(port)[1]]["release"][0]
        return CRITICAL_TAP_WEIGHT if slack.get(net, math.inf) < CRITICAL_TAP_SLACK_NS else 1.0

    def place_of_tap(port):
        pins = layout.net_pins(taps[port_net(port)[1]]["release"][0])
        return layout.place(pins[0][0])

    links = {node: [] for node in nodes}
    for gate in mapped.cells:
        for gate_pin, bits in mapped.pins[gate].items():
            if not library.is_output(mapped.cells[gate], gate_pin) and bits[0] in mapped.inputs:
                if port_net(bits[0])[0] == "tap" and gate in links:
                    links[gate].append(("tap", bits[0]))

    # patch neighbours: gate to gate, register output to gate, and the gate
    # that drives a register's input, which sits beside it
    adjacent = {node: [] for node in nodes}
    for gate in mapped.cells:
        for gate_pin, bits in mapped.pins[gate].items():
            if library.is_output(mapped.cells[gate], gate_pin):
                continue
            source = None
            if bits[0] in mapped.driver:
                source = mapped.driver[bits[0]][0]
            elif bits[0] in mapped.inputs and port_net(bits[0])[0] == "register":
                source = port_net(bits[0])[1]
            if source in adjacent and gate in adjacent:
                adjacent[gate].append((source, 1.0))
                adjacent[source].append((gate, 1.0))
    for port, endpoint in outputs.items():
        register = endpoint.split("/")[0]
        net = mapped.aliases.get(port, port)
        if register in adjacent and net in mapped.driver and mapped.driver[net][0] in adjacent:
            adjacent[register].append((mapped.driver[net][0], D_INPUT_WEIGHT))
            adjacent[mapped.driver[net][0]].append((register, D_INPUT_WEIGHT))

    # sinks of the leaves that a new register of its clock may join
    all_leaves = clock_leaves(layout, library)
    most_sinks = max(len(leaf["sinks"]) for leaf in all_leaves.values())

    def leaf_sinks(register):
        siblings = register_siblings(release, library, register)
        clock = clock_of(layout, siblings[0])
        sinks = [layout.place(sink) for net, leaf in all_leaves.items() if leaf["clock"] == clock
                 and len(leaf["sinks"]) < most_sinks and leaf_usable(leaves_allowed, net) and leaf_links(layout, leaf)
                 for sink in leaf["sinks"]]
        if not sinks:
            raise SystemExit(f"plan: no usable clock leaf of {clock} for {register}")
        return sinks

    # the claims, cone by cone: each cone's gates and register take the
    # free spares nearest their places together, gates on taps first
    claimed = {}
    registers = {}
    taken = set()
    plan_cones = []
    for port in sorted(outputs, key=lambda port: outputs[port]):
        endpoint = outputs[port]
        register = endpoint.split("/")[0]
        members = [gate for gate in gates_of[port] if gate not in claimed]
        if register in cones["new_registers"] and register not in registers:
            members.append(register)
        if not members:
            plan_cones.append({"endpoint": endpoint, "spares": [], "masters": []})
            continue
        # gates on most taps choose first, each nearest the centre of its
        # taps and of the cone's gates so far
        order = sorted(members, key=lambda node: -len(links.get(node, [])))
        chosen = {}
        for node in order:
            master = args.register_master if node in cones["new_registers"] else mapped.cells[node]
            options = [inst for inst in free.get(master, []) if inst not in taken and inst not in chosen.values()]
            if not options:
                raise SystemExit(f"plan: no free {master}")
            near = [(place_of_tap(item[1]), tap_weight(item[1])) for item in links.get(node, [])] + \
                [(layout.place(chosen[other]), weight) for other, weight in adjacent.get(node, []) if other in chosen]
            if not near:
                near = [(layout.place(inst), 1.0) for inst in chosen.values()]
            total = sum(weight for _, weight in near)
            target = (sum(point[0] * weight for point, weight in near) / total,
                      sum(point[1] * weight for point, weight in near) / total) if near else nodes[node]
            if node in cones["new_registers"]:
                sinks = leaf_sinks(node)
                chosen[node] = min(options, key=lambda inst: distance(layout.place(inst), target) + CLOCK_BRANCH_WEIGHT
                                   * min(distance(layout.place(inst), sink) for sink in sinks))
            else:
                chosen[node] = min(options, key=lambda inst: distance(layout.place(inst), target))
        for node, inst in chosen.items():
            taken.add(inst)
            if node in cones["new_registers"]:
                registers[node] = inst
            else:
                claimed[node] = inst
        plan_cones.append({"endpoint": endpoint, "spares": [chosen[node] for node in members],
                           "masters": [args.register_master if node in cones["new_registers"] else mapped.cells[node]
                                       for node in members],
                           "places": [[round(value, 1) for value in nodes[node]] for node in members]})
    return layout, release, mapped, cones, claimed, registers, plan_cones, leaves_allowed, library


def clock_leaves(layout, library):
    """Ungated nets of a clock tree's last drivers that reach register clock pins, by clock port."""
    netlist = layout.netlist
    leaves = {}
    for net, (inst, pin) in netlist.driver.items():
        if not re.search(r"__clk(inv|buf)_\d+$", netlist.cells[inst]):
            continue
        loads = netlist.loads.get(net, [])
        sinks = [(load, load_pin) for load, load_pin in loads if load_pin == "CLK"
                 and netlist.cells[load] in library.sequential and not CLOCK_GATE.search(netlist.cells[load])]
        if not sinks:
            continue
        root, path = layout.root(net, through_gates=False)
        if root not in ("clk", "aclk"):
            continue
        leaves[net] = {"clock": root, "sinks": [load for load, _ in sinks], "loads": len(loads),
                       "driver": inst, "place": layout.place(inst)}
    return leaves


def clock_of(layout, inst):
    net = layout.netlist.pins[inst]["CLK"][0]
    root, _ = layout.root(net, through_gates=True)
    return root


def chain_link(layout, inst):
    """The register whose output reaches this scan register's SCD through buffers, if any."""
    netlist = layout.netlist
    if "SCD" not in netlist.pins.get(inst, {}):
        return None
    net = netlist.pins[inst]["SCD"][0]
    root, _ = layout.root(net)
    if root in netlist.driver:
        driver, pin = netlist.driver[root]
        if pin == "Q" and "sdf" in netlist.cells[driver]:
            return driver
    return None


def register_siblings(netlist, library, register):
    """Release registers of the same vector, or else of the same unit, with a reset."""
    base = re.sub(r"\[\d+\](\$.*)?$", "", register)
    siblings = [inst for inst in netlist.cells if inst.startswith(base + "[") and inst != register
                and "RESET_B" in netlist.pins[inst]]
    if not siblings:
        # a register new to its unit takes the reset of its unit's registers
        unit = base.rsplit(".", 1)[0] + "."
        siblings = [inst for inst in netlist.cells if inst.startswith(unit) and "RESET_B" in netlist.pins[inst]
                    and netlist.cells[inst] in library.sequential]
    if not siblings:
        raise SystemExit(f"plan: no register of {base} in the release")
    return siblings


def leaf_links(layout, leaf):
    """Sinks of a leaf whose scan input has a net of its own, fed by a chain link."""
    netlist = layout.netlist
    return [sink for sink in leaf["sinks"] if chain_link(layout, sink)
            and len(netlist.loads.get(netlist.pins[sink]["SCD"][0], [])) == 1]


def leaf_usable(leaves_allowed, net):
    return leaves_allowed is None or net in leaves_allowed \
        and float(leaves_allowed[net]["slew_margin_ps"]) >= LEAF_SLEW_MARGIN_PS \
        and float(leaves_allowed[net]["headroom_aim_ns"]) >= LEAF_ROOM_NS


def plan_registers(layout, release, cones, registers, leaves_allowed, library, args):
    netlist = layout.netlist
    leaves = clock_leaves(layout, library)
    most_sinks = max(len(leaf["sinks"]) for leaf in leaves.values())
    result = {}
    for register, spare in sorted(registers.items()):
        place = layout.place(spare)
        siblings = register_siblings(netlist, library, register)
        sibling = min(siblings, key=lambda inst: distance(layout.place(inst), place))
        clock = clock_of(layout, sibling)
        reset_root, _ = layout.root(netlist.pins[sibling]["RESET_B"][0])
        reset_nets = layout.same_polarity(netlist.pins[sibling]["RESET_B"][0])

        def nearest_load(net):
            pins = [load for load, _ in netlist.loads.get(net, []) if load in layout.components]
            if not pins:
                return math.inf
            return min(distance(layout.place(load), place) for load in pins)

        # a net that the change joins is routed again whole, so a small net
        # near the register goes before a large one
        def cost(net):
            return nearest_load(net) + NET_PIN_COST * len(netlist.loads.get(net, []))

        reset_net = min(reset_nets, key=cost)
        candidates = [(net, leaf) for net, leaf in leaves.items() if leaf["clock"] == clock
                      and len(leaf["sinks"]) < most_sinks
                      and leaf_usable(leaves_allowed, net)]
        if not candidates:
            raise SystemExit(f"plan: no clock leaf of {clock} for {register}")

        def leaf_distance(item):
            return min(distance(layout.place(sink), place) for sink in item[1]["sinks"])

        def own_links(leaf):
            return leaf_links(layout, leaf)

        # the clock branch to the new sink weighs most, since it adds to
        # the leaf's slew; the scan link is data
        pairs = [(CLOCK_BRANCH_WEIGHT * leaf_distance((net, leaf)) + distance(layout.place(sink), place)
                  + NET_PIN_COST * leaf["loads"], net, sink)
                 for net, leaf in candidates for sink in own_links(leaf)]
        if not pairs:
            raise SystemExit(f"plan: no clock leaf of {clock} with a chain link of its own for {register}")
        _, leaf_net, neighbour = min(pairs)
        leaf = leaves[leaf_net]
        enable_net = min(layout.same_polarity(netlist.pins[neighbour]["SCE"][0]), key=cost)
        result[register] = {
            "spare": spare, "clock": clock, "leaf": leaf_net, "leaf_sinks": len(leaf["sinks"]),
            "leaf_distance_um": round(leaf_distance((leaf_net, leaf)), 1),
            "reset": reset_net, "reset_root": reset_root, "reset_sibling": sibling,
            "scan_enable": enable_net,
            "neighbour": neighbour, "neighbour_link": netlist.pins[neighbour]["SCD"][0],
            "previous": chain_link(layout, neighbour),
            "neighbour_distance_um": round(distance(layout.place(neighbour), place), 1),
        }
    return result


def buffer_long_nets(lines, layout, release, library, taken, report):
    """A new net whose loads lie far from its driver gets a claimed buf_4 at the driver."""
    drivers = {}
    loads = {}
    pattern = re.compile(r"^(connect_pin|move_pin) \{?([^{} ]+)\}? (\S+) \{?([^{} ]+)\}?$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if not match or not match.group(4).startswith("eco2_"):
            continue
        _, inst, pin, net = match.groups()
        if pin in ("Y", "X", "Q"):
            drivers[net] = inst
        else:
            loads.setdefault(net, []).append((index, inst))
    free = [inst for inst, cell in release.cells.items() if cell == BUFFER_MASTER and SPARE.match(inst)
            and inst not in taken and spare_is_free(release, library, inst)]
    created = []
    added = []
    report["buffers"] = {}
    # register outputs first, then the nets with the farthest loads, so that
    # the weakest drivers get the buffers beside them
    def reach_order(item):
        net, driver = item
        far = max((distance(layout.place(inst), layout.place(driver)) for _, inst in loads.get(net, [])), default=0)
        return (release.cells.get(driver) != REGISTER_MASTER, -far, net)

    for net, driver in sorted(drivers.items(), key=reach_order):
        place = layout.place(driver)
        far = max((distance(layout.place(inst), place) for _, inst in loads.get(net, [])), default=0)
        reach = REGISTER_REACH_UM if release.cells.get(driver) == REGISTER_MASTER else GATE_REACH_UM
        if far <= reach:
            continue
        buffer = min(free, key=lambda inst: distance(layout.place(inst), place))
        free.remove(buffer)
        driven = f"{net}_buffered"
        for index, inst in loads[net]:
            lines[index] = lines[index].rsplit(" ", 1)[0] + f" {driven}"
        created += [f"# {net}: its loads lie up to {far:.0f} um from its driver",
                    f"claim_spare_cell {tcl_name(buffer)}", f"create_patch_net {driven}"]
        added += [f"connect_pin {tcl_name(buffer)} A {net}", f"connect_pin {tcl_name(buffer)} X {driven}"]
        report["buffers"][net] = {"buffer": buffer, "farthest_load_um": round(far, 1),
                                  "from_driver_um": round(distance(layout.place(buffer), place), 1)}
    if added:
        lines = lines[:3] + ["# buffers of long new nets"] + created + [""] + lines[3:] + \
            ["", "# buffers of long new nets"] + added
    return lines


def buffer_far_taps(lines, layout, release, library, taken, report):
    """A claimed buf_4 beside a tap whose gate lies far from it, so that the
    release's net keeps its slew and takes only a short stub."""
    far = {item["net"]: item["distance_um"] for item in report["taps"].values() if item["distance_um"] > TAP_REACH_UM}
    pattern = re.compile(r"^connect_pin \{([^{}]+)\} (\w+) \{([^{}]+)\}$")
    free = [inst for inst, cell in release.cells.items() if cell == BUFFER_MASTER and SPARE.match(inst)
            and inst not in taken and spare_is_free(release, library, inst)]
    created = []
    added = []
    driven = {}
    report["tap_buffers"] = {}
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if not match or match.group(3) not in far:
            continue
        spare, pin, net = match.groups()
        if net not in driven:
            pins = layout.net_pins(net)
            place = layout.place(spare)
            nearest = min((layout.place(inst) for inst, _ in pins), key=lambda point: distance(point, place))
            buffer = min(free, key=lambda inst: distance(layout.place(inst), nearest))
            free.remove(buffer)
            driven[net] = f"eco2_tap{len(driven) + 1}"
            created += [f"# tap {net}: its gate lies {far[net]:.0f} um away", f"claim_spare_cell {tcl_name(buffer)}",
                        f"create_patch_net {driven[net]}"]
            added += [f"connect_pin {tcl_name(buffer)} A {tcl_name(net)}", f"connect_pin {tcl_name(buffer)} X {driven[net]}"]
            report["tap_buffers"][net] = {"buffer": buffer, "gate_um": far[net],
                                          "from_tap_um": round(distance(layout.place(buffer), nearest), 1)}
        lines[index] = f"connect_pin {{{spare}}} {pin} {driven[net]}"
    if added:
        lines = lines[:3] + ["# buffers of far taps"] + created + [""] + lines[3:] + \
            ["", "# buffers of far taps"] + added
    return lines


def pad_crossings(lines, layout, release, library, taken, register_plan, register_nets, report):
    """A claimed xor2 and mux2, each passing its input with its other inputs on
    its island's tie, before a new register's input that another clock's new
    register drives: aclk leads clk at the leaves by design, so such a path
    has little hold margin at the fast corner, and the pair stands in for the
    hold buffers that the layout gave the release's own crossings."""
    clock_of_net = {net: register_plan[register]["clock"] for register, net in register_nets.items()}
    spare_clock = {item["spare"]: item["clock"] for item in register_plan.values()}
    pattern = re.compile(r"^connect_pin \{([^{}]+)\} D \{?([^{} ]+)\}?$")

    def free_of(master):
        return [inst for inst, cell in release.cells.items() if cell == master and SPARE.match(inst)
                and inst not in taken and spare_is_free(release, library, inst)]

    created = []
    added = []
    report["pads"] = {}
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if not match or match.group(1) not in spare_clock:
            continue
        spare, net = match.groups()
        source = net.removesuffix("_buffered")
        if source not in clock_of_net or clock_of_net[source] == spare_clock[spare]:
            continue
        place = layout.place(spare)
        xor = min(free_of(PAD_XOR), key=lambda inst: distance(layout.place(inst), place))
        mux = min(free_of(PAD_MUX), key=lambda inst: distance(layout.place(inst), layout.place(xor)))
        taken |= {xor, mux}
        first, second = f"{source}_pad1", f"{source}_pad2"
        xor_tie = f"spare_{SPARE.match(xor).group(1)}_lo"
        mux_tie = f"spare_{SPARE.match(mux).group(1)}_lo"
        created += [f"# {spare}/D: {clock_of_net[source]} to {spare_clock[spare]}", f"claim_spare_cell {tcl_name(xor)}",
                    f"claim_spare_cell {tcl_name(mux)}", f"create_patch_net {first}", f"create_patch_net {second}"]
        added += [f"connect_pin {tcl_name(xor)} A {net}", f"connect_pin {tcl_name(xor)} B {xor_tie}",
                  f"connect_pin {tcl_name(xor)} X {first}", f"connect_pin {tcl_name(mux)} A0 {first}",
                  f"connect_pin {tcl_name(mux)} A1 {mux_tie}", f"connect_pin {tcl_name(mux)} S {mux_tie}",
                  f"connect_pin {tcl_name(mux)} X {second}"]
        lines[index] = f"connect_pin {{{spare}}} D {second}"
        report["pads"][spare] = {"from": net, "cells": [xor, mux]}
    if added:
        lines = lines[:3] + ["# hold pads of new crossings"] + created + [""] + lines[3:] + \
            ["", "# hold pads of new crossings"] + added
    return lines


def tcl_name(name):
    if re.search(r"[{}\s]", name):
        raise SystemExit(f"plan: name {name!r} can't be written as a Tcl word")
    return "{" + name + "}"


def write_plan(args, layout, release, mapped, cones, claimed, registers, plan_cones, register_plan, library):
    taps = cones["taps"]
    outputs = cones["module"]["outputs"]
    lines = ["# ECO 2 patch: written by scripts/eco2_plan.py from the patched synthesis and",
             "# release 1.4's routed layout; regenerated by make, not edited", ""]
    report = {"cones": plan_cones, "registers": register_plan, "gates": {}, "taps": {}, "nets": {}}

    new_nets = {}

    def net_for(module_net, consumer_place):
        """The layout net that stands for a net of the mapped patch."""
        if module_net in mapped.inputs:
            for tap_net, tap in taps.items():
                if tap_port(tap_net) == module_net:
                    options = tap["release"]

                    def reach(net):
                        pins = layout.net_pins(net)
                        return min(distance(layout.place(pin[0]), consumer_place) for pin in pins) if pins else math.inf

                    chosen = min(options, key=lambda net: reach(net) + NET_PIN_COST * len(layout.net_pins(net)))
                    report["taps"][tap_net] = {"net": chosen, "inverted": tap["inverted"], "proof": tap["proof"],
                                               "distance_um": round(reach(chosen), 1)}
                    return chosen
            for net, register in cones["register_inputs"].items():
                if wire(net) == module_net:
                    return f"eco2_{re.sub(r'[^A-Za-z0-9]+', '_', register.split('$')[0]).strip('_')}_q"
            raise SystemExit(f"plan: no net for {module_net}")
        if module_net not in new_nets:
            new_nets[module_net] = f"eco2_n{len(new_nets) + 1}"
        return new_nets[module_net]

    # claims
    lines.append("# claims, cone by cone")
    for cone in plan_cones:
        lines.append(f"# cone of {cone['endpoint']}")
        for spare in cone["spares"]:
            lines.append(f"claim_spare_cell {tcl_name(spare)}")
    lines.append("")

    # nets of the new registers' outputs and of the gates
    register_nets = {}
    for register, spare in sorted(registers.items()):
        name = f"eco2_{re.sub(r'[^A-Za-z0-9]+', '_', register.split('$')[0]).strip('_')}_q"
        register_nets[register] = name
        lines.append(f"create_patch_net {name}")
        lines.append(f"connect_pin {tcl_name(spare)} Q {name}")
    for gate, spare in sorted(claimed.items()):
        cell = mapped.cells[gate]
        for pin, bits in sorted(mapped.pins[gate].items()):
            if library.is_output(cell, pin):
                net = net_for(bits[0], None)
                lines.append(f"create_patch_net {net}")
                lines.append(f"connect_pin {tcl_name(spare)} {pin} {net}")
    lines.append("")
    lines.append("# gate inputs")
    for gate, spare in sorted(claimed.items()):
        cell = mapped.cells[gate]
        place = layout.place(spare)
        report["gates"][spare] = {"master": cell, "gate": gate}
        for pin, bits in sorted(mapped.pins[gate].items()):
            if not library.is_output(cell, pin):
                lines.append(f"connect_pin {tcl_name(spare)} {pin} {tcl_name(net_for(bits[0], place))}")
    lines.append("")

    # endpoints: new registers' D, changed registers' D
    lines.append("# endpoints")
    for port, endpoint in sorted(outputs.items()):
        register, pin = endpoint.split("/")
        source = None
        if port in mapped.driver:
            source = net_for(port, None)
        elif mapped.aliases.get(port) is not None:
            source = net_for(mapped.aliases[port], None)
        if source is None:
            raise SystemExit(f"plan: {port} has no driver in the mapped patch")
        if register in registers:
            lines.append(f"connect_pin {tcl_name(registers[register])} {pin} {tcl_name(source)}")
        else:
            lines.append(f"move_pin {tcl_name(register)} {pin} {tcl_name(source)}")
    lines.append("")

    # registers: clock leaf, reset, scan enable and the scan link
    lines.append("# registers: clock leaf, reset, scan enable, and one scan link cut")
    for register, item in sorted(register_plan.items()):
        spare = tcl_name(item["spare"])
        lines.append(f"# {register}")
        lines.append(f"connect_pin {spare} CLK {tcl_name(item['leaf'])}")
        lines.append(f"connect_pin {spare} RESET_B {tcl_name(item['reset'])}")
        lines.append(f"connect_pin {spare} SCE {tcl_name(item['scan_enable'])}")
        lines.append(f"connect_pin {spare} SCD {tcl_name(item['neighbour_link'])}")
        lines.append(f"move_pin {tcl_name(item['neighbour'])} SCD {register_nets[register]}")
    taken = set(claimed.values()) | set(registers.values())
    lines = buffer_long_nets(lines, layout, release, library, taken, report)
    taken |= {b["buffer"] for b in report["buffers"].values()}
    lines = buffer_far_taps(lines, layout, release, library, taken, report)
    taken |= {b["buffer"] for b in report["tap_buffers"].values()}
    lines = pad_crossings(lines, layout, release, library, taken, register_plan, register_nets, report)

    path_nets = sorted({item["net"] for item in report["taps"].values()} | set(new_nets.values())
                       | set(register_nets.values()))
    pathlib.Path(args.tcl).with_name("path_nets.txt").write_text("\n".join(path_nets) + "\n")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    return report


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def pair_main(args):
    """Release 1.4's synthesis with ECO 2's patch spliced in, as the comparison's reference.

    The patched synthesis builds the unchanged logic otherwise than the
    release did, and the comparison of such adders with the routed release
    is left undecided; the release's synthesis with the patch is the netlist
    that the change makes, the patched RTL's other check being sign-off's
    rtl. The new registers stand under their spares' names, which pairs them.
    """
    cones = json.loads(pathlib.Path(args.cones).read_text())
    plan_report = json.loads(pathlib.Path(args.report).read_text())
    plan = Plan(argparse.Namespace(lib=args.lib, release=args.release_synth, patched=args.patched,
                                   patterns=args.patterns))
    release = plan.release
    library = plan.library

    # each tap as the release synthesis' net of the same function as the
    # layout's tap net (which the mapped patch reads as it stands)
    nets = sorted(release.driver) + sorted(release.inputs)
    values = release.simulate(nets, plan.source_vector, plan.mask)
    table = {}
    for net in nets:
        table.setdefault(values[net], []).append(net)
    patched_values = plan.patched.simulate(list(cones["taps"]), plan.source_vector, plan.mask)
    tap_nets = {}
    inverters = []
    for net, tap in sorted(cones["taps"].items()):
        want = patched_values[net] ^ (plan.mask if tap["inverted"] else 0)
        if want in table:
            tap_nets[tap_port(net)] = table[want][0]
        elif want ^ plan.mask in table:
            name = f"eco2_ref_{len(inverters)}"
            inverters.append((table[want ^ plan.mask][0], name))
            tap_nets[tap_port(net)] = name
        else:
            raise SystemExit(f"pair: no net of the release synthesis for tap {net}")

    mapped = Netlist(args.mapped, library)
    aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", pathlib.Path(args.mapped).read_text()))
    register_q = {wire(net): f"eco2_ref_{re.sub(r'[^A-Za-z0-9]+', '_', register.split('$')[0]).strip('_')}_q"
                  for net, register in cones["register_inputs"].items()}
    outputs = cones["module"]["outputs"]

    def ref_net(module_net):
        if module_net in tap_nets:
            return tap_nets[module_net]
        if module_net in register_q:
            return register_q[module_net]
        if module_net in aliases:
            return ref_net(aliases[module_net])
        return f"eco2_ref_{module_net}"

    lines = []
    declared = set()

    def declare(net):
        if net.startswith("eco2_ref_") and net not in declared:
            declared.add(net)
            lines.append(f"  wire {net};")

    for source, name in inverters:
        declare(name)
        lines.append(f"  sky130_fd_sc_hd__inv_1 {name}_inv (.A({verilog_name(source)}), .Y({name}));")
    for inst, cell in sorted(mapped.cells.items()):
        pins = []
        for pin, bits in sorted(mapped.pins[inst].items()):
            net = ref_net(bits[0])
            declare(net)
            pins.append(f".{pin}({verilog_name(net)})")
        lines.append(f"  {cell} eco2_ref{inst} ({', '.join(pins)});")

    # the new registers, on their release siblings' clock and reset
    text = pathlib.Path(args.release_synth).read_text()
    patched_text = pathlib.Path(args.patched).read_text()
    for register, item in sorted(plan_report["registers"].items()):
        master = re.search(r"(sky130_fd_sc_hd__\w+)\s+" + re.escape("\\" + register) + r"\s*\(", patched_text)
        sibling = register_siblings(release, library, register)[0]
        port = next(port for port, endpoint in outputs.items() if endpoint == f"{register}/D")
        q = next(net for wire_name, net in register_q.items() if cones["register_inputs"].get(
            next(n for n in cones["register_inputs"] if wire(n) == wire_name)) == register)
        declare(q)
        d = ref_net(port)
        declare(d)
        lines.append(f"  {master.group(1)} {item['spare']} (.CLK({verilog_name(release.pins[sibling]['CLK'][0])}), "
                     f".D({verilog_name(d)}), .Q({q}), .RESET_B({verilog_name(release.pins[sibling]['RESET_B'][0])}));")

    # the changed register's input, and the revision bit
    for port, endpoint in outputs.items():
        register, pin = endpoint.split("/")
        if register in plan_report["registers"]:
            continue
        net = ref_net(port)
        declare(net)
        block = re.search(re.escape("\\" + register) + r"\s*\((.*?)\);", text, re.S)
        old = re.search(r"\." + pin + r"\(([^()]*)\)", block.group(0))
        text = text.replace(block.group(0), block.group(0).replace(old.group(0), f".{pin}({verilog_name(net)})"), 1)
    tie = re.search(re.escape("\\u_regs.u_revision.g_bit[0].u_tie") + r"\s*\((.*?)\);", text, re.S)
    swapped = tie.group(0).replace(".HI(", ".XX(").replace(".LO(", ".HI(").replace(".XX(", ".LO(")
    text = text.replace(tie.group(0), swapped, 1)

    end = text.rindex("endmodule")
    lines = sorted(line for line in lines if line.startswith("  wire ")) + \
        [line for line in lines if not line.startswith("  wire ")]
    text = text[:end] + "  // ECO 2's patch, spliced by scripts/eco2_plan.py pair\n" + "\n".join(lines) + "\n" + text[end:]
    pathlib.Path(args.out).write_text(text)
    print(f"pair: {len(mapped.cells)} gates, {len(plan_report['registers'])} registers and "
          f"{len(inverters)} inverters spliced into {args.release_synth}")


def main():
    parser = argparse.ArgumentParser(description="ECO 2 patch plan")
    commands = parser.add_subparsers(dest="command", required=True)
    cones = commands.add_parser("cones")
    cones.add_argument("--lib", action="append", required=True)
    cones.add_argument("--release", required=True, help="netlist of release 1.4's routed database")
    cones.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    cones.add_argument("--patterns", type=int, default=16384)
    cones.add_argument("--patch-rtl", required=True)
    cones.add_argument("--out", required=True)
    claim = commands.add_parser("claim")
    claim.add_argument("--lib", action="append", required=True)
    claim.add_argument("--release", required=True)
    claim.add_argument("--def", dest="def_file", required=True)
    claim.add_argument("--cones", required=True)
    claim.add_argument("--mapped", required=True)
    claim.add_argument("--register-master", default=REGISTER_MASTER)
    claim.add_argument("--leaves", help="leaf headroom table; only leaves with room in it are taken")
    claim.add_argument("--tap-slack", help="worst slack through each candidate tap net in the release")
    claim.add_argument("--tcl", required=True)
    claim.add_argument("--report", required=True)
    pair = commands.add_parser("pair")
    pair.add_argument("--lib", action="append", required=True)
    pair.add_argument("--release-synth", required=True)
    pair.add_argument("--patched", required=True)
    pair.add_argument("--cones", required=True)
    pair.add_argument("--mapped", required=True)
    pair.add_argument("--report", required=True)
    pair.add_argument("--patterns", type=int, default=16384)
    pair.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "pair":
        pair_main(args)
        return
    if args.command == "cones":
        cones_main(args)
    else:
        layout, release, mapped, cones, claimed, registers, plan_cones, leaves_allowed, library = claim_main(args)
        register_plan = plan_registers(layout, release, cones, registers, leaves_allowed, library, args)
        report = write_plan(args, layout, release, mapped, cones, claimed, registers, plan_cones, register_plan, library)
        for cone in plan_cones:
            print(f"plan: cone of {cone['endpoint']}: {', '.join(cone['spares'])}")
        for register, item in sorted(register_plan.items()):
            print(f"plan: {register} on {item['spare']}, leaf {item['leaf']} ({item['leaf_sinks']} sinks), "
                  f"reset {item['reset']}, scan link before {item['neighbour']} ({item['neighbour_distance_um']} um)")
        for tap, item in sorted(report["taps"].items()):
            print(f"plan: tap {item['net']} ({item['distance_um']} um)")


if __name__ == "__main__":
    main()
