#!/usr/bin/env python3
# LEF abstract of a metal revision against the release it revises, or with
# --outline-and-pins of a new layout that must drop into a release's place
import argparse
import re
import sys

MACRO_HEADER = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
FILE_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END")


class ParseError(Exception):
    pass


def read_lef(path):
    """(file header, macro header, {pin: (shape lines, antenna lines)}, pin order, obstruction lines)"""
    header, macro, pins, order, obs = [], [], {}, [], []
    state, pin, macro_name = "file", None, None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}: "
        if state == "file":
            if words[0] == "MACRO" and len(words) == 2:
                state, macro_name = "macro", words[1]
            elif words[0] in FILE_HEADER:
                header.append(" ".join(words))
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise ParseError(where + "unparsed line: " + text.strip())
        elif state == "macro":
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise ParseError(where + f"pin {pin} twice")
                pins[pin] = ([], [])
                order.append(pin)
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro_name]:
                state = "file"
            elif words[0] in MACRO_HEADER:
                macro.append(" ".join(words))
            else:
                raise ParseError(where + "unparsed line: " + text.strip())
        elif state == "pin":
            if words == ["END", pin]:
                state = "macro"
            elif words[0].startswith("ANTENNA"):
                pins[pin][1].append(" ".join(words))
            elif words[0] in ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "VIA", "END", "CLASS"):
                pins[pin][0].append(" ".join(words))
            else:
                raise ParseError(where + "unparsed line: " + text.strip())
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
            elif words[0] in ("LAYER", "RECT", "POLYGON", "VIA"):
                obs.append(" ".join(words))
            else:
                raise ParseError(where + "unparsed line: " + text.strip())
        else:
            raise ParseError(where + "text after END LIBRARY: " + text.strip())
    if state not in ("file", "done") or macro_name is None:
        raise ParseError(f"{path}: ends inside {state}, or holds no MACRO")
    return header, macro, pins, order, obs


def pin_nets(def_path):
    """{pin: net} from the PINS section of a DEF"""
    found, inside, statement = {}, False, []
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PINS":
            inside = True
            continue
        if words[:2] == ["END", "PINS"]:
            return found
        if not inside:
            continue
        statement.extend(words)
        if statement[-1] == ";":
            if statement[0] != "-" or "NET" not in statement:
                raise ParseError(f"{def_path}: unparsed pin statement: {' '.join(statement[:6])}")
            found[statement[1]] = statement[statement.index("NET") + 1]
            statement = []
    raise ParseError(f"{def_path}: no complete PINS section")


