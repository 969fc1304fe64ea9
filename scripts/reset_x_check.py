#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

WATCHED = [
    "pix_out_valid", "pix_out_sof", "pix_out_eof", "pix_out_sol", "pix_out_eol",
    "cal_in_ready", "lag_in_ready", "lag_out_valid", "lag_out_sof",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "scan_out",
]


def main():
    parser = argparse.ArgumentParser(description="control outputs after both resets, in four states")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design's RTL file")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, sources are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reset_x: cannot read the design's files: {error}")
        return 1
    for item in args.replace:
        original, _, substitute = item.partition("=")
        if original not in files:
            print(f"FAIL reset_x: {original} is not a design file")
            return 1
        files[files.index(original)] = substitute
        print(f"reset_x: {substitute} in place of {original}")
    sources = files + args.model + [args.bench]
    for path in sources:
        if not os.path.isfile(path):
            print(f"FAIL reset_x: missing {path}")
            return 1

    os.makedirs(args.work, exist_ok=True)
    command = shlex.split(args.sim) + [os.path.abspath(path) for path in sources]
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL reset_x: simulation stopped after {args.timeout} s")
            return 1
    with open(log_path) as log:
        text = log.read()
    if "reset_x: done" not in text:
        print(f"FAIL reset_x: simulation exited with {result.returncode} before its end, see {log_path}")
        return 1

    rows = {}
    pattern = r"^reset_x: (\w+) samples (\d+) unknown (\d+) first (-?[\d.]+)$"
    for name, samples, unknown, first in re.findall(pattern, text, re.MULTILINE):
        rows[name] = (int(samples), int(unknown), float(first))

    failed = False
    print(f"{'output':<14} {'samples':>7} {'unknown':>7} {'first (ns)':>10} result")
    for name in WATCHED:
        if name not in rows:
            print(f"{name:<14} {'':>7} {'':>7} {'':>10} FAIL (not sampled)")
            failed = True
            continue
        samples, unknown, first = rows[name]
        passed = samples > 0 and unknown == 0
        failed |= not passed
        shown = f"{first:.3f}" if unknown else "-"
        print(f"{name:<14} {samples:>7} {unknown:>7} {shown:>10} {'PASS' if passed else 'FAIL'}")
    if result.returncode != 0:
        errors = len(re.findall(r"^ERROR", text, re.MULTILINE))
        print(f"FAIL reset_x: simulation exited with {result.returncode} after {errors} errors, see {log_path}")
        failed = True
    print(f"reset x check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
