#!/usr/bin/env python3
import re
import sys

# the test enable of every clock gate is tied low, as synthesis leaves it
# before the rewiring, so that gated registers stop shifting
GATE = re.compile(r"(sky130_fd_sc_hd__sdlclkp_\d+\s+\S+\s*\()(.*?)(\);)", re.DOTALL)
ENABLE = re.compile(r"\.SCE\((?:[^()]*)\)")


def tie_low(match):
    pins, count = ENABLE.subn(".SCE(1'b0)", match.group(2))
    if count != 1:
        raise SystemExit(f"clock gate without a single SCE pin: {match.group(1)}")
    return match.group(1) + pins + match.group(3)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text, gates = GATE.subn(tie_low, text)
    if gates == 0:
        print(f"no clock gate in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{gates} clock gates with SCE tied low in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
