#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys


def read_settings(path, known=None):
    values = dict(known or {})

    def substitute(text):
        text = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ[m.group(1)], text)
        return re.sub(r"\$(\w+)", lambda m: values[m.group(1)], text)

    for line in open(path):
        match = re.match(r"set (\w+) (.*)$", line.strip())
        if match:
            text = match.group(2)
            if text.startswith("{") and text.endswith("}"):
                text = text[1:-1]
            values[match.group(1)] = substitute(text)
    return values


def tcl_list(text):
    return re.findall(r"\{[^}]*\}|\S+", text)


def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*SITE (\S+)\s*$(.*?)^\s*END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                    "supply": bool(re.search(r"USE (POWER|GROUND)", pin.group(2))),
                }
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return sites, masters


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "wires": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found:
            return []
        return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]

    for statement in section("COMPONENTS"):
        fields = statement.split()
        name = fields[1].replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][name] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in section("PINS"):
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in statement,
            "direction": direction.group(1) if direction else "INOUT",
        }
    for statement in section("BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if statement.startswith("- PLACEMENT") and rect:
            box = tuple(float(v) / units for v in rect.groups())
            design["blockages"].append({"soft": "+ SOFT" in statement, "box": box})
    for statement in section("NETS"):
        name = statement.split()[1].replace("\\", "")
        connections = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            connections.append((inst.replace("\\", ""), pin.replace("\\", "")))
        design["nets"][name] = connections
        design["wires"][name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return design


def transform(component, master, rect):
    width, height = master["size"]
    x0, y0, x1, y1 = rect
    if component["orient"] == "FS":
        y0, y1 = height - y1, height - y0
    elif component["orient"] != "N":
        return None
    return (component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1)


def box_distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def note(self, text):
        self.lines.append(text)

    def expect(self, condition, group, text):
        if not condition:
            self.failures.append("%s: %s" % (group, text))


def core_box(design, row_height):
    rows = design["rows"]
    return (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] for r in rows) + row_height)


def check_utilization(check, settings, masters, floorplan, row_height):
    core = core_box(floorplan, row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in floorplan["components"].values())
    utilization = 100.0 * area / core_area
    target = 100.0 * float(settings["target_utilization"])
    check.note("starting utilization %.2f%% (target %.0f%%)" % (utilization, target))
    check.expect(abs(utilization - target) <= 1.0, "utilization", "%.2f%% is not within a point of %.0f%%" % (utilization, target))
    if "utilization_floor" in settings:
        floor = 100.0 * float(settings["utilization_floor"])
        check.expect(utilization >= floor, "utilization", "%.2f%% is under %.0f%%" % (utilization, floor))


def check_outline(check, settings, design, core):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    area = (die[2] - die[0]) * (die[3] - die[1])
    check.note("die %.2f x %.2f um, aspect %.4f, area %.0f um2" % (die[2] - die[0], die[3] - die[1], aspect, area))
    if "die_area_limit" in settings:
        check.expect(area <= float(settings["die_area_limit"]), "outline", "die area %.0f um2 over %s" % (area, settings["die_area_limit"]))
    check.expect(abs(aspect / float(settings["die_aspect"]) - 1.0) <= 0.005, "outline", "die aspect %.4f" % aspect)
    margin = float(settings["core_margin"])
    for side, value in zip(("west", "south"), (core[0] - die[0], core[1] - die[1])):
        check.expect(margin <= value < margin + 3.0, "outline", "core %.2f um inside the die on the %s" % (value, side))


def find_macro(design, master_name, key):
    found = [name for name, c in design["components"].items()
             if c["master"] == master_name and re.search(r"(^|[./])%s([./]|$)" % re.escape(key), name)]
    return found[0] if len(found) == 1 else None


