#!/usr/bin/env python3
"""A copy of a routed DEF with spare islands 0 to 19 taken out (their cells
and tie nets), which leaves the west of the core beyond the reach, and one
input of island 20's first spare taken off its tie net, for the spare
check's failing case; with --spec, a copy of the specification whose
island mix holds three inverters."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spec")
    parser.add_argument("--spec-out")
    args = parser.parse_args()
    text = open(args.def_file).read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;\n", 1)
    components, tail = rest.split("\nEND COMPONENTS\n", 1)
    gone = re.compile(r"\s*- spare_(1?\d)_")
    statements = re.split(r"(?<=;)\n", components)
    kept = [c for c in statements if not gone.match(c)]
    removed = len(statements) - len(kept)
    if removed == 0:
        raise SystemExit("no islands 0 to 19 in the layout")
    text = f"{head}\nCOMPONENTS {int(count) - removed} ;\n" + "\n".join(kept) + "\nEND COMPONENTS\n" + tail
    for island in range(20):
        nets = re.search(rf"\n\s*- spare_{island}_lo .*?;\n", text, re.S)
        text = text.replace(nets.group(0), "\n", 1)
    text = re.sub(r"\nNETS (\d+) ;", lambda m: f"\nNETS {int(m.group(1)) - 20} ;", text, 1)
    tie = re.search(r"\n\s*- spare_20_lo (.*?);\n", text, re.S)
    pins = re.findall(r"\( (spare_20_\S+) (\S+) \)", tie.group(1))
    spare = next(pin for pin in pins if not pin[0].endswith("_tie"))
    broken = tie.group(0).replace(f"( {spare[0]} {spare[1]} )", "", 1)
    text = text.replace(tie.group(0), broken, 1)
    open(args.out, "w").write(text)
    if args.spec:
        spec = open(args.spec).read()
        start = spec.index("Mix of one island")
        row = spec.index("   * - ``inv_2``\n     - 2", start)
        spec = spec[:row] + "   * - ``inv_2``\n     - 3" + spec[row + len("   * - ``inv_2``\n     - 2"):]
        open(args.spec_out, "w").write(spec)
    print(f"spares case: islands 0 to 19 removed ({removed} cells), {spare[0]}/{spare[1]} taken off spare_20_lo")


if __name__ == "__main__":
    main()
