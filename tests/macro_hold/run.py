#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL = "sky130_fd_bd_sram__openram_dp_cell"
MACRO_SUBCIRCUITS = [
    CELL,
    "precharge_0",
    "precharge_1",
    "column_mux",
    "column_mux_0",
    "sky130_fd_bd_sram__openram_sense_amp",
    "sky130_fd_bd_sram__openram_write_driver",
]
CONTROL_SUBCIRCUITS = ["control_logic_r", "wordline_driver", CELL]

# corner, temperature (C), supply (V)
CORNERS = [
    ("tt", 25, 1.80),
    ("ss", 100, 1.60),
    ("ff", -40, 1.95),
    ("ff", 100, 1.95),
]
OPERATIONS = [
    "write0", "write1", "read0", "read1", "overwrite_deselected0", "overwrite_deselected1",
    "idle0", "idle1", "overwrite0", "overwrite1",
]
OVERWRITES = ("overwrite", "overwrite_deselected")
# port 1 left on the row that port 0 writes, which the block avoids
HAZARDS = ("overwrite",)
SUPPLIES = ("vcell", "vport0", "vport1")

# rows of a column other than the held row and its neighbour
REST_ROWS = 126
# cells on one word line, 4 words of 32 bits
ROW_CELLS = 128
# assumed wire capacitance of one bitline, not extracted from the layout
BITLINE_WIRE_CAP = 50e-15
DOUT_CAP = 5e-15
EDGE = 50e-12

# access timing, from the start of a cycle
PRECHARGE_END = 2.0e-9
WORDLINE_ON = 2.2e-9
WRITE_END = 4.2e-9
# the sense amp is enabled 3 ns after the word line, because the column mux
# passes only vdd - vt to its inputs and they start out unbalanced
SENSE_ON = 5.2e-9
# port 1 word line and sense enable fall this long after a deselected rising
# edge, a bound on what the control logic deck measures at every corner
DESELECT_OFF = 1.5e-9
# rising edges of the control logic deck
CONTROL_SELECTED = 10e-9
CONTROL_DESELECTED = 20e-9

# data of each cell, relative to the value held in column a, row r
CELLS = {
    "xa.xsel": 0,
    "xa.xnext": 1,
    "xa.xrest": 1,
    "xb.xsel": 1,
    "xb.xnext": 0,
    "xb.xrest": 0,
}

# leakage of the deck stays well below this, a conducting path does not
CURRENT_LIMIT = 1e-6

MEASURE = re.compile(r"^\s*([a-z0-9_]+)\s*=\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)")


def read_subcircuits(netlist):
    found = {}
    current = None
    lines = []
    with open(netlist) as handle:
        for line in handle:
            fields = line.split()
            keyword = fields[0].upper() if fields else ""
            if current is None and keyword == ".SUBCKT" and len(fields) > 1:
                current = fields[1]
                lines = [line]
                continue
            if current is not None:
                lines.append(line)
                if keyword == ".ENDS":
                    found[current] = "".join(lines)
                    current = None
    return found


def extract_subcircuits(found, names, netlist):
    ordered = []

    def add(name):
        if name in ordered:
            return
        if name not in found:
            raise RuntimeError("%s lacks %s" % (netlist, name))
        for line in found[name].splitlines()[1:]:
            fields = [field for field in line.split() if "=" not in field]
            if len(fields) > 1 and fields[0][0] in "Xx" and fields[-1] in found:
                add(fields[-1])
        ordered.append(name)

    for name in names:
        add(name)
    return "".join(found[name] for name in ordered)


def trip_cell(cell_text):
    # expose both storage nodes so that a dc sweep can drive one of them
    header, body = cell_text.split("\n", 1)
    fields = header.split()
    header = " ".join([fields[0], "hold_trip_cell"] + fields[2:] + ["Q", "Q_bar"])
    body = re.sub(r"^\.ENDS.*$", ".ENDS", body, flags=re.MULTILINE | re.IGNORECASE)
    return header + "\n" + body


def corner_tag(corner, temperature, supply):
    degrees = "m%d" % -temperature if temperature < 0 else "%d" % temperature
    return "%s%s_%.2fv" % (corner, degrees, supply)


def pwl(level_at_zero, changes):
    points = [(0.0, level_at_zero)]
    level = level_at_zero
    for time, new_level in changes:
        points.append((time, level))
        points.append((time + EDGE, new_level))
        level = new_level
    return "pwl(" + " ".join("%.9g %.6g" % point for point in points) + ")"


