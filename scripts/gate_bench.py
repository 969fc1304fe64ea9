#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = 8

NETLIST_LINE = re.compile(
    r"^PORT_CLOCKS (\S+) clk0 (\d+) edges for (\d+) requests, clk1 (\d+) edges for (\d+) requests, "
    r"unknown enable clk0 (\d+) edges in (\d+) cycles, clk1 (\d+) edges in (\d+) cycles$", re.MULTILINE)
RTL_LINE = re.compile(
    r"^PORT_CLOCKS (\S+) clk0 (\d+) edges for (\d+) requests, clk1 (\d+) edges for (\d+) requests$", re.MULTILINE)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def log_name(name):
    return name.replace("=", "_").replace(",", "_") + ".log"


def macro_key(path):
    # the wrapper's path: the RTL binds into ipp_sram, the netlist into its u_macro
    parts = [part for part in path.split(".") if part not in ("u_macro", "u_port_clocks")]
    return ".".join(parts)


def read_rtl(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        text = handle.read()
    return {macro_key(match[0]): (int(match[1]), int(match[3])) for match in RTL_LINE.findall(text)}


def judge(text, status):
    verdict = "pass" if re.search(r"^BENCH PASS$", text, re.MULTILINE) else \
        "FAIL" if re.search(r"^BENCH FAIL$", text, re.MULTILINE) else "no verdict"
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    checker_errors = [line for line in errors if "port_clocks:" in line]
    lines = NETLIST_LINE.findall(text)
    counts = {}
    for match in lines:
        numbers = [int(value) for value in match[1:]]
        counts[macro_key(match[0])] = numbers
    clocks_pass = (len(counts) == MACROS and not checker_errors
                   and all(numbers[0] == numbers[1] and numbers[2] == numbers[3] for numbers in counts.values()))
    return {
        "bench": verdict,
        "status": status,
        "errors": errors,
        "checker_errors": checker_errors,
        "counts": counts,
        "clocks": "pass" if clocks_pass else "FAIL",
        "lines": [line for line in text.splitlines() if line.startswith("PORT_CLOCKS")],
    }


def compare_rtl(counts, rtl):
    if rtl is None:
        return "no log"
    if set(rtl) != set(counts):
        return "differs"
    for key, (clk0, clk1) in rtl.items():
        numbers = counts[key]
        if numbers[0] + numbers[4] != clk0 or numbers[2] + numbers[6] != clk1:
            return "differs"
    return "same"


def main():
    parser = argparse.ArgumentParser(description="testbench runs on a netlist with the macro clock check bound in")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models, in order")
    parser.add_argument("--sim", required=True, help="simulator command, sources and plusargs are appended")
    parser.add_argument("--design", default="fast/design.json", help="takes the runs from bench.plusargs")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run, in place of the design's")
    parser.add_argument("--period-ns", default="12.5")
    parser.add_argument("--rtl-logs", help="logs of the RTL runs with tests/power/port_clocks.sv bound in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.chdir(ROOT)

    runs = args.run
    if not runs:
        try:
            with open(args.design) as handle:
                runs = json.load(handle)["bench"]["plusargs"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL gate bench: cannot read the runs of {args.design}: {error}")
            return 2
    sources = args.model + [args.netlist, args.bench, args.checker]
    for path in sources:
        if not os.path.isfile(path):
            print(f"FAIL gate bench: missing {path}")
            return 2

    logs = os.path.join(args.work, "logs")
    os.makedirs(logs, exist_ok=True)
    print(f"netlist {args.netlist}, {len(runs)} runs, logs in {logs}")
    print(f"{'run':<22} {'bench':<10} {'clocks':<7} {'errors':>6} {'seconds':>8}  rtl")

    failed = 0
    total = 0.0
    clock_lines = []
    for plusargs in runs:
        name = run_name(plusargs)
        log_path = os.path.join(logs, log_name(name))
        command = shlex.split(args.sim) + sources + plusargs.split() + [f"+period_ns={args.period_ns}"]
        start = time.monotonic()
        stopped = "timeout"
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
            except OSError as error:
                log.write(f"cannot start the simulator: {error}\n")
                status = None
                stopped = "no start"
        seconds = time.monotonic() - start
        total += seconds
        with open(log_path, errors="replace") as log:
            text = log.read()
        result = judge(text, status)
        rtl = "-"
        if args.rtl_logs:
            rtl = compare_rtl(result["counts"], read_rtl(os.path.join(args.rtl_logs, log_name(name))))

        good = (status == 0 and result["bench"] == "pass" and result["clocks"] == "pass"
                and not result["errors"] and rtl != "differs")
        failed += not good
        bench = result["bench"] if status is not None else stopped
        print(f"{name:<22} {bench:<10} {result['clocks']:<7} {len(result['errors']):>6} {seconds:>8.1f}  {rtl}")
        for line in result["errors"][:3]:
            print(f"    {line}")
        if status not in (0, None) and not result["errors"]:
            print(f"    simulation exited with {status}, see {log_path}")
        clock_lines += [f"{name}: {line}" for line in result["lines"]]

    with open(os.path.join(args.work, "clocks.txt"), "w") as handle:
        handle.write("\n".join(clock_lines) + "\n")
    print(f"runs took {total:.1f} s together")
    print(f"{len(runs) - failed} passed, {failed} failed")
    print(f"gate bench: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
