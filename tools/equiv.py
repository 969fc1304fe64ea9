#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="prove a gate netlist equal to the RTL")
parser.add_argument("--netlist", required=True)
parser.add_argument("--hints", help="stages or hints folder from synthesis")
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="ipp")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--hold", action="append", default=[], help="input=value held during the proof")
parser.add_argument("--remove", action="append", default=[], help="output left out of both designs")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# the checker refuses paths through links and inputs in its own folder
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)
libs = [os.path.realpath(lib) for lib in args.lib]
rtl = [os.path.realpath(path) for path in args.rtl]

# reference
command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions"]
for lib in libs:
    command += ["--lib", lib]
for port in args.remove:
    command += ["--remove-port", port]
command += ["-o", "in/ref.v", "--findings", "in/ref.findings"] + rtl
if subprocess.call(command, cwd=work) != 0:
    sys.exit("reference not written")

# netlist, with removed outputs turned into plain wires
with open(args.netlist) as file:
    text = file.read()
header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]
for port in args.remove:
    header = re.sub(r",\s*%s\b" % re.escape(port), "", header)
    header = re.sub(r"\b%s\s*,\s*" % re.escape(port), "", header)
    body = re.sub(r"^(\s*)output(\s[^;]*\b%s;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
with open(os.path.join(inputs, "netlist.v"), "w") as file:
    file.write(header + body)

if args.hints:
    shutil.copytree(args.hints, os.path.join(inputs, "hints"))

# x in the reference may take any value only where the source leaves it open
with open(os.path.join(inputs, "ref.findings")) as file:
    kinds = {line.split()[0] for line in file if line.strip()}
open_values = kinds & {"x", "undriven", "full_case", "parallel_case", "z"}

def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"

job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/netlist.v', 'in/ref.v.boxes']",
    "verilog_design1_top: '%s'" % args.top,
    "verilog_design2_top: '%s'" % args.top,
    "liberty_files: %s" % quoted(libs),
    "mode: replace",
    "golden_x: %s" % ("dont_care" if open_values else "free"),
    "coarse_cells: true",
    "clock: %s" % quoted(args.clock),
    "control_rule: off",
    "clock_gates: as_enables",
    "threads: %d" % args.threads,
    "budget_wall_s: %d" % args.budget,
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if args.hold:
    job.append("constants: {%s}" % ", ".join(hold.replace("=", ": ") for hold in args.hold))
if args.hints:
    job.append("hints: ['in/hints']")
with open(os.path.join(work, "job.yaml"), "w") as file:
    file.write("\n".join(job) + "\n")

result = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work)
print("equivalence %s (eqcheck exit %d), log in %s" % ("proved" if result == 0 else "not proved", result, work))
sys.exit(result)