def deck_header(title, library, corner, temperature, subcircuits):
    return [
        title,
        '.lib "%s" %s' % (library, corner),
        '.include "%s"' % subcircuits,
        ".temp %d" % temperature,
        "",
    ]


def trip_deck(corner, temperature, supply, library, subcircuits):
    lines = deck_header("* switching point of the bit cell inverters, %s corner, %d C, %.2f V" % (corner, temperature, supply),
                        library, corner, temperature, subcircuits)
    lines += [
        "vcell vddc 0 %.3f" % supply,
        "vsweep sweep 0 0",
        "xtrip_q vddc vddc vddc vddc 0 0 vddc 0 sweep out_q hold_trip_cell",
        "xtrip_qb vddc vddc vddc vddc 0 0 vddc 0 out_qb sweep hold_trip_cell",
        "",
        ".dc vsweep 0 %.3f 1m" % supply,
        ".meas dc trip_q when v(out_q)=v(sweep)",
        ".meas dc trip_qb when v(out_qb)=v(sweep)",
        ".end",
    ]
    return "\n".join(lines) + "\n"


def control_deck(corner, temperature, supply, library, subcircuits):
    half = supply / 2
    end = CONTROL_DESELECTED + 10e-9
    lines = deck_header("* port 1 control logic and word line at a deselected clock edge, %s corner, %d C, %.2f V" % (corner, temperature, supply),
                        library, corner, temperature, subcircuits)
    lines += [
        "vdd vdd 0 %.3f" % supply,
        "vclk clk 0 %s" % pwl(0.0, [
            (CONTROL_SELECTED, supply), (CONTROL_SELECTED + PRECHARGE_END, 0.0),
            (CONTROL_DESELECTED, supply), (CONTROL_DESELECTED + PRECHARGE_END, 0.0),
        ]),
        "vcsb csb 0 %s" % pwl(supply, [(CONTROL_SELECTED - 5e-9, 0.0), (CONTROL_SELECTED + 5e-9, supply)]),
        "vrow row 0 %.3f" % supply,
        "",
    ]
    lines += [
        "* the replica word line follows wl_en, so the replica bitline stays discharged after the read",
        "vrbl rbl_bl 0 %s" % pwl(supply, [(CONTROL_SELECTED + WORDLINE_ON, 0.0)]),
        "",
        "* control logic, word line drivers and one word line of cells",
        "xcontrol csb clk rbl_bl s_en p_en_bar wl_en clk_buf vdd 0 control_logic_r",
        "xdriver row wl_en wl vdd 0 wordline_driver",
    ]
    lines += ["xidle%d 0 wl_en idle%d vdd 0 wordline_driver" % (row, row) for row in range(REST_ROWS + 1)]
    lines += ["xcell%d vdd vdd vdd vdd 0 wl vdd 0 %s" % (column, CELL) for column in range(ROW_CELLS)]
    lines += [
        "",
        ".tran 5p %.9g" % end,
        ".meas tran wl_held find v(wl) at=%.9g" % CONTROL_DESELECTED,
        ".meas tran wl_off when v(wl)=%.4f fall=last from=%.9g to=%.9g" % (0.1 * supply, CONTROL_DESELECTED, end),
        ".meas tran sen_off when v(s_en)=%.4f fall=last from=%.9g to=%.9g" % (half, CONTROL_DESELECTED, end),
        ".meas tran pen_min min v(p_en_bar) from=%.9g to=%.9g" % (CONTROL_DESELECTED, end),
        ".end",
    ]
    return "\n".join(lines) + "\n"


