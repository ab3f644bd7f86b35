#!/usr/bin/env python3
# Routed timing of the flow against a sign-off run, endpoint by endpoint:
# python3 flow/backend/compare_timing.py FLOW_FOLDER SIGNOFF_RUN [--mode func] [--corner slow] [--check setup]
"""Prints, for the flow's 20 worst paths, the slack, the launch and capture
clock latencies and the data path delay as the flow and sign-off report them.

FLOW_FOLDER is the report folder of routed_timing.tcl (the make target
routed-timing), SIGNOFF_RUN a sign-off run folder such as build/signoff/r07.
Sign-off's slack of every endpoint comes from its sta.tsv. Its path reports
hold only the five worst paths of each path group, so the latencies and the
data path delay of the other endpoints show as "-" on sign-off's side.
Latencies are taken from the clock edge to the register clock pin. The data
path runs from that pin, or from an input port after its external delay,
to the endpoint.
"""

import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PIN_LINE = re.compile(r"^\s*(?:\S+\s+)*?(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((.*)\)\s*$")
TIME_LINE = re.compile(r"^\s*(?:-?\d+\.\d+\s+)*(-?\d+\.\d+)\s+(?:[\^v]\s+)?(?!-?\d)(\S.*?)\s*$")
CAPTURE_STOPS = ("clock uncertainty", "clock reconvergence pessimism", "library ", "output external delay",
                 "data required time", "data check", "max_delay", "min_delay", "time borrowed")


class ReportError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def entries(lines):
    found = []
    for line in lines:
        pin_match = PIN_LINE.match(line)
        if pin_match:
            found.append((float(pin_match.group(1)), pin_match.group(2), True))
            continue
        time_match = TIME_LINE.match(line)
        if time_match:
            found.append((float(time_match.group(1)), time_match.group(2), False))
    return found


def clock_edge(entries_found):
    if entries_found and re.match(r"clock \S+ \((rise|fall) edge\)", entries_found[0][1]):
        return entries_found[0][0]
    return None


# A path checked against set_max_delay -ignore_clock_latency has no clock
# edges in its report: its latencies show as "-".
def parse_path(block, source):
    lines = block.splitlines()
    match = re.search(r"Startpoint:\s+(\S+)", block)
    if not match:
        raise ReportError(f"{source}: a path without a start point")
    startpoint = match.group(1)
    table = [number for number, line in enumerate(lines) if re.match(r"^-{20,}$", line.strip())]
    arrival_at = [number for number, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    required_at = [number for number, line in enumerate(lines) if line.strip().endswith("data required time")]
    slack_at = [line for line in lines if "slack (" in line]
    if not table or not arrival_at or not required_at or not slack_at:
        raise ReportError(f"{source}: the path from {startpoint} could not be read")

    launch = entries(lines[table[0] + 1:arrival_at[0]])
    capture = entries(lines[arrival_at[0] + 1:required_at[0]])
    pins = [entry for entry in launch if entry[2]]
    if not pins:
        raise ReportError(f"{source}: the path from {startpoint} has no pin")
    endpoint = pins[-1][1]
    arrival = float(lines[arrival_at[0]].split()[0])
    slack = float(slack_at[0].split()[0])

    launch_pin = next((entry for entry in pins if entry[1] == startpoint or instance_of(entry[1]) == startpoint), None)
    if launch_pin is None:
        raise ReportError(f"{source}: the path from {startpoint} does not show it")
    launch_edge = clock_edge(launch)
    launch_latency = None
    if launch_edge is not None:
        start = launch_pin[0]
        for index, entry in enumerate(launch):
            if entry[1].startswith("input external delay") and index > 0:
                start = launch[index - 1][0]
        launch_latency = start - launch_edge

    capture_edge = clock_edge(capture)
    capture_latency = None
    if capture_edge is not None:
        reached = capture_edge
        for entry in capture[1:]:
            if entry[1].startswith(CAPTURE_STOPS):
                break
            if entry[2] or entry[1].startswith(("clock source latency", "clock network delay")):
                reached = entry[0]
        capture_latency = reached - capture_edge

    return endpoint, {"slack": slack, "launch": launch_latency, "capture": capture_latency,
                      "data": arrival - launch_pin[0]}


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"no path report {path}")
    with open(path) as stream:
        text = stream.read()
    blocks = re.split(r"(?m)^(?=Startpoint:)", text)
    paths = []
    for block in blocks:
        if block.strip():
            paths.append(parse_path(block, path))
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def read_summary(path):
    if not os.path.isfile(path):
        raise ReportError(f"no summary {path}")
    figures = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(worst slack|tns|violating endpoints) (max|min) (-?\d+(?:\.\d+)?)$", line.strip())
            if not match:
                raise ReportError(f"{path}: unread line '{line.strip()}'")
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    if len(figures) != 6:
        raise ReportError(f"{path} lacks a figure")
    return figures