def macro_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(check, settings, masters, design, core):
    master_name = settings["sram_master"]
    master = masters[master_name]
    north = tcl_list(settings["north_row"])
    south_west = tcl_list(settings["south_row_west"])
    south_east = tcl_list(settings["south_row_east"])
    boxes = {}
    for key in north + south_west + south_east:
        name = find_macro(design, master_name, key)
        check.expect(name is not None, "macros", "%s does not match exactly one SRAM" % key)
        if name is None:
            continue
        component = design["components"][name]
        check.expect(component["orient"] in ("N", "FS"), "macros", "%s is turned (%s)" % (key, component["orient"]))
        check.expect(component["status"] in ("FIXED", "COVER"), "macros", "%s is %s" % (key, component["status"]))
        boxes[key] = macro_box(design, masters, name)
        box = boxes[key]
        check.note("macro %-8s %-2s x %8.2f .. %8.2f  y %8.2f .. %8.2f" % (key, component["orient"], box[0], box[2], box[1], box[3]))
    if len(boxes) != len(north + south_west + south_east):
        return boxes

    spacing = float(settings["macro_spacing"])
    pitch = float(settings["macro_pitch_y"])
    offset = float(settings["macro_top_offset"])
    for row in (north, south_west + south_east):
        check.expect(len({boxes[k][1] for k in row}) == 1, "macros", "row %s is not level" % " ".join(row))
        for west, east in zip(row, row[1:]):
            gap = boxes[east][0] - boxes[west][2]
            needed = float(settings["south_gap"]) if (west, east) == (south_west[-1], south_east[0]) else spacing
            if row is north:
                needed = float(settings.get("north_spacing", spacing))
            check.expect(gap >= needed - 0.5, "macros", "%s to %s is %.2f um, under %.0f" % (west, east, gap, needed))
        for key in row:
            remainder = (boxes[key][3] - offset) % pitch
            check.expect(min(remainder, pitch - remainder) < 0.01, "macros", "%s top edge %.2f is not %.1f um above a multiple of %.1f" % (key, boxes[key][3], offset, pitch))
    north_band = core[3] - max(boxes[k][3] for k in north)
    south_band = min(boxes[k][1] for k in south_west + south_east) - core[1]
    check.note("rows north of the north macros %.2f um, south of the south macros %.2f um" % (north_band, south_band))
    check.expect(north_band >= float(settings["north_band"]), "macros", "north band %.2f um" % north_band)
    check.expect(south_band >= float(settings["south_band"]), "macros", "south band %.2f um" % south_band)
    check.expect(min(boxes[k][1] for k in north) > max(boxes[k][3] for k in south_west + south_east), "macros", "rows overlap")

    # the port that a macro uses most faces the band
    for keys, port, band_below in ((north, settings["north_port"], True), (south_west + south_east, settings["south_port"], False)):
        for key in keys:
            component = design["components"][find_macro(design, master_name, key)]
            centres = [(r[1] + r[3]) / 2 for pin, r in
                       ((p, transform(component, master, v["rect"])) for p, v in master["pins"].items()
                        if p.startswith("dout%s[" % port)) if r]
            if not centres:
                check.expect(False, "orientation", "%s has no read pins of port %s in view" % (key, port))
                continue
            below = sum(centres) / len(centres) < (boxes[key][1] + boxes[key][3]) / 2
            check.expect(below == band_below, "orientation", "%s port %s faces away from the band" % (key, port))
    return boxes


def check_keepouts(check, settings, masters, design, boxes, site_height):
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    rows = [tcl_list(settings["north_row"]), tcl_list(settings["south_row_west"]), tcl_list(settings["south_row_east"])]
    for row in rows:
        for west, east in zip(row, row[1:]):
            if west not in boxes or east not in boxes:
                continue
            channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
            covered = any(b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01 and b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01 for b in soft)
            check.expect(covered, "keep-outs", "no soft blockage over the channel %s to %s" % (west, east))
    halo = float(settings["macro_halo"])

    def in_halo(box):
        return any(box[0] < m[2] + halo and m[0] - halo < box[2] and box[1] < m[3] + halo and m[1] - halo < box[3] for m in boxes.values())

    rows_inside = sum(1 for r in design["rows"] if in_halo((r[1], r[2], r[1] + r[3], r[2] + site_height)))
    check.expect(rows_inside == 0, "keep-outs", "%d rows inside a macro halo of %.1f um" % (rows_inside, halo))

    # cells are judged once they stand on rows, which global placement does not ensure
    row_y = {round(r[2], 3) for r in design["rows"]}
    cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["block"] and component["x"] is not None:
            cells.append((component["x"], component["y"], component["x"] + master["size"][0], component["y"] + master["size"][1]))
    if all(round(c[1], 3) in row_y for c in cells):
        inside = sum(1 for c in cells if in_halo(c))
        check.note("cells inside a macro halo: %d" % inside)
        check.expect(inside == 0, "keep-outs", "%d cells inside a macro halo of %.1f um" % (inside, halo))
    else:
        check.note("cells are not legalized yet, so only the rows are held to the macro halo")


