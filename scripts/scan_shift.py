#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from netlist import Netlist, NetlistError

CHAINS = 8
MARGIN = 64


def trace_chain(netlist, index, scan_outputs):
    members = []
    visited = set()
    start = netlist.net(f"scan_in[{index}]")
    frontier = [(start, 0)]
    while True:
        flops, ports = [], []
        stack = list(frontier)
        seen = set()
        while stack:
            net, inversion = stack.pop()
            if (net, inversion) in seen:
                continue
            seen.add((net, inversion))
            if net in scan_outputs:
                ports.append((scan_outputs[net], inversion))
            for instance, pin in netlist.loads.get(net, []):
                kind = netlist.kind(instance)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = netlist.output_net(instance)
                    if output is not None:
                        stack.append((output, inversion ^ (kind == "inverter")))
                elif pin == "SCD":
                    flops.append((instance, inversion))

        if len(flops) > 1:
            names = ", ".join(name for name, _ in flops[:4])
            raise NetlistError(f"chain {index} forks after {len(members)} registers into {names}")
        if flops:
            instance, inversion = flops[0]
            if netlist.kind(instance) != "scan_flop":
                raise NetlistError(f"chain {index} reaches SCD of {instance}, which is no scan flop")
            if instance in visited:
                raise NetlistError(f"chain {index} loops back to {instance}")
            visited.add(instance)
            members.append((instance, inversion))
            connections = netlist.pins[instance]
            frontier = []
            if "Q" in connections:
                frontier.append((connections["Q"], inversion))
            if "Q_N" in connections:
                frontier.append((connections["Q_N"], inversion ^ 1))
            continue

        ends = [(port, inversion) for port, inversion in ports if port == f"scan_out[{index}]"]
        if len(ends) != 1 or len(ports) != 1:
            where = members[-1][0] if members else f"scan_in[{index}]"
            found = ", ".join(port for port, _ in ports) or "nothing"
            raise NetlistError(f"chain {index} ends after {where} at {found}")
        return members, ends[0][1]


def check_members(netlist, members):
    problems = []
    clocks = set()
    for instance, _ in members:
        connections = netlist.pins[instance]
        port, inversions, stop = netlist.source(connections.get("SCE"))
        if port != "scan_en" or inversions % 2:
            problems.append(f"{instance}: SCE is not scan_en")
        clock_pin = "CLK" if "CLK" in connections else "CLK_N"
        port, inversions, stop = netlist.source(connections.get(clock_pin), through_gates=True)
        if port is None:
            problems.append(f"{instance}: no clock port behind {clock_pin}")
            continue
        falling = (clock_pin == "CLK_N") ^ (inversions % 2 == 1)
        clocks.add(port + ("/fall" if falling else ""))
    return clocks, problems


def run_bench(args, cycles):
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "scan_shift.cfg"), "w") as handle:
        handle.write(f"{cycles}\n")
    sources = [os.path.abspath(path) for path in args.cell_model + args.macro_model]
    sources += [os.path.abspath(args.netlist), os.path.abspath(args.bench)]
    command = shlex.split(args.sim) + sources
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"simulation stopped after {args.timeout} s"
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        return None, f"simulation exited with {result.returncode}, see {log_path}"
    if "scan_shift: done" not in text:
        return None, f"simulation did not finish its {cycles} cycles, see {log_path}"

    applied, sampled = {}, {}
    for kind, number, bits in re.findall(r"^(in|out) (\d+) ([01xzXZ]{8})$", text, re.MULTILINE):
        (applied if kind == "in" else sampled)[int(number)] = bits.lower()
    if len(applied) != cycles + 1 or len(sampled) != cycles:
        return None, f"simulation log holds {len(applied)} inputs and {len(sampled)} outputs for {cycles} cycles"
    return (applied, sampled), None