def read_signoff_slacks(path, side):
    if not os.path.isfile(path):
        raise ReportError(f"no sign-off timing {path}")
    slacks = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            ended = fields[0] == "end"
            if fields[0] != "slack" or fields[1] != side:
                continue
            slack, pin = float(fields[4]), fields[5]
            slacks[pin] = min(slack, slacks.get(pin, slack))
    # Sign-off writes the file as it goes and ends it with this line
    if not ended:
        raise ReportError(f"{path} has no end line: the timing is still running or was cut short")
    if not slacks:
        raise ReportError(f"{path} holds no {side} slack")
    return slacks


def number(value):
    return "-" if value is None else f"{value:.4f}"


def compare(flow, signoff, mode, corner, check):
    side = "max" if check == "setup" else "min"
    flow_folder = os.path.join(flow, mode, corner)
    signoff_folder = os.path.join(signoff, "timing", mode, corner)
    summary = read_summary(os.path.join(flow_folder, "summary.txt"))
    flow_paths = read_paths(os.path.join(flow_folder, f"{check}.rpt"))
    signoff_slacks = read_signoff_slacks(os.path.join(signoff_folder, "sta.tsv"), side)
    signoff_paths = {}
    for endpoint, figures in read_paths(os.path.join(signoff_folder, f"{check}.rpt")):
        signoff_paths.setdefault(endpoint, figures)

    negative = [slack for slack in signoff_slacks.values() if slack < 0]
    print(f"{mode} {corner} {check}")
    print(f"  flow:     worst {summary[('worst slack', side)]:.4f} ns, TNS {summary[('tns', side)]:.4f} ns, "
          f"{summary[('violating endpoints', side)]:.0f} violating endpoints")
    print(f"  sign-off: worst {min(signoff_slacks.values()):.4f} ns, TNS {sum(negative):.4f} ns, "
          f"{len(negative)} violating endpoints")

    rows = []
    shown = set()
    for endpoint, figures in flow_paths:
        # An output port timed against several clocks has a path in each group,
        # the worst first
        if endpoint in shown:
            continue
        shown.add(endpoint)
        other = signoff_paths.get(endpoint, {})
        rows.append([endpoint, figures["slack"], signoff_slacks.get(endpoint),
                     figures["launch"], other.get("launch"), figures["capture"], other.get("capture"),
                     figures["data"], other.get("data")])
    width = max(len("endpoint"), *(len(row[0]) for row in rows))
    print(f"  {'':{width}}" + "".join(f"{title:^20}" for title in ["slack", "launch", "capture", "data path"]))
    print(f"  {'endpoint':{width}}" + "".join(f"{title:>10}" for title in ["flow", "sign-off"] * 4))
    for row in rows:
        print(f"  {row[0]:{width}}" + "".join(f"{number(value):>10}" for value in row[1:]))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="report folder of routed_timing.tcl")
    parser.add_argument("signoff", help="sign-off run folder")
    parser.add_argument("--mode", choices=["func", "shift"], action="append")
    parser.add_argument("--corner", choices=sorted(CORNERS), action="append")
    parser.add_argument("--check", choices=["setup", "hold"],
                        help="default: hold at the fast corner, setup at the others")
    arguments = parser.parse_args()

    selected = []
    for mode in arguments.mode or ["func", "shift"]:
        for role in arguments.corner or ["slow", "typ", "fast"]:
            corner = CORNERS[role]
            if not os.path.isdir(os.path.join(arguments.flow, mode, corner)):
                if arguments.mode and arguments.corner:
                    print(f"no flow timing of {mode} {corner} in {arguments.flow}", file=sys.stderr)
                    return 1
                continue
            selected.append((mode, corner, arguments.check or ("hold" if role == "fast" else "setup")))
    if not selected:
        print(f"no flow timing in {arguments.flow}", file=sys.stderr)
        return 1
    try:
        for mode, corner, check in selected:
            compare(arguments.flow, arguments.signoff, mode, corner, check)
    except ReportError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
