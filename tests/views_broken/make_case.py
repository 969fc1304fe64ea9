#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import liberty  # noqa: E402

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
KEPT = ["ipp.lef", "ipp.v", "ipp_pins.csv", "ipp_func.sdc", "ipp_shift.sdc", "ipp_trunks.rpt"] + \
    [f"ipp_{corner}{suffix}" for corner in CORNERS for suffix in (".lib", "_clocks.csv")]


class CaseError(Exception):
    pass


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise CaseError(f"{what}: {text.count(old)} matches")
    return text.replace(old, new)


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}$.*?^  END {re.escape(name)}$\n", text, re.M | re.S)
    if not match:
        raise CaseError(f"no LEF pin {name}")
    return match


def break_lef(text, height):
    # pix_in_valid moves to the north edge
    block = pin_block(text, "pix_in_valid")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = block.group(0).replace(rect.group(0), f"RECT  {x0 + 1000:g} {height - (y1 - y0):g} {x1 + 1000:g} {height:g} ;")
    text = text[:block.start()] + moved + text[block.end():]

    # pix_out_data[3] goes up to met4
    block = pin_block(text, "pix_out_data[3]")
    text = text[:block.start()] + block.group(0).replace("LAYER met3 ;", "LAYER met4 ;") + text[block.end():]

    # lag_out_ready loses its pin
    block = pin_block(text, "lag_out_ready")
    text = text[:block.start()] + text[block.end():]

    # one VPWR strap slides 1 um off the pitch
    block = pin_block(text, "VPWR")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = block.group(0).replace(rect.group(0), f"RECT  {x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g} ;", 1)
    return text[:block.start()] + moved + text[block.end():]


def edit_tables(text, pin_name, timing_types, change):
    library = liberty.parse(text)
    pins = liberty.cell_pins(library, library.child("cell"))
    edits = []
    for timing in pins[pin_name][1].children("timing"):
        if timing.attributes.get("timing_type") in timing_types and "sdf_cond" not in timing.attributes:
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    start, end = table.table()[1]
                    edits.append((start, end, NUMBER.sub(lambda number: f"{change(float(number.group(0))):.5f}", text[start:end])))
    if not edits:
        raise CaseError(f"no {', '.join(timing_types)} tables on {pin_name}")
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text


def break_slow_model(text):
    # pix_out_sof comes out faster than without derates, and pix_in_valid needs 8 ns more setup
    text = edit_tables(text, "pix_out_sof", {"rising_edge"}, lambda value: value * 0.8)
    text = edit_tables(text, "pix_in_valid", {"setup_rising"}, lambda value: value + 8.0)
    # cal_in_data loses its top bit
    block = re.search(r'type \("cal_in_data"\) \{.*?\}', text, re.S)
    if not block:
        raise CaseError("no cal_in_data type")
    narrowed = block.group(0).replace("bit_width : 32;", "bit_width : 31;").replace("bit_from : 31;", "bit_from : 30;")
    if narrowed == block.group(0):
        raise CaseError("cal_in_data type has no 31:0 range")
    return text[:block.start()] + narrowed + text[block.end():]


def main():
    parser = argparse.ArgumentParser(description="a copy of the hand-off views with one fault for each part of the comparison")
    parser.add_argument("--views", required=True)
    parser.add_argument("--plain", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        os.makedirs(args.out)
        for name in KEPT:
            shutil.copy(os.path.join(args.views, name), os.path.join(args.out, name))
        shutil.copy(args.plain, os.path.join(args.out, "ipp_ss_100C_1v60_plain.lib"))

        def path(name):
            return os.path.join(args.out, name)

        with open(path("ipp.lef")) as handle:
            text = handle.read()
        height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
        with open(path("ipp.lef"), "w") as handle:
            handle.write(break_lef(text, height))

        # cal_in_sof turns into an output of the netlist
        with open(path("ipp.v")) as handle:
            text = handle.read()
        with open(path("ipp.v"), "w") as handle:
            handle.write(replace_once(text, " input cal_in_sof;", " output cal_in_sof;", "ipp.v cal_in_sof"))

        # shift leaves scan_en low
        with open(path("ipp_shift.sdc")) as handle:
            text = handle.read()
        with open(path("ipp_shift.sdc"), "w") as handle:
            handle.write(re.sub(r"^set_case_analysis 1 (\[get_ports \{?scan_en\}?\])", r"set_case_analysis 0 \1", text, flags=re.M))

        with open(path("ipp_ss_100C_1v60.lib")) as handle:
            text = handle.read()
        with open(path("ipp_ss_100C_1v60.lib"), "w") as handle:
            handle.write(break_slow_model(text))

        # the fast model is cut off halfway, and the aging report is missing
        with open(path("ipp_ff_n40C_1v95.lib")) as handle:
            text = handle.read()
        with open(path("ipp_ff_n40C_1v95.lib"), "w") as handle:
            handle.write(text[:len(text) // 2])
    except (OSError, AttributeError, CaseError, liberty.LibertyError) as error:
        print(f"make_case: {error}", file=sys.stderr)
        return 1
    print(f"{args.out}: broken views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