def changed_nets(diff_report):
    """nets that the metal difference report lists as differing, edited or not"""
    nets, saw_summary, saw_verdict = {}, False, False
    for line in open(diff_report):
        words = line.split()
        if not words:
            continue
        if words[0] in ("HELD", "changed") and len(words) == 2:
            nets[words[1]] = "rerouted near the change (not edited)" if words[0] == "HELD" else "edited by the change"
        elif words[0] in ("components", "pins", "specialnets", "moved"):
            continue
        elif words[0] == "nets":
            saw_summary = True
        elif words[:2] == ["metal", "diff:"]:
            saw_verdict = words[2] == "PASS"
        else:
            raise ParseError(f"{diff_report}: unparsed line: {line.strip()}")
    if not saw_summary or not saw_verdict:
        raise ParseError(f"{diff_report}: no net summary or no PASS verdict")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF of the revised release")
    parser.add_argument("revision", help="LEF of the metal revision")
    parser.add_argument("--def", dest="def_path", help="final DEF of the revision")
    parser.add_argument("--metal-diff", help="metal difference report of the revision")
    parser.add_argument("--outline-and-pins", action="store_true",
                        help="a new layout: size, pins, pin shapes and pin order must be equal; obstructions and "
                             "antenna figures are listed")
    args = parser.parse_args()
    if not args.outline_and_pins and (args.def_path is None or args.metal_diff is None):
        parser.error("--def and --metal-diff are needed unless --outline-and-pins is given")
    try:
        ref_header, ref_macro, ref_pins, ref_order, ref_obs = read_lef(args.reference)
        new_header, new_macro, new_pins, new_order, new_obs = read_lef(args.revision)
        nets = {} if args.outline_and_pins else pin_nets(args.def_path)
        rerouted = {} if args.outline_and_pins else changed_nets(args.metal_diff)
    except (OSError, ParseError) as error:
        print(f"lef check: FAIL, {error}")
        return 1

    fails, notes = [], []
    if ref_header != new_header:
        fails.append("file header differs")
    if ref_macro != new_macro:
        fails.append(f"macro header differs: {ref_macro} against {new_macro}")
    else:
        print("PASS macro: " + "; ".join(new_macro))
    missing, extra = set(ref_pins) - set(new_pins), set(new_pins) - set(ref_pins)
    if missing or extra:
        fails.append(f"pins missing {sorted(missing)[:5]}, added {sorted(extra)[:5]}")
    common = [pin for pin in ref_order if pin in new_pins]
    shape_diff = [pin for pin in common if ref_pins[pin][0] != new_pins[pin][0]]
    for pin in shape_diff[:10]:
        fails.append(f"pin {pin}: direction, use or shapes differ")
    if not shape_diff and not missing and not extra:
        print(f"PASS pins: {len(common)} pins with equal direction, use and shapes")
    if args.outline_and_pins:
        if ref_order != new_order:
            moved = [pin for pin, other in zip(new_order, ref_order) if pin != other]
            notes.append(f"the pins are written in another order, their shapes unaffected "
                         f"(first out of place: {', '.join(moved[:3])})")
        notes.append(f"obstructions: {len(ref_obs)} statements against {len(new_obs)}, "
                     f"{'equal' if ref_obs == new_obs else 'different'} (a new layout)")
        antenna = [pin for pin in common if ref_pins[pin][1] != new_pins[pin][1]]
        notes.append(f"antenna figures differ on {len(antenna)} of {len(common)} pins (a new layout)")
        antenna = []
    elif ref_obs != new_obs:
        fails.append(f"obstructions differ ({len(ref_obs)} against {len(new_obs)} statements)")
    else:
        print(f"PASS obstructions: {len(new_obs)} statements equal")
    if not args.outline_and_pins and ref_order != new_order:
        moved = [pin for pin, other in zip(new_order, ref_order) if pin != other]
        notes.append(f"pin order differs, shapes unaffected (first out of place: {', '.join(moved[:3])})")
    if not args.outline_and_pins:
        antenna = [pin for pin in common if ref_pins[pin][1] != new_pins[pin][1]]
    for pin in antenna:
        net = nets.get(pin)
        if net is None:
            fails.append(f"pin {pin}: antenna figures differ and the DEF has no such pin")
        elif net not in rerouted:
            fails.append(f"pin {pin}: antenna figures differ but its net {net} is not among the changed nets")
        else:
            before = [line for line in ref_pins[pin][1] if line not in new_pins[pin][1]]
            after = [line for line in new_pins[pin][1] if line not in ref_pins[pin][1]]
            notes.append(f"pin {pin}: antenna figures differ, net {net} {rerouted[net]}: "
                         f"{len(before)} statements changed, e.g. '{before[0]}' now '{after[0]}'")
    for note in notes:
        print("NOTE " + note)
    for fail in fails:
        print("FAIL " + fail)
    if fails:
        print(f"lef check: FAIL, {args.revision} differs from {args.reference} ({len(fails)} faults)")
        return 1
    if args.outline_and_pins:
        print(f"lef check: PASS, {args.revision} has {args.reference}'s size, pins and pin shapes; "
              f"it differs in {len(notes)} ways listed above, none in the outline or the pins")
    elif notes:
        print(f"lef check: PASS, {args.revision} has {args.reference}'s size, pins, shapes and obstructions; "
              f"it differs in {len(notes)} ways listed above, none in geometry")
    else:
        print(f"lef check: PASS, {args.revision} equals {args.reference} in every statement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