def hold_deck(case, library, subcircuits):
    vdd = case["supply"]
    hold = case["hold"]
    value = case["value"]
    first = 0.4 * hold
    second = 0.6 * hold
    restart = second + 0.2e-9
    lines = deck_header("* word lines held after a %s, %s corner, %d C, %.2f V" % (case["operation"], case["corner"], case["temperature"], vdd),
                        library, case["corner"], case["temperature"], subcircuits)

    lines += [
        "* supplies",
        "vcell vddc 0 %.3f" % vdd,
        "vport0 vddp0 0 %.3f" % vdd,
        "vport1 vddp1 0 %.3f" % vdd,
        "",
        "* one column of the array",
        ".subckt hold_column bl0 br0 bl1 br1 wl0 wl1r wl1n pen0 pen1 vddc vddp0 vddp1",
        "xsel bl0 br0 bl1 br1 wl0 wl1r vddc 0 %s" % CELL,
        "xnext bl0 br0 bl1 br1 0 wl1n vddc 0 %s" % CELL,
        "xrest bl0 br0 bl1 br1 0 0 vddc 0 %s m=%d" % (CELL, REST_ROWS),
        "xpre0 bl0 br0 pen0 vddp0 precharge_0",
        "xpre1 bl1 br1 pen1 vddp1 precharge_1",
    ]
    for node in ("bl0", "br0", "bl1", "br1"):
        lines.append("cwire_%s %s 0 %.3g" % (node, node, BITLINE_WIRE_CAP))
    lines += [
        ".ends hold_column",
        "",
        "* selected column a and column b of another word in the row",
        "xa bl0a br0a bl1a br1a wl0 wl1r wl1n pen0 pen1 vddc vddp0 vddp1 hold_column",
        "xb bl0b br0b bl1b br1b wl0 wl1r wl1n pen0 pen1 vddc vddp0 vddp1 hold_column",
        "xmux0a bl0a br0a bl0o br0o vddp0 0 column_mux",
        "xmux0b bl0b br0b bl0o br0o 0 0 column_mux",
        "xmux1a bl1a br1a bl1o br1o vddp1 0 column_mux_0",
        "xmux1b bl1b br1b bl1o br1o 0 0 column_mux_0",
        "xsense0 bl0o br0o dout0 sen0 vddp0 0 sky130_fd_bd_sram__openram_sense_amp",
        "xwrite0 din0 bl0o br0o wen0 vddp0 0 sky130_fd_bd_sram__openram_write_driver",
        "xsense1 bl1o br1o dout1 sen1 vddp1 0 sky130_fd_bd_sram__openram_sense_amp",
        "cdout0 dout0 0 %.3g" % DOUT_CAP,
        "cdout1 dout1 0 %.3g" % DOUT_CAP,
        "",
    ]

    lines.append("* ideal control logic and word line drivers")
    kind = case["kind"]
    if kind == "idle":
        lines += [
            "vpen0 pen0 0 %s" % pwl(0.0, [(PRECHARGE_END, vdd)]),
            "vpen1 pen1 0 %s" % pwl(0.0, [(PRECHARGE_END, vdd)]),
            "vwl0 wl0 0 0",
            "vwl1r wl1r 0 0",
            "vwl1n wl1n 0 0",
            "vwen0 wen0 0 0",
            "vsen0 sen0 0 0",
            "vsen1 sen1 0 0",
            "vdin0 din0 0 0",
        ]
    elif kind in OVERWRITES:
        # without the deselected edge port 1 keeps row r on until its next read
        off = first + DESELECT_OFF if kind == "overwrite_deselected" else second
        lines += [
            "vpen0 pen0 0 %s" % pwl(0.0, [(PRECHARGE_END, vdd), (first, 0.0), (first + PRECHARGE_END, vdd)]),
            "vwl0 wl0 0 %s" % pwl(0.0, [(first + WORDLINE_ON, vdd)]),
            "vwen0 wen0 0 %s" % pwl(0.0, [(first + WORDLINE_ON, vdd), (first + WRITE_END, 0.0)]),
            "vsen0 sen0 0 0",
            "vdin0 din0 0 %.3f" % (vdd * value),
            "vpen1 pen1 0 %s" % pwl(0.0, [(PRECHARGE_END, vdd), (restart, 0.0), (restart + PRECHARGE_END, vdd)]),
            "vwl1r wl1r 0 %s" % pwl(0.0, [(WORDLINE_ON, vdd), (off, 0.0), (restart + WORDLINE_ON, vdd)]),
            "vwl1n wl1n 0 0",
            "vsen1 sen1 0 %s" % pwl(0.0, [(SENSE_ON, vdd), (off, 0.0), (restart + SENSE_ON, vdd)]),
        ]
    else:
        lines.append("vpen0 pen0 0 %s" % pwl(0.0, [(PRECHARGE_END, vdd)]))
        lines.append("vwl0 wl0 0 %s" % pwl(0.0, [(WORDLINE_ON, vdd)]))
        if kind == "write":
            lines.append("vwen0 wen0 0 %s" % pwl(0.0, [(WORDLINE_ON, vdd), (WRITE_END, 0.0)]))
            lines.append("vsen0 sen0 0 0")
            lines.append("vdin0 din0 0 %.3f" % (vdd * value))
        else:
            lines.append("vwen0 wen0 0 0")
            lines.append("vsen0 sen0 0 %s" % pwl(0.0, [(SENSE_ON, vdd)]))
            lines.append("vdin0 din0 0 0")
        lines.append("vpen1 pen1 0 %s" % pwl(0.0, [
            (PRECHARGE_END, vdd),
            (first, 0.0), (first + PRECHARGE_END, vdd),
            (restart, 0.0), (restart + PRECHARGE_END, vdd),
        ]))
        lines.append("vwl1r wl1r 0 %s" % pwl(0.0, [(first + WORDLINE_ON, vdd), (second, 0.0)]))
        lines.append("vwl1n wl1n 0 %s" % pwl(0.0, [(restart + WORDLINE_ON, vdd)]))
        lines.append("vsen1 sen1 0 %s" % pwl(0.0, [(first + SENSE_ON, vdd), (second, 0.0), (restart + SENSE_ON, vdd)]))
    lines.append("")

    if case["broken"]:
        lines += [
            "* broken input: a strong source pulls the held bitline of column a the other way",
            ".model force_switch sw vt=%.3f vh=0 ron=100 roff=1e12" % (vdd / 2),
            "vforce_gate force_gate 0 %s" % pwl(0.0, [(0.2 * hold, vdd)]),
            "vforce force 0 %.3f" % (vdd * (1 - value)),
            "sforce bl0a force force_gate 0 force_switch",
            "",
        ]

    lines.append("* stored data")
    initial = []
    for cell, relative in CELLS.items():
        data = value ^ relative
        if cell == "xa.xsel" and kind in ("write",) + OVERWRITES:
            data = 1 - data
        initial.append("v(%s.q)=%.3f v(%s.q_bar)=%.3f" % (cell, vdd * data, cell, vdd * (1 - data)))
    lines.append(".ic " + " ".join(initial))
    lines.append("")

    lines.append(".tran 10p %.9g 0 %.6g" % (hold, hold / 4000))
    for cell in CELLS:
        start = WORDLINE_ON
        if cell == "xa.xsel" and kind == "write":
            start = WRITE_END + 1e-9
        if cell == "xa.xsel" and kind in OVERWRITES:
            start = first + WRITE_END + 1e-9
        label = cell.replace(".", "_")
        for node in ("q", "q_bar"):
            lines.append(".meas tran %s_%s_max max v(%s.%s) from=%.9g to=%.9g" % (label, node, cell, node, start, hold))
            lines.append(".meas tran %s_%s_min min v(%s.%s) from=%.9g to=%.9g" % (label, node, cell, node, start, hold))
    for node in ("q", "q_bar"):
        lines.append(".meas tran held_%s_end find v(xa.xsel.%s) at=%.9g" % (node, node, hold))
    lines.append(".meas tran dout1_row find v(dout1) at=%.9g" % (second - 1e-9))
    lines.append(".meas tran dout1_next find v(dout1) at=%.9g" % hold)
    lines.append(".meas tran dout0_end find v(dout0) at=%.9g" % hold)
    for node in ("bl0a", "br0a", "bl1a", "br1a", "bl0b", "br0b"):
        lines.append(".meas tran %s_end find v(%s) at=%.9g" % (node, node, hold))
    for supply in SUPPLIES:
        lines.append(".meas tran %s_early avg i(%s) from=%.9g to=%.9g" % (supply, supply, 0.3 * hold, first))
        lines.append(".meas tran %s_late avg i(%s) from=%.9g to=%.9g" % (supply, supply, 0.9 * hold, hold))
    lines.append(".end")
    return "\n".join(lines) + "\n"


