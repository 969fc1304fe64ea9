#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of a sign-off run's timing reports."""

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v]\s+)?(.+)$")


def parse_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise ValueError(f"path {start} -> {end} has no slack line")
        arrival_part, _, required_part = block.partition("data arrival time")
        paths.append({
            "start": start,
            "end": end,
            "group": group.group(1) if group else "-",
            "slack": float(slack.group(1)),
            "arrival": rows(arrival_part),
            "required": rows(required_part.split("data required time")[0]),
        })
    return paths


def rows(text):
    found = []
    for line in text.splitlines():
        match = ROW.match(line)
        if match and not line.strip().startswith(("Fanout", "---")):
            found.append((float(match.group(1)), float(match.group(2)), match.group(4).strip()))
    return found


def pin_time(path_rows, instance):
    for delay, time, description in path_rows:
        if description.startswith(instance + "/"):
            return time, description
    return None, None


def limiting_stage(path, check):
    """The data path, the clocks at both ends, and the arc that weighs most."""
    launch, launch_pin = pin_time(path["arrival"], path["start"])
    arrival = path["arrival"][-1][1] if path["arrival"] else None
    edge = path["arrival"][0][1] if path["arrival"] else 0.0
    if launch is None:
        external = [t for d, t, desc in path["arrival"] if "input external delay" in desc]
        launch = external[0] if external else edge
        data_rows = [r for r in path["arrival"] if not r[2].startswith(("clock ", "input external"))]
    else:
        index = [r[2] for r in path["arrival"]].index(launch_pin)
        data_rows = path["arrival"][index + 1:]
    capture_edge = path["required"][0][1] if path["required"] else 0.0
    capture, _ = pin_time(path["required"], path["end"])
    data = arrival - launch if arrival is not None else float("nan")
    skew = (capture - capture_edge) - (launch - edge) if capture is not None else float("nan")
    heaviest = max(data_rows, key=lambda r: r[0]) if data_rows else (0.0, 0.0, "-")
    cell = re.sub(r"\s*\(sky130_fd_sc_hd__", " (", heaviest[2])
    if check == "setup":
        stage = f"{cell} {heaviest[0]:.3f} ns of {data:.3f} ns data path"
    else:
        stage = f"data path {data:.3f} ns against clock skew {skew:+.3f} ns"
    return data, skew, stage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, help="the run's folder, holding timing/MODE/CORNER")
    args = parser.parse_args()

    timing = pathlib.Path(args.signoff_dir) / "timing"
    runs = sorted(p for p in timing.glob("*/*") if p.is_dir())
    if not runs:
        print(f"worst paths: no timing runs under {timing}")
        return 1
    status = 0
    print(f"{'mode':6} {'corner':14} {'check':5} {'slack ns':>8}  start -> end (group), limiting stage")
    for run in runs:
        mode, corner = run.parent.name, run.name
        for check in ("setup", "hold"):
            report = run / f"{check}.rpt"
            try:
                paths = parse_paths(report.read_text())
            except (OSError, ValueError) as error:
                print(f"{mode:6} {corner:14} {check:5} FAIL {error}")
                status = 1
                continue
            if not paths:
                print(f"{mode:6} {corner:14} {check:5} FAIL no path in {report}")
                status = 1
                continue
            worst = min(paths, key=lambda p: p["slack"])
            _, _, stage = limiting_stage(worst, check)
            print(f"{mode:6} {corner:14} {check:5} {worst['slack']:8.3f}  {worst['start']} -> {worst['end']} "
                  f"({worst['group']}), {stage}")
    return status


if __name__ == "__main__":
    sys.exit(main())