def check_pins(check, settings, design, boxes):
    die = design["die"]
    band = (max(boxes[k][3] for k in tcl_list(settings["south_row_west"])), min(boxes[k][1] for k in tcl_list(settings["north_row"])))

    def span(keys):
        return (min(boxes[k][0] for k in keys), max(boxes[k][2] for k in keys))

    gap = (boxes[tcl_list(settings["south_row_west"])[-1]][2], boxes[tcl_list(settings["south_row_east"])[0]][0])
    rules = [
        (settings["west_pins"], "west", band),
        (settings["east_pins"], "east", band),
        (settings["cal_pins"], "north", span(tcl_list(settings["cal_macros"]))),
        (settings["lag_pins"], "north", span(tcl_list(settings["lag_macros"]))),
        (settings["south_pins"], "south", gap),
    ]
    counted = {}
    for patterns, side, (low, high) in rules:
        for name, pin in design["pins"].items():
            if pin["special"] or not any(re.fullmatch(p.replace("*", ".*"), name) for p in tcl_list(patterns)):
                continue
            counted[name] = side
            if pin["x"] is None:
                check.expect(False, "pins", "%s is not placed" % name)
                continue
            edge = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}[side] < 1.0
            along = pin["y"] if side in ("west", "east") else pin["x"]
            check.expect(edge and low <= along <= high, "pins", "%s at (%.2f, %.2f) is not on the %s edge within %.2f .. %.2f" % (name, pin["x"], pin["y"], side, low, high))
    loose = sorted(n for n, p in design["pins"].items() if not p["special"] and n not in counted)
    check.expect(not loose, "pins", "no side set for %s" % " ".join(loose))
    check.note("pins checked: %d" % len(counted))


def check_layers(check, settings, design, layer_order):
    low, high = settings["signal_layers"].split("-")
    allowed = layer_order[layer_order.index(low):layer_order.index(high) + 1]
    for name, pin in design["pins"].items():
        if not pin["special"]:
            check.expect(pin["layer"] in allowed, "layers", "pin %s on %s" % (name, pin["layer"]))
    for name, layers in design["wires"].items():
        outside = layers - set(allowed)
        check.expect(not outside, "layers", "net %s routed on %s" % (name, " ".join(sorted(outside))))


def check_pin_reach(check, settings, masters, design, site_height, report):
    rows = [(r[1], r[2], r[1] + r[3], r[2] + site_height) for r in design["rows"]]
    limit = float(settings["macro_pin_reach"])
    worst = 0.0
    for net, connections in sorted(design["nets"].items()):
        for inst, pin in connections:
            component = design["components"].get(inst)
            if component is None or not masters[component["master"]]["block"]:
                continue
            lef_pin = masters[component["master"]]["pins"].get(pin)
            if lef_pin is None or lef_pin["supply"] or lef_pin["rect"] is None:
                continue
            shape = transform(component, masters[component["master"]], lef_pin["rect"])
            distance = min(box_distance(shape, row) for row in rows)
            worst = max(worst, distance)
            report.append("%-36s %-10s %8.2f" % (inst, pin, distance))
            check.expect(distance <= limit, "pin reach", "%s/%s is %.2f um from the nearest row" % (inst, pin, distance))
    check.note("farthest connected macro pin from a row: %.2f um (limit %.1f)" % (worst, limit))