def hold_measures():
    names = ["held_q_end", "held_q_bar_end", "dout1_row", "dout1_next", "dout0_end", "bl0a_end", "br0a_end"]
    for cell in CELLS:
        label = cell.replace(".", "_")
        for node in ("q", "q_bar"):
            names += ["%s_%s_max" % (label, node), "%s_%s_min" % (label, node)]
    names += ["%s_%s" % (supply, window) for supply in SUPPLIES for window in ("early", "late")]
    return names


def run_deck(folder, ngspice, timeout, required):
    log = folder / "ngspice.log"
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run([ngspice, "-b", "deck.sp"], cwd=folder, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        return None, "ngspice did not finish within %d s" % timeout
    log.write_text(result.stdout)
    if result.returncode != 0:
        return None, "ngspice exited with %d, see %s" % (result.returncode, log)
    values = {}
    for line in result.stdout.splitlines():
        match = MEASURE.match(line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = [name for name in required if name not in values]
    if missing:
        return None, "no result for %s, see %s" % (" ".join(missing), log)
    return values, ""


def judge(case, trips, values, control):
    vdd = case["supply"]
    value = case["value"]
    kind = case["kind"]
    problems = []

    margins = {}
    for cell, relative in CELLS.items():
        data = value ^ relative
        label = cell.replace(".", "_")
        for node, high in (("q", data == 1), ("q_bar", data == 0)):
            if high:
                distance = values["%s_%s_min" % (label, node)] - trips[node]
            else:
                distance = trips[node] - values["%s_%s_max" % (label, node)]
            margins["%s.%s" % (cell, node)] = distance
            if distance <= 0:
                problems.append("%s.%s crossed %.3f V" % (cell, node, trips[node]))
    worst = min(margins, key=margins.get)
    held = min(margins["xa.xsel.q"], margins["xa.xsel.q_bar"])

    def logic(voltage):
        if voltage > 0.8 * vdd:
            return 1
        if voltage < 0.2 * vdd:
            return 0
        return None

    if kind in ("write", "read"):
        if logic(values["dout1_row"]) != value:
            problems.append("port 1 read the held row as %.3f V" % values["dout1_row"])
        if logic(values["dout1_next"]) != 1 - value:
            problems.append("port 1 read the next row as %.3f V" % values["dout1_next"])
    if kind == "read" and logic(values["dout0_end"]) != value:
        problems.append("port 0 output ended at %.3f V" % values["dout0_end"])
    if kind in OVERWRITES and logic(values["dout1_next"]) != value:
        problems.append("port 1 read the overwritten row as %.3f V" % values["dout1_next"])

    timing = ""
    if kind == "overwrite_deselected":
        word_line_off = control["wl_off"] - CONTROL_DESELECTED
        sense_off = control["sen_off"] - CONTROL_DESELECTED
        if control["wl_held"] < 0.9 * vdd:
            problems.append("control logic deck did not hold the word line (%.3f V)" % control["wl_held"])
        if word_line_off > DESELECT_OFF:
            problems.append("port 1 word line off %.2f ns after the edge, deck assumes %.2f ns" % (word_line_off * 1e9, DESELECT_OFF * 1e9))
        if sense_off > DESELECT_OFF:
            problems.append("port 1 s_en off %.2f ns after the edge, deck assumes %.2f ns" % (sense_off * 1e9, DESELECT_OFF * 1e9))
        if control["pen_min"] < 0.5 * vdd:
            problems.append("p_en_bar fell to %.3f V in the deselected cycle" % control["pen_min"])
        timing = ", port 1 word line off %.2f ns and s_en off %.2f ns after the edge, p_en_bar at least %.3f V" % (
            word_line_off * 1e9, sense_off * 1e9, control["pen_min"])

    # in the early window one port is held and the other has been idle since
    # the start, so the idle port is reported and left out of the check
    current = {key: -values[key] for key in values if key.endswith(("_early", "_late"))}
    held_port, idle_port = ("vport1", "vport0") if kind in OVERWRITES else ("vport0", "vport1")
    early = current["vcell_early"] + current[held_port + "_early"]
    late = current["vcell_late"] + current["vport0_late"] + current["vport1_late"]
    if kind != "idle":
        if abs(early) > CURRENT_LIMIT:
            problems.append("%.3g A from cells and the held port" % early)
        if abs(late) > CURRENT_LIMIT:
            problems.append("%.3g A with both ports held" % late)

    summary = ("xa.xsel margin %.3f V, ends at q %.3f V q_bar %.3f V, least margin %.3f V at %s (trip %.3f V), "
               "bl0a %.3f V, br0a %.3f V, early %.3g A cells and held port + %.3g A idle port, late %.3g A") % (
        held, values["held_q_end"], values["held_q_bar_end"], margins[worst], worst,
        trips["q_bar" if worst.endswith("q_bar") else "q"],
        values["bl0a_end"], values["br0a_end"], early, current[idle_port + "_early"], late) + timing
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/macro_hold")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--hold", type=float, default=10e-3, help="hold time in seconds")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    ngspice = shutil.which("ngspice")
    if ngspice is None:
        print("FAIL macro_hold: ngspice not found")
        return 1
    pdk = Path(arguments.pdk_root) / "sky130A"
    netlist = pdk / "libs.ref" / "sky130_sram_macros" / "spice" / (MACRO + ".spice")
    library = pdk / "libs.tech" / "combined" / "sky130.lib.spice"
    for required in (netlist, library):
        if not required.is_file():
            print("FAIL macro_hold: %s not found" % required)
            return 1

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    found = read_subcircuits(netlist)
    try:
        column_text = extract_subcircuits(found, MACRO_SUBCIRCUITS, netlist)
        control_text = extract_subcircuits(found, CONTROL_SUBCIRCUITS, netlist)
    except RuntimeError as error:
        print("FAIL macro_hold: %s" % error)
        return 1
    subcircuits = work / "macro_subcircuits.sp"
    subcircuits.write_text("* from %s\n" % netlist + column_text + trip_cell(found[CELL]))
    control_subcircuits = work / "control_subcircuits.sp"
    control_subcircuits.write_text("* from %s\n" % netlist + control_text)

    cases = []
    for corner, temperature, supply in CORNERS:
        for operation in OPERATIONS:
            cases.append({
                "corner": corner, "temperature": temperature, "supply": supply,
                "operation": operation, "kind": operation[:-1], "value": int(operation[-1]),
                "hazard": operation[:-1] in HAZARDS,
                "hold": arguments.hold, "broken": False,
                "name": "%s_%s" % (operation, corner_tag(corner, temperature, supply)),
            })
    held_one = next(case for case in cases if case["operation"] == "write1" and case["corner"] == "tt")
    cases.append(dict(held_one, broken=True, name="broken_force_" + held_one["name"]))

    # sky130 models need the hsa compatibility mode of ngspice
    spiceinit = "set ngbehavior=hsa\nset ng_nomodcheck\n"
    decks = []
    for corner, temperature, supply in CORNERS:
        decks.append(("trip_" + corner_tag(corner, temperature, supply),
                      trip_deck(corner, temperature, supply, library, subcircuits), ["trip_q", "trip_qb"]))
        decks.append(("control_" + corner_tag(corner, temperature, supply),
                      control_deck(corner, temperature, supply, library, control_subcircuits),
                      ["wl_held", "wl_off", "sen_off", "pen_min"]))
    for case in cases:
        decks.append((case["name"], hold_deck(case, library, subcircuits), hold_measures()))
    jobs = []
    for name, text, required in decks:
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir()
        (folder / ".spiceinit").write_text(spiceinit)
        (folder / "deck.sp").write_text(text)
        jobs.append((folder, required))

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = dict(zip([folder.name for folder, _ in jobs],
                            pool.map(lambda job: run_deck(job[0], ngspice, arguments.timeout, job[1]), jobs)))

    unexpected = 0
    for case in cases:
        tag = corner_tag(case["corner"], case["temperature"], case["supply"])
        trip_values, trip_error = outcomes["trip_" + tag]
        control, control_error = outcomes["control_" + tag]
        if case["kind"] != "overwrite_deselected":
            control_error = ""
        values, error = outcomes[case["name"]]
        ran = trip_values is not None and values is not None and not control_error
        if ran:
            trips = {"q": trip_values["trip_q"], "q_bar": trip_values["trip_qb"]}
            problems, summary = judge(case, trips, values, control)
        else:
            problems, summary = [trip_error or control_error or error], ""
        passed = not problems
        if case["broken"]:
            expected = any("crossed" in problem for problem in problems)
        elif case["hazard"]:
            expected = ran
        else:
            expected = passed
        unexpected += not expected

        detail = summary if passed else "; ".join(problems[:3]) + (", " + summary if summary else "")
        status = "PASS" if passed else "FAIL"
        note = ""
        if case["broken"]:
            note = " (broken input, must fail)"
        elif case["hazard"] and ran:
            status = "HAZARD"
            note = " (port 1 left on the written row, not counted)"
        print("%s %s: %s%s" % (status, case["name"], detail, note))

    hazards = sum(case["hazard"] for case in cases)
    if unexpected:
        print("macro_hold: %d of %d cases not as expected" % (unexpected, len(cases)))
        return 1
    print("macro_hold: all %d cases as expected, %d hazard cases reported" % (len(cases), hazards))
    return 0


if __name__ == "__main__":
    sys.exit(main())