def measure(applied, sampled, index, cycles):
    bit = CHAINS - 1 - index
    given = [applied[step][bit] for step in range(cycles + 1)]
    seen = [sampled[step][bit] for step in range(1, cycles + 1)]
    matches = []
    for length in range(1, cycles - MARGIN + 1):
        window = seen[length - 1:]
        source = given[:len(window)]
        for inversion in (0, 1):
            expected = [str(int(value) ^ inversion) for value in source]
            if window == expected:
                matches.append((length, inversion))
    return matches


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ipp")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cell-model", action="append", default=[])
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--sim", required=True, help="simulator command, sources are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"FAIL scan: no netlist {args.netlist}")
        return 1
    for path in args.cell_model + args.macro_model + [args.bench]:
        if not os.path.isfile(path):
            print(f"FAIL scan: missing {path}")
            return 1

    try:
        netlist = Netlist(args.netlist, args.top)
    except (NetlistError, OSError) as error:
        print(f"FAIL scan: {error}")
        return 1
    scan_outputs = {netlist.net(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(CHAINS)}

    # chains from the netlist
    failed = False
    chains = {}
    on_chains = set()
    for index in range(CHAINS):
        try:
            members, inversion = trace_chain(netlist, index, scan_outputs)
        except NetlistError as error:
            print(f"FAIL chain {index}: {error}")
            failed = True
            continue
        clocks, problems = check_members(netlist, members)
        for problem in problems[:5]:
            print(f"FAIL chain {index}: {problem}")
        if len(problems) > 5:
            print(f"FAIL chain {index}: {len(problems) - 5} more registers like these")
        if len(clocks) > 1:
            print(f"FAIL chain {index}: mixes clocks {', '.join(sorted(clocks))}")
        failed |= bool(problems) or len(clocks) > 1
        chains[index] = (members, inversion, ",".join(sorted(clocks)))
        on_chains.update(instance for instance, _ in members)

    # a spare register waits with its clock on a tie cell, outside the chains
    # until a metal change claims it
    def parked(name):
        clock = netlist.pins[name].get("CLK")
        driver = netlist.driver.get(clock) if clock is not None else None
        return driver is not None and "__conb_" in netlist.cells[driver[0]]

    scan_flops = [name for name in netlist.cells if netlist.kind(name) == "scan_flop" and not parked(name)]
    spares = [name for name in netlist.cells if netlist.kind(name) == "scan_flop" and parked(name)]
    plain_flops = [name for name in netlist.cells if netlist.kind(name) == "flop"]
    off_chains = [name for name in scan_flops if name not in on_chains]
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, without scan {len(plain_flops)}, "
          f"spare registers with a tied clock {len(spares)}")
    for name in off_chains[:5]:
        print(f"FAIL off every chain: {name}")
    for name in plain_flops[:5]:
        print(f"FAIL no scan flop: {name}")
    failed |= bool(off_chains) or bool(plain_flops)

    if not chains:
        print("FAIL scan: no chain to simulate")
        return 1
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "chains.txt"), "w") as handle:
        for index, (members, _, clock) in sorted(chains.items()):
            for position, (instance, inversion) in enumerate(members):
                handle.write(f"{index} {position} {clock} {'inverted' if inversion else 'direct'} {instance}\n")

    # shift simulation
    longest = max(len(members) for members, _, _ in chains.values())
    cycles = longest + MARGIN
    result, error = run_bench(args, cycles)
    if error:
        print(f"FAIL scan: {error}")
        return 1
    applied, sampled = result

    print(f"{'chain':>5} {'clock':<8} {'length':>6} {'stitched':<9} {'measured':<14} result")
    for index in range(CHAINS):
        if index not in chains:
            print(f"{index:>5} {'':<8} {'':>6} {'broken':<9} {'':<14} FAIL")
            continue
        members, inversion, clock = chains[index]
        matches = measure(applied, sampled, index, cycles)
        stitched = "inverted" if inversion else "direct"
        if not matches:
            measured = "no pattern"
        else:
            measured = ", ".join(f"{length} {'inv' if inverted else 'dir'}" for length, inverted in matches)
        passed = matches == [(len(members), inversion)]
        failed |= not passed
        print(f"{index:>5} {clock:<8} {len(members):>6} {stitched:<9} {measured:<14} {'PASS' if passed else 'FAIL'}")

    print(f"scan shift: {'FAIL' if failed else 'PASS'} ({cycles} shift cycles)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
