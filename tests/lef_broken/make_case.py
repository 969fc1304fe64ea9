#!/usr/bin/env python3
# broken copies of a LEF abstract for the LEF comparison: one fault each
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", required=True, help="a pin whose net the change left alone")
parser.add_argument("--out", required=True)
args = parser.parse_args()
text = pathlib.Path(args.lef).read_text()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
if not block or "ANTENNA" not in block.group(0) or "    PORT\n" not in block.group(0):
    sys.exit(f"make_case: pin {args.pin} has no block with antenna figures and a port")
pin = block.group(0)

cases = {
    # one pin shape more on the named pin
    "shape": pin.replace("    PORT\n", "    PORT\n      LAYER met5 ;\n        RECT 0 0 1 1 ;\n", 1),
    # an antenna figure changed on a pin whose net the change did not touch
    "antenna": re.sub(r"(ANTENNA\w+ )([0-9.]+)", lambda m: m.group(1) + "9" + m.group(2), pin, count=1),
    # a statement that the comparison does not know
    "unparsed": pin.replace("    PORT\n", "    MUSTJOINX ;\n    PORT\n", 1),
}
for name, broken in cases.items():
    assert broken != pin
    (out / f"{name}.lef").write_text(text.replace(pin, broken, 1))
print(f"make_case: {len(cases)} broken copies of {args.lef} in {out}")
