#!/usr/bin/env python3
"""Antenna check of the chip's GDS, with the metal and gates inside the
hardened blocks, which OpenROAD's check_antennas does not see.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
counts a diffusion that only a higher metal joins as protecting the metal
below it. This check runs a copy of the deck, written at run time outside the
repository, in which a net's metal on a layer counts unless a diffusion of
more than 0.16 um2 (a driver or diode) joins the gate through that layer or
the layers below, and every ratio is judged against the limit without a
diode (Ant.b, 200; Ant.d, 20). Any marker of any rule fails the check, as
does a deck copy whose edits did not apply, a failed run or a report without
the rules' categories.

Usage: check_antenna_gds.py GDS [--top ths_chip] [--report FILE] [--threads N]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ET

# Edits of the kit's deck, each of which must apply exactly once
EDITS = [
    ("diode flag never set", re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    ("diffusion joined per layer", re.escape("{ var =>"), '{ "d" => diode, var =>'),
    ("metal counts until a diffusion joins", re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]
# The cumulative ratio that each rule judges, as the deck names it
RATIO_KEYS = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
              "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
              "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
              "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
              "Ant.d_TopVia2": "sum_v1_tv2"}
# Categories that a complete run writes
REQUIRED = ["Ant.a", "Ant.b_Metal1", "Ant.b_Metal3", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2"]


def strict_deck(kit_decks):
    with open(os.path.join(kit_decks, "antenna.drc")) as stream:
        text = stream.read()
    for label, pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise SystemExit(f"FAIL the deck edit '{label}' applied {count} times, not once")
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_decks}'", text, flags=re.M)
    if count < 1:
        raise SystemExit("FAIL no script_dir line in the kit's antenna deck")
    return text


def read_report(path):
    root = ET.parse(path).getroot()
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [(value.text or "") for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def bbox_of(values):
    numbers = []
    for value in values:
        if value.startswith(("polygon", "box", "edge-pair", "edge", "path")):
            numbers += [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="ths_chip")
    parser.add_argument("--report", help="marker database to write (default: beside a temporary deck)")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL no GDS {args.gds}")
        return 1
    kit_decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    work = tempfile.mkdtemp(prefix="antenna_check_")
    deck = os.path.join(work, "strict_antenna.drc")
    with open(deck, "w") as stream:
        stream.write(strict_deck(kit_decks))
    report = os.path.abspath(args.report or os.path.join(work, "antenna.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    log = report + ".log"
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        print(f"FAIL the deck failed (exit status {result.returncode}); see {log}")
        return 1
    categories, items = read_report(report)
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        print(f"FAIL the report {report} lacks the categories {', '.join(missing)}")
        return 1
    by_rule = {}
    for category, values in items:
        by_rule.setdefault(category, []).append(values)
    print(f"antenna_gds: {args.gds}, top {args.top}, report {report}")
    for rule in sorted(by_rule):
        print(f"  {rule}: {len(by_rule[rule])} markers")
        for values in by_rule[rule][:20]:
            box = bbox_of(values)
            where = f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um" if box else "no shape"
            ratios = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(values)))
            key = RATIO_KEYS.get(rule)
            ratio = f": ratio {float(ratios[key]):.1f}" if key in ratios else ""
            print(f"FAIL {rule} at {where}{ratio}")
    if items:
        print(f"FAIL antenna_gds: {len(items)} markers in {len(by_rule)} rules")
        return 1
    print(f"PASS antenna_gds: no marker in {len(categories)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