def check_chains(check, settings, masters, design):
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "port"
        return masters[design["components"][inst]["master"]]["pins"][pin]["direction"]

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if (inst == "PIN" and pin not in ports_out) or (inst != "PIN" and direction(inst, pin) == "OUTPUT"):
                return inst, pin
        return None

    ports_out = {name for name, pin in design["pins"].items() if pin["direction"] == "OUTPUT"}

    def master_of(inst):
        return design["components"][inst]["master"]

    def clock_source(net):
        inverted = False
        for _ in range(64):
            found = driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin, inverted
            master = master_of(inst)
            if re.search(r"__s?dlclkp_", master):
                net = pins_of[inst].get("CLK")
            elif re.search(r"__(clk)?(buf|inv)", master):
                inverted ^= "inv" in master
                net = pins_of[inst].get("A")
            else:
                return None
        return None

    def loads_through_buffers(net):
        reached = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    if pin in ports_out:
                        reached.append((inst, pin))
                elif direction(inst, pin) == "INPUT":
                    if re.search(r"__(buf|clkbuf|dlygate|dlymetal)", master_of(inst)):
                        stack.append(pins_of[inst].get("X"))
                    elif re.search(r"__(inv|clkinv)_", master_of(inst)):
                        stack.append(pins_of[inst].get("Y"))
                    else:
                        reached.append((inst, pin))
        return reached

    def data_source(inst):
        net = pins_of[inst].get("D")
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return "none"
            source, pin = found
            if source == "PIN":
                return "port"
            if re.search(r"__conb_", master_of(source)):
                return "constant"
            if not re.search(r"__(buf|clkbuf|inv|clkinv)_", master_of(source)):
                return source
            net = pins_of[source].get("A")
        return "none"

    flops = {name for name, c in design["components"].items() if "SCD" in masters[c["master"]]["pins"]}
    # a spare register waits with its clock on a tie cell, outside the chains
    # until a metal change claims it
    def parked(inst):
        found = driver(pins_of.get(inst, {}).get("CLK"))
        return found is not None and found[0] != "PIN" and bool(re.search(r"__conb_", master_of(found[0])))
    spares = {flop for flop in flops if parked(flop)}
    flops -= spares
    if spares:
        check.note("%d spare registers with a tied clock stay off the chains" % len(spares))
    domain = {}
    for flop in flops:
        clock_pin = "CLK" if "CLK" in pins_of.get(flop, {}) else "CLK_N"
        source = clock_source(pins_of.get(flop, {}).get(clock_pin))
        if source is not None:
            port, inverted = source
            domain[flop] = port + ("/fall" if inverted != (clock_pin == "CLK_N") else "")
        check.expect(source is not None, "chains", "%s has no clock port" % flop)

    count = int(settings["scan_chains"])
    visited = set()
    for index in range(count):
        start = "%s[%d]" % (settings["scan_in"], index)
        chain = []
        net = start
        end = None
        for _ in range(len(flops) + 1):
            reached = [(i, p) for i, p in loads_through_buffers(net) if (i != "PIN" and p == "SCD" and i in flops) or (i == "PIN" and p.startswith(settings["scan_out"] + "["))]
            if len(reached) != 1:
                check.expect(False, "chains", "chain %d branches or stops after %d registers" % (index, len(chain)))
                break
            inst, pin = reached[0]
            if inst == "PIN":
                end = pin
                break
            check.expect(inst not in visited, "chains", "%s is on two chains" % inst)
            visited.add(inst)
            chain.append(inst)
            net = pins_of[inst].get("Q")
        clocks = sorted({str(domain.get(f)) for f in chain})
        check.note("chain %d: %5d registers, clocks %s, %s to %s" % (index, len(chain), " ".join(clocks), start, end))
        check.expect(end == "%s[%d]" % (settings["scan_out"], index), "chains", "chain %d ends at %s" % (index, end))
        check.expect(len(clocks) <= 1, "chains", "chain %d mixes clocks %s" % (index, " ".join(clocks)))
        if chain:
            source = data_source(chain[-1])
            mixed = source in domain and domain[source] != domain.get(chain[-1])
            check.expect(source not in ("port", "constant", "none") and not mixed, "chains", "chain %d ends on %s, which may be a synchronizer's first stage" % (index, chain[-1]))
    missing = len(flops - visited)
    check.expect(missing == 0, "chains", "%d scan registers are on no chain" % missing)


def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan, pins and scan chains of a placed layout against the flow settings.")
    parser.add_argument("--settings", action="append", help="flow settings, later files over earlier ones (default flow/settings.tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written after scan stitching or placement")
    parser.add_argument("--report", help="file for the distance of each macro pin to a row")
    args = parser.parse_args()

    settings = {}
    for path in args.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(path, settings))
    sites, masters = read_lef([settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]])
    layer_order = re.findall(r"^LAYER (\S+)\s*$\s*TYPE ROUTING", open(settings["tech_lef"]).read(), re.M)
    site_height = sites[settings["site_name"]][1]
    floorplan = read_def(args.floorplan)
    design = read_def(args.placed)
    core = core_box(floorplan, site_height)

    check = Check()
    check_utilization(check, settings, masters, floorplan, site_height)
    check_outline(check, settings, design, core)
    boxes = check_macros(check, settings, masters, design, core)
    check_keepouts(check, settings, masters, design, boxes, site_height)
    if len(boxes) == len(tcl_list(settings["north_row"]) + tcl_list(settings["south_row_west"]) + tcl_list(settings["south_row_east"])):
        check_pins(check, settings, design, boxes)
    check_layers(check, settings, design, layer_order)
    reach = []
    check_pin_reach(check, settings, masters, design, site_height, reach)
    check_chains(check, settings, masters, design)

    if args.report:
        with open(args.report, "w") as report:
            report.write("%-36s %-10s %8s\n" % ("macro", "pin", "row um"))
            report.write("\n".join(reach) + "\n")
    for line in check.lines:
        print(line)
    for failure in check.failures:
        print("FAIL " + failure)
    print("floorplan check: %s (%d failures)" % ("FAIL" if check.failures else "PASS", len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
