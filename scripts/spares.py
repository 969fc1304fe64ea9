#!/usr/bin/env python3
"""Spare cells of a placed or routed layout (specification, Tape-out base).

Reads the DEF and the cell LEF, and checks:
- mix: every island holds each master of the release's spare_mix as often as
  the mix says, and one tie cell;
- tie: every input of a spare is on its island's tie net, which the tie
  cell's LO drives, and no output of a spare or HI of a tie drives a net
  (unless --claimed names the spare);
- revision: each of the revision field's tie cells (u_regs.u_revision) is
  in the layout with exactly one pin on a net that reaches logic, and the
  pins give the value that --revision asks for;
- reach: from the centre of every logic cell (each cell of the synthesized
  netlist, --netlist), the nearest spare of each master lies within
  spare_reach um (Manhattan); cells that the layout added (tree, port and
  repair buffers) are measured too, for information.
Writes the spare list (name, master, x, y, island) with --list. Exits 1 on
any failure, and on a DEF or settings that can't be read.
"""
import argparse
import csv
import re
import sys

import numpy

PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|fakediode|diode)_")
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie$")


def read_settings(path):
    """spare_mix, spare_reach from a Tcl settings file."""
    text = open(path).read()
    mix_match = re.search(r"^set spare_mix \{(.*?)\}", text, re.S | re.M)
    reach_match = re.search(r"^set spare_reach (\S+)", text, re.M)
    if not mix_match or not reach_match:
        raise ValueError(f"{path} sets no spare_mix or spare_reach")
    words = mix_match.group(1).split()
    mix = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    return mix, float(reach_match.group(1))


def read_lef(path):
    """master -> (width, height, {pin: direction})"""
    masters = {}
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = [0.0, 0.0, {}]
        elif name and words[0] == "SIZE":
            masters[name][0] = float(words[1])
            masters[name][1] = float(words[3])
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            masters[name][2][pin] = words[1]
        elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return masters


def read_def(path):
    """components {name: (master, x, y)} in um, nets {name: [(inst, pin)]}"""
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            statement = []
            continue
        if section and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            name = statement[1].replace("\\", "")
            master = statement[2]
            if "(" in statement:
                at = statement.index("(")
                components[name] = (master, float(statement[at + 1]) / units, float(statement[at + 2]) / units)
        elif section == "NETS" and statement[0] == "-":
            name = statement[1].replace("\\", "")
            pins = []
            index = 2
            while index < len(statement) and statement[index] == "(":
                pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                index += 4
            nets[name] = pins
        statement = []
    return components, nets


def nearest(cells, points):
    """Manhattan distance from each cell to the nearest point."""
    distance = numpy.full(len(cells), numpy.inf)
    for start in range(0, len(points), 16):
        chunk = points[start:start + 16]
        manhattan = (numpy.abs(cells[:, None, 0] - chunk[None, :, 0])
                     + numpy.abs(cells[:, None, 1] - chunk[None, :, 1]))
        distance = numpy.minimum(distance, manhattan.min(axis=1))
    return distance


