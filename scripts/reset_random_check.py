#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys

JUDGED = [
    "pix_out_valid", "pix_out_sof", "pix_out_eof", "pix_out_sol", "pix_out_eol",
    "lag_out_valid", "cal_in_ready", "lag_in_ready",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
]
UNSPECIFIED = [
    "pix_out_data", "lag_out_data", "lag_out_sof", "s_axi_bresp", "s_axi_rresp", "s_axi_rdata", "scan_out",
]
RESPONSES = {"00": "OKAY", "01": "EXOKAY", "10": "SLVERR", "11": "DECERR"}


def read_values(path):
    values = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            values.append((row["name"], int(row["address"], 16), int(row["value"], 16)))
    if not values:
        raise ValueError("no rows")
    return values


def run_seed(args, sources, seed):
    work = os.path.join(args.work, f"seed_{seed}")
    os.makedirs(work, exist_ok=True)
    command = shlex.split(args.sim.replace("{seed}", str(seed)))
    command += [os.path.abspath(path) for path in sources]
    command += [f"+sram_seed={seed}"] + args.plusarg
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"simulation stopped after {args.timeout} s", log_path
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        return None, f"simulation exited with {result.returncode}", log_path
    if "reset_random: done" not in text:
        return None, "simulation ended before the bench's end", log_path
    return text, "", log_path


def judge_seed(text, seed, values):
    failed = False
    header = re.search(r"^reset_random: seed (\d+), rst_n (\d+) clk cycles, aresetn (\d+) aclk cycles$",
                       text, re.MULTILINE)
    if not header or int(header.group(1)) != seed:
        print(f"FAIL seed {seed}: the bench did not report this seed")
        return True, None
    print(f"resets: rst_n {header.group(2)} clk cycles, aresetn {header.group(3)} aclk cycles")

    start = re.findall(r"^reset_random: start (\w+) (\S+)$", text, re.MULTILINE)
    unknown = [name for name, value in start if re.search(r"[xXzZ]", value)]
    print("start: " + " ".join(f"{name}={value}" for name, value in start))
    if not start or unknown:
        print(f"FAIL start: {'no start values' if not start else 'unknown ' + ', '.join(unknown)}")
        failed = True
    for note in re.findall(r"^reset_random: (.* net low in the drawn state, .*)$", text, re.MULTILINE):
        print(f"note: {note}")

    outputs = {}
    pattern = r"^reset_random: output (\w+) samples (\d+) wrong (\d+) first (-?[\d.]+)$"
    for name, samples, wrong, first in re.findall(pattern, text, re.MULTILINE):
        outputs[name] = (int(samples), int(wrong), float(first))
    print(f"{'output':<14} {'samples':>7} {'wrong':>7} {'first (ns)':>10} result")
    for name in JUDGED:
        if name not in outputs:
            print(f"{name:<14} {'':>7} {'':>7} {'':>10} FAIL (not sampled)")
            failed = True
            continue
        samples, wrong, first = outputs[name]
        passed = samples > 0 and wrong == 0
        failed |= not passed
        shown = f"{first:.3f}" if wrong else "-"
        print(f"{name:<14} {samples:>7} {wrong:>7} {shown:>10} {'PASS' if passed else 'FAIL'}")

    reads = {}
    for address, data, response in re.findall(r"^reset_random: register ([0-9a-fA-F]{3}) (\S+) (\S+)$",
                                              text, re.MULTILINE):
        reads[int(address, 16)] = (data, response)
    print(f"{'register':<12} {'address':<7} {'expected':<10} {'read':<10} {'response':<8} result")
    listed = set()
    for name, address, expected in values:
        listed.add(address)
        if address not in reads:
            print(f"{name:<12} 0x{address:03X}   0x{expected:08X} {'':<10} {'':<8} FAIL (not read)")
            failed = True
            continue
        data, response = reads[address]
        known = re.fullmatch(r"[0-9a-fA-F]{8}", data) is not None
        shown_data = f"0x{int(data, 16):08X}" if known else data
        shown_response = RESPONSES.get(response, response)
        passed = known and int(data, 16) == expected and response == "00"
        failed |= not passed
        print(f"{name:<12} 0x{address:03X}   0x{expected:08X} {shown_data:<10} {shown_response:<8} "
              f"{'PASS' if passed else 'FAIL'}")
    for address in sorted(set(reads) - listed):
        print(f"FAIL register 0x{address:03X}: read by the bench but has no reset value in the table")
        failed = True
    return failed, tuple(value for _, value in start)


def main():
    parser = argparse.ArgumentParser(description="outputs and registers after both resets, from drawn start states")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with {seed}, sources are appended")
    parser.add_argument("--seed", action="append", type=int, default=[])
    parser.add_argument("--values", required=True, help="CSV of name, address and reset value")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reset_random: cannot read the design's files: {error}")
        return 1
    try:
        values = read_values(args.values)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reset_random: cannot read the reset values in {args.values}: {error}")
        return 1
    if "{seed}" not in args.sim:
        print("FAIL reset_random: the simulator command takes no seed")
        return 1
    if len(set(args.seed)) < 2:
        print("FAIL reset_random: fewer than two seeds")
        return 1
    sources = files + args.model + [args.bench]
    for path in sources:
        if not os.path.isfile(path):
            print(f"FAIL reset_random: missing {path}")
            return 1

    failed = False
    starts = {}
    for seed in args.seed:
        print(f"seed {seed}")
        text, problem, log_path = run_seed(args, sources, seed)
        if text is None:
            print(f"FAIL seed {seed}: {problem}, see {log_path}")
            failed = True
            continue
        seed_failed, start = judge_seed(text, seed, values)
        failed |= seed_failed
        if start:
            starts[seed] = start
        print(f"seed {seed}: {'FAIL' if seed_failed else 'PASS'}")
        print()

    alike = [(a, b) for a in starts for b in starts if a < b and starts[a] == starts[b]]
    for first, second in alike:
        print(f"FAIL seeds {first} and {second} drew the same start state")
        failed = True
    print("not judged, no reset value in the specification: " + ", ".join(UNSPECIFIED))
    print(f"reset random check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
