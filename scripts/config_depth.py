#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import OUTPUT_PINS, Netlist, NetlistError  # noqa: E402

# delay cells share the dl prefix of the latches and are plain buffers
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(df|sdf|edf|dl(?!y|clkp))|^sky130_sram_")
# A clock gate's enable is set up to the edge of the registers it clocks, so
# the walk passes through it: word, gate and gated register are one stage.
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")
WORD = re.compile(r"^(u_regs\.g_word\[\d+\])\.")
EAST = re.compile(r"^u_output\.pix_out_")
EAST_DATA = re.compile(r"^u_output\.pix_out_data")
CONSTANT = re.compile(r"^\d*'")
REQUIRED = 4


def plain(name):
    return name[1:] if name.startswith("\\") else name


def group_of(instance):
    match = WORD.match(instance)
    if match:
        return match.group(1)
    if "cfg_rq" in instance:
        return "u_regs.cfg_rq"
    return None


class Stages:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sequential = set()
        self.driver = {}
        self.inputs = {}
        unknown = []
        for instance, cell in netlist.cells.items():
            if SEQUENTIAL.search(cell):
                self.sequential.add(instance)
            outputs = 0
            pins = []
            for pin, nets in netlist.pins[instance].items():
                nets = nets if isinstance(nets, list) else [nets]
                nets = [netlist.find(net) for net in nets if not CONSTANT.match(net)]
                if pin in OUTPUT_PINS:
                    outputs += 1
                    for net in nets:
                        self.driver[net] = instance
                else:
                    pins.extend(nets)
            if outputs == 0:
                unknown.append(f"{plain(instance)} ({cell})")
            self.inputs[instance] = pins
        self.unknown = unknown

    def distances(self, targets):
        # register stages from each register to the nearest target, the
        # target's own load counting as the last stage; each level walks the
        # logic ahead of the level before it once
        distance = {}
        toward = {}
        frontier = set(targets)
        level = 0
        while frontier:
            level += 1
            reached = set()
            seen = set()
            pending = [(net, instance) for instance in sorted(frontier) for net in self.inputs[instance]]
            while pending:
                net, load = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                source = self.driver.get(net)
                if source is None:
                    continue
                if source in self.sequential:
                    if source not in distance:
                        distance[source] = level
                        toward[source] = load
                        reached.add(source)
                else:
                    pending.extend((source_net, load) for source_net in self.inputs[source])
            frontier = reached
        return distance, toward


def main():
    parser = argparse.ArgumentParser(description="register stages from the configuration words to the east registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ipp")
    parser.add_argument("--required", type=int, default=REQUIRED)
    parser.add_argument("--single-cycle", action="append", default=[],
                        help="a word that keeps one-cycle paths (no multicycle), listed but not held to the minimum")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"FAIL no netlist {args.netlist}")
        print("config depth: FAIL")
        return 1
    try:
        netlist = Netlist(args.netlist, args.top)
    except NetlistError as error:
        print(f"FAIL unparsed netlist {args.netlist}: {error}")
        print("config depth: FAIL")
        return 1

    stages = Stages(netlist)
    failures = []
    if stages.unknown:
        for entry in stages.unknown[:10]:
            print(f"FAIL cell without a known output pin: {entry}")
        failures.append(f"{len(stages.unknown)} cells without a known output pin")

    words = {}
    east = []
    for instance in stages.sequential:
        name = plain(instance)
        group = group_of(name)
        if group:
            words.setdefault(group, []).append(instance)
        if EAST.match(name):
            east.append(instance)
    print(f"netlist {args.netlist}: {len(netlist.cells)} cells, {len(stages.sequential)} sequential, "
          f"{len(east)} east registers, {sum(len(members) for members in words.values())} word registers "
          f"in {len(words)} words")
    if not east:
        failures.append("no east register (u_output.pix_out_*)")
    if not words:
        failures.append("no configuration word register")

    data = [instance for instance in east if EAST_DATA.match(plain(instance))]
    control = [instance for instance in east if instance not in data]
    data_distance, _ = stages.distances(data)
    control_distance, _ = stages.distances(control)
    distance, toward = stages.distances(east)

    def shortest(table, members):
        reached = [table[member] for member in members if member in table]
        return str(min(reached)) if reached else "none"

    overall = None
    print(f"{'word':<22} {'registers':>9} {'data':>5} {'flags':>5} {'east':>5}")
    for group in sorted(words, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        members = words[group]
        single = group in args.single_cycle
        print(f"{group:<22} {len(members):>9} {shortest(data_distance, members):>5} "
              f"{shortest(control_distance, members):>5} {shortest(distance, members):>5}"
              + ("  single-cycle, not held to the minimum" if single else ""))
        if single:
            continue
        for member in members:
            if member in distance and (overall is None or (distance[member], member) < overall):
                overall = (distance[member], member)

    missing = [word for word in args.single_cycle if word not in words]
    if missing:
        failures.append(f"single-cycle words not found: {', '.join(missing)}")
    if overall is None:
        print("overall minimum: no word reaches the east registers")
    else:
        chain = [overall[1]]
        for _ in range(overall[0]):
            chain.append(toward[chain[-1]])
        print(f"overall minimum {overall[0]} stages over the multicycle words: " + " -> ".join(plain(name) for name in chain))
        if overall[0] < args.required:
            failures.append(f"a word reaches the east registers in {overall[0]} stages, fewer than {args.required}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"config depth: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