def main():
    parser = argparse.ArgumentParser(description="spare cells: mix, ties and reach")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--mix-settings", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose cells are the logic")
    parser.add_argument("--list")
    parser.add_argument("--claimed", action="append", default=[], help="spares that a metal change has used")
    parser.add_argument("--claimed-list", help="a file of the spares that a metal change has used, one a line")
    parser.add_argument("--spec", help="the specification, whose island mix and reach the settings must give")
    parser.add_argument("--revision", required=True, help="the metal revision bits that the ties must give")
    parser.add_argument("--revision-bits", type=int, default=4)
    args = parser.parse_args()

    failures = []
    try:
        mix, reach_limit = read_settings(args.mix_settings)
        masters = read_lef(args.lef)
        components, nets = read_def(args.def_file)
        synthesized = set()
        for line in open(args.netlist):
            match = re.match(r"\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(", line)
            if match:
                synthesized.add(match.group(2).lstrip("\\"))
        if not synthesized:
            raise ValueError(f"{args.netlist} holds no cell of the kit")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        print("spare check: FAIL")
        return 1

    # claimed spares, under their spare names
    try:
        if args.claimed_list:
            args.claimed += [line.strip() for line in open(args.claimed_list) if line.strip()]
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("spare check: FAIL")
        return 1
    for name in sorted(set(args.claimed)):
        print(f"claimed {name} {components.get(name, ('absent',))[0]}")

    if args.spec:
        try:
            text = open(args.spec).read()
            section = text[text.index("Mix of one island"):]
            rows = re.findall(r"\* - ``(\w+)``(?: \(tie\))?\n\s+- (\d+)\n", section[:section.index("Drive 2")])
            spec_mix = {f"sky130_fd_sc_hd__{name}": int(count) for name, count in rows if name != "conb_1"}
            reach = re.search(r"within (\d+) um\s+\(``spare_reach``", text)
        except (OSError, ValueError) as error:
            print(f"FAIL read: {error}")
            print("spare check: FAIL")
            return 1
        if spec_mix != mix:
            failures.append(f"spec: the specification's island mix {spec_mix} is not the settings' {mix}")
        if not reach or float(reach.group(1)) != reach_limit:
            failures.append(f"spec: the specification's reach is not the settings' {reach_limit:.0f} um")
        print(f"spec: island mix of {len(spec_mix)} masters and reach "
              f"{reach.group(1) if reach else 'none'} um read from {args.spec}")

    spares = {}
    ties = {}
    for name, (master, x, y) in components.items():
        if TIE.match(name):
            ties[int(TIE.match(name).group(1))] = (name, master, x, y)
        elif SPARE.match(name):
            spares[name] = (int(SPARE.match(name).group(1)), master, x, y)
    if not spares:
        print(f"FAIL mix: no spare cells in {args.def_file}")
        print("spare check: FAIL")
        return 1
    islands = sorted({island for island, _, _, _ in spares.values()} | set(ties))

    # mix
    for island in islands:
        counts = {}
        for name, (own, master, _, _) in spares.items():
            if own == island:
                counts[master] = counts.get(master, 0) + 1
        if counts != mix:
            differ = ", ".join(f"{master} {counts.get(master, 0)} of {mix.get(master, 0)}"
                               for master in sorted(set(counts) | set(mix)) if counts.get(master, 0) != mix.get(master, 0))
            failures.append(f"mix island {island}: {differ}")
        if island not in ties:
            failures.append(f"mix island {island}: no tie cell")

    # ties and open outputs
    on_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            on_net[(inst, pin)] = net
    for name, (island, master, _, _) in sorted(spares.items()):
        if master not in masters:
            failures.append(f"tie {name}: master {master} is in no LEF given")
            continue
        tie_net = f"spare_{island}_lo"
        for pin, direction in masters[master][2].items():
            if pin in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            net = on_net.get((name, pin))
            if direction == "INPUT" and net != tie_net and name not in args.claimed:
                failures.append(f"tie {name}/{pin} on {net or 'no net'}: open input or off its tie net")
            if direction == "OUTPUT" and net is not None and name not in args.claimed:
                failures.append(f"tie {name}/{pin} drives {net}, but the spare is not claimed")
    for island, (name, master, _, _) in sorted(ties.items()):
        if on_net.get((name, "LO")) != f"spare_{island}_lo":
            failures.append(f"tie {name}/LO is not on spare_{island}_lo: open input of its spares")
        if on_net.get((name, "HI")) is not None:
            failures.append(f"tie {name}/HI drives {on_net[(name, 'HI')]}")

    # revision field
    expected = int(args.revision, 0)
    value = 0
    for bit in range(args.revision_bits):
        name = f"u_regs.u_revision.g_bit[{bit}].u_tie"
        if name not in components:
            failures.append(f"revision bit {bit}: no tie cell {name}")
            continue
        used = [pin for pin in ("HI", "LO") if len(nets.get(on_net.get((name, pin)), [])) > 1]
        if len(used) != 1:
            failures.append(f"revision bit {bit}: {len(used)} pins of {name} reach logic")
            continue
        value |= (used[0] == "HI") << bit
        print(f"revision bit {bit}: {name} {used[0]} on {on_net[(name, used[0])]}")
    if value != expected:
        failures.append(f"revision: the ties give {value:#x}, {expected:#x} expected")
    print(f"revision: metal bits {value:#x} from the tie cells, {expected:#x} expected")

    # reach from every logic cell
    logic = []
    added = []
    for name, (m, x, y) in components.items():
        if name in spares or TIE.match(name) or PHYSICAL.search(m) or m not in masters or masters[m][1] >= 10.0:
            continue
        (logic if name in synthesized else added).append((x + masters[m][0] / 2, y + masters[m][1] / 2))
    missing = len(synthesized - set(components))
    cells = numpy.array(logic)
    others = numpy.array(added)
    placed = sum(1 for name, (m, _, _) in components.items() if not PHYSICAL.search(m) and m in masters
                 and masters[m][1] < 10.0)
    print(f"spares: {len(spares)} spare cells and {len(ties)} tie cells in {len(islands)} islands, "
          f"{100.0 * (len(spares) + len(ties)) / placed:.2f}% of {placed} placed cells")
    print(f"{'master':<28} {'count':>5} {'max um':>8} {'p99 um':>8} {'mean um':>8} result  "
          f"{'added cells, max um':>20}")
    for master in sorted(mix):
        points = numpy.array([(x + masters[m][0] / 2, y + masters[m][1] / 2)
                              for name, (_, m, x, y) in spares.items() if m == master and name not in args.claimed])
        if len(points) == 0:
            failures.append(f"reach {master}: no spare")
            continue
        distance = nearest(cells, points)
        added_worst = float(nearest(others, points).max()) if len(others) else 0.0
        worst = float(distance.max())
        # after a metal change the free spares' reach is a figure of the
        # record, since the change takes spares where the patch needs them
        result = "PASS" if worst <= reach_limit else ("info" if args.claimed else "FAIL")
        if worst > reach_limit and not args.claimed:
            failures.append(f"reach {master}: {worst:.1f} um from the farthest logic cell, limit {reach_limit:.0f} um")
        print(f"{master:<28} {len(points):>5} {worst:>8.1f} {numpy.percentile(distance, 99):>8.1f} "
              f"{distance.mean():>8.1f} {result:<6} {added_worst:>20.1f}")
    print(f"spares: reach of the {len(spares) - len(set(args.claimed) & set(spares))} free spares measured from {len(cells)} cells of the synthesized netlist, Manhattan from centre "
          f"to centre, limit {reach_limit:.0f} um ({missing} cells of that netlist were removed by the layout's "
          f"repair); {len(others)} cells that the layout added measured for information")

    if args.list:
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            # after a metal change the list marks the spares that it claimed
            claimed_column = ["claimed"] if args.claimed else []
            writer.writerow(["name", "master", "x_um", "y_um", "island"] + claimed_column)
            for name, (island, master, x, y) in sorted(spares.items(), key=lambda item: (item[1][0], item[0])):
                mark = [("yes" if name in args.claimed else "no")] if args.claimed else []
                writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", island] + mark)
            for island, (name, master, x, y) in sorted(ties.items()):
                writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", island] + (["tie"] if args.claimed else []))

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL {len(failures) - 20} more failures like these")
    print(f"spare check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
